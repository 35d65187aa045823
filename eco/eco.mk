# ============================================================================
# eco.mk    Kit update ECO of the signed-off levels
# ============================================================================

# The kit copy comes from make kit-update. Every ECO session runs with
# FLOW_HOME at a flow folder in which the copy's files stand in for the
# installed ones, so that the flow's own scripts read the updated Liberty,
# layer RC and extraction rules.
ECO_KIT    ?= build/eco/kit
ECO_FLOW    = $(CURDIR)/build/eco/flow
ECO_SOURCE ?= build/chm_band
ECO_BUILD   = build/chm_band_eco

$(ECO_KIT)/dont_use.txt:
	$(MAKE) --no-print-directory kit-update

ECO_PLATFORM = $(ECO_FLOW)/platforms/ihp-sg13g2/lib

$(ECO_PLATFORM): $(ECO_KIT)/dont_use.txt eco/kit_platform.sh
	eco/kit_platform.sh $(ECO_KIT) $(ECO_FLOW)

# ------------------------------------------------------------- sessions ---
# The band's ECO runs pinned at four threads and the top's at the thread
# count of its own routing stages, so that make repeats a recorded run
# exactly. Each step keeps its database, and make starts again from the
# first step whose inputs changed. The top is timed with the ECO band's
# views, and its signed-off timing with the kit's rules with the
# signed-off band's.
ECO_THREADS_chm_band    = 4
ECO_THREADS_chm_top     = $(THREADS_chm_top)
ECO_TOP_SOURCE         ?= build/chm_top
ECO_BUILD_chm_band      = $(ECO_BUILD)
ECO_BUILD_chm_top       = build/chm_top_eco
ECO_SOURCE_chm_band     = $(ECO_SOURCE)
ECO_SOURCE_chm_top      = $(ECO_TOP_SOURCE)
ECO_VIEWS               = $(foreach corner,slow typ fast,$(ECO_BUILD)/views/chm_band_$(corner).lib)
ECO_BAND_VIEWS_chm_top  = $(ECO_VIEWS)

eco_env  = LEVEL=$(1) BUILD_DIR=$(CURDIR)/$(ECO_BUILD_$(1)) PROJECT_ROOT=$(CURDIR) \
           SDC=$(CURDIR)/flow/sdc/$(1).sdc FLOW_HOME=$(ECO_FLOW) ECO_KIT=$(ECO_KIT) \
           ECO_REFERENCE=$(ECO_SOURCE_$(1))/final.odb BAND_VIEWS=$(CURDIR)/$(ECO_BUILD)/views
eco_tool = openroad -no_init -exit -threads $(ECO_THREADS_$(1))
eco_log  = >$(ECO_BUILD_$(1))/logs/$(2).log 2>&1 || { tail -20 $(ECO_BUILD_$(1))/logs/$(2).log; exit 1; }

FLOW_SCRIPTS = flow/tcl/load.tcl flow/tcl/util.tcl flow/tcl/layers.tcl flow/tcl/parasitics.tcl

# ------------------------------------------------------------ each level ---
# Timing and port paths of the signed-off level with the kit's rules and
# with the updated ones, whose SPEF the repair starts from, then the swaps,
# the repair, the global and the detailed route, the finished database and
# its timing.
define eco_level
$(ECO_BUILD_$(1))/signed_off_kit.rpt: $(ECO_SOURCE_$(1))/final.odb eco/timing.tcl $(FLOW_SCRIPTS) flow/sdc/$(1).sdc
	mkdir -p $(ECO_BUILD_$(1))/logs
	$(call eco_env,$(1)) FLOW_HOME=$(FLOW_HOME) BAND_VIEWS=$(FINAL_VIEWS) STAGE_INPUT=$$< \
	  SPEF_PREFIX=$(ECO_BUILD_$(1))/signed_off_kit $(call eco_tool,$(1)) eco/timing.tcl $(call eco_log,$(1),signed_off_kit)

$(ECO_BUILD_$(1))/signed_off.rpt: $(ECO_SOURCE_$(1))/final.odb eco/timing.tcl $(FLOW_SCRIPTS) flow/sdc/$(1).sdc $(ECO_PLATFORM) $(ECO_BAND_VIEWS_$(1))
	mkdir -p $(ECO_BUILD_$(1))/logs
	$(call eco_env,$(1)) STAGE_INPUT=$$< SPEF_PREFIX=$(ECO_BUILD_$(1))/signed_off \
	  $(call eco_tool,$(1)) eco/timing.tcl $(call eco_log,$(1),signed_off)

$(ECO_BUILD_$(1))/swap.odb: $(ECO_SOURCE_$(1))/final.odb eco/swap.tcl $(FLOW_SCRIPTS) $(ECO_PLATFORM) $(ECO_BAND_VIEWS_$(1))
	mkdir -p $(ECO_BUILD_$(1))/logs
	$(call eco_env,$(1)) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ $(call eco_tool,$(1)) eco/swap.tcl $(call eco_log,$(1),swap)

$(ECO_BUILD_$(1))/repair.odb: $(ECO_BUILD_$(1))/swap.odb $(ECO_BUILD_$(1))/signed_off.rpt eco/repair.tcl flow/tcl/drivers.tcl eco/cells.tcl flow/tcl/routing.tcl flow/tcl/sram_clock.tcl flow/tcl/sram_outputs.tcl
	$(call eco_env,$(1)) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ SPEF_PREFIX=$(ECO_BUILD_$(1))/signed_off \
	  $(call eco_tool,$(1)) eco/repair.tcl $(call eco_log,$(1),repair)

$(ECO_BUILD_$(1))/groute.odb: $(ECO_BUILD_$(1))/repair.odb eco/groute.tcl flow/tcl/routing.tcl
	$(call eco_env,$(1)) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ $(call eco_tool,$(1)) eco/groute.tcl $(call eco_log,$(1),groute)

$(ECO_BUILD_$(1))/eco.odb: $(ECO_BUILD_$(1))/groute.odb eco/route.tcl
	$(call eco_env,$(1)) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ $(call eco_tool,$(1)) eco/route.tcl $(call eco_log,$(1),route)

# A net whose new wire extracts in pieces is routed once more. The routed
# database is extracted in a session of its own, because extraction drops
# the router's patches.
$(ECO_BUILD_$(1))/routed.rpt: $(ECO_BUILD_$(1))/eco.odb eco/timing.tcl
	$(call eco_env,$(1)) STAGE_INPUT=$$< SPEF_PREFIX=$(ECO_BUILD_$(1))/routed $(call eco_tool,$(1)) eco/timing.tcl $(call eco_log,$(1),routed)

$(ECO_BUILD_$(1))/mend.odb: $(ECO_BUILD_$(1))/$(4).odb $(ECO_BUILD_$(1))/$(5).rpt eco/mend.tcl flow/tcl/routing.tcl
	$(call eco_env,$(1)) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ MEND_NETS=$(ECO_BUILD_$(1))/$(5)_partial.txt MEND_PINS=$(ECO_BUILD_$(1))/$(5)_missing.txt \
	  $(call eco_tool,$(1)) eco/mend.tcl $(call eco_log,$(1),mend)

$(ECO_BUILD_$(1))/final.odb: $(ECO_BUILD_$(1))/mend.odb flow/tcl/finish.tcl flow/merge_gds.py $(2)
	$(call eco_env,$(1)) $(3) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ $(call eco_tool,$(1)) flow/tcl/finish.tcl $(call eco_log,$(1),final)

$(ECO_BUILD_$(1))/eco_final.rpt: $(ECO_BUILD_$(1))/final.odb eco/timing.tcl
	$(call eco_env,$(1)) STAGE_INPUT=$$< SPEF_PREFIX=$(ECO_BUILD_$(1))/eco_final $(call eco_tool,$(1)) eco/timing.tcl $(call eco_log,$(1),eco_final)
endef

# The top's finish merges the band's GDS from PROJECT_ROOT/build/chm_band,
# so it runs with PROJECT_ROOT at a folder in which that is the ECO band.
ECO_PROJECT = $(CURDIR)/build/eco/project

$(ECO_PROJECT)/build/chm_band/final.gds: $(ECO_BUILD)/final.odb
	rm -rf $(ECO_PROJECT)
	mkdir -p $(ECO_PROJECT)/build
	for entry in flow eco scripts; do ln -s $(CURDIR)/$$entry $(ECO_PROJECT)/; done
	ln -s $(CURDIR)/$(ECO_BUILD) $(ECO_PROJECT)/build/chm_band

$(eval $(call eco_level,chm_band,,,fix,fixed))
$(eval $(call eco_level,chm_top,flow/tcl/band_macros.tcl flow/band_gds.py $(ECO_PROJECT)/build/chm_band/final.gds,PROJECT_ROOT=$(ECO_PROJECT),fix5,fixed5))

# ---------------------------------------------------------- fix rounds ---
# A level whose routes read worse than its repair did gets repair rounds
# on them (fix.tcl), each extracted again, before the mend. The band gets
# one round that reads its SPEF again after each repair step: on R38's
# band the repair left no violation, and its routes read 2.60 ns of slew
# against 2.51 at the end of an a221oi_1's 470 um net. Each round routes
# the port and macro-pin nets again, so its own routes are
# judged only on the next extraction: the top's first round left setup
# -0.148 ns on a net that it had routed again, 5 slew and 2 capacitance
# violations (run R35), and a second round ran the same script on those
# routes, as the top's own flow does (route_fix2). The later rounds add
# the rules that the second round's sign-off reading called for (run R35):
# SRAM outputs buffered above 85% of their limit, and band input pins
# relieved where their slew hides part of their slack (band_inputs.tcl).
# The third round's own routes left a repair buffer's net at 0.79 pF and
# setup -2.960 ns behind it (run R37), and the fourth round sized its
# driver and still read it at +0.667 ns on a Steiner estimate where the
# extracted wire gives -1.865 ns. A fifth round reads its SPEF again
# after each repair step (FIX_REREAD).
# Arguments: level, round's name suffix, the database and the extraction
# it starts from, and the round's rule settings.
FIX_SCRIPTS = eco/fix.tcl eco/band_inputs.tcl flow/tcl/drivers.tcl eco/cells.tcl flow/tcl/hold_bypass.tcl \
              flow/tcl/routing.tcl flow/tcl/sram_outputs.tcl flow/tcl/sram_inputs.tcl flow/tcl/pin_diodes.tcl
FIX_LATE    = FIX_SRAM_SHARE=0.85 FIX_BAND_INPUTS=1

define fix_round
$(ECO_BUILD_$(1))/fix$(2).odb: $(ECO_BUILD_$(1))/$(3).odb $(ECO_BUILD_$(1))/$(4).rpt $(FIX_SCRIPTS)
	$(call eco_env,$(1)) STAGE_INPUT=$$< STAGE_OUTPUT=$$@ SPEF_PREFIX=$(ECO_BUILD_$(1))/$(4) $(5) \
	  $(call eco_tool,$(1)) eco/fix.tcl $(call eco_log,$(1),fix$(2))

$(ECO_BUILD_$(1))/fixed$(2).rpt: $(ECO_BUILD_$(1))/fix$(2).odb eco/timing.tcl
	$(call eco_env,$(1)) STAGE_INPUT=$$< SPEF_PREFIX=$(ECO_BUILD_$(1))/fixed$(2) $(call eco_tool,$(1)) eco/timing.tcl $(call eco_log,$(1),fixed$(2))
endef

$(eval $(call fix_round,chm_band,,eco,routed,FIX_REREAD=1))
$(eval $(call fix_round,chm_top,,eco,routed,))
$(eval $(call fix_round,chm_top,2,fix,fixed,))
$(eval $(call fix_round,chm_top,3,fix2,fixed2,$(FIX_LATE)))
$(eval $(call fix_round,chm_top,4,fix3,fixed3,$(FIX_LATE)))
$(eval $(call fix_round,chm_top,5,fix4,fixed4,$(FIX_LATE) FIX_REREAD=1))

# ------------------------------------------------------------ band views ---
# One session a corner, because with several corners loaded the fast view
# gets the slow corner's clock-to-output.
$(ECO_BUILD)/views/chm_band_%.lib: $(ECO_BUILD)/final.odb flow/tcl/views.tcl
	$(call eco_env,chm_band) VIEW_CORNER=$* STAGE_VIEWS=$(CURDIR)/$(ECO_BUILD)/views STAGE_INPUT=$< \
	  STAGE_OUTPUT=$(ECO_BUILD)/views_$*.odb $(call eco_tool,chm_band) flow/tcl/views.tcl $(call eco_log,chm_band,views_$*)

# The band's feed points follow its abstract's straps, which the ECO must
# leave as they were.
$(ECO_BUILD)/chm_band.power.toml: $(ECO_BUILD)/views/chm_band_slow.lib
	scripts/feed_points.py $(ECO_BUILD)/views/chm_band.lef --name chm_band >$@
	cmp $@ signoff/chm_band.power.toml

# ---------------------------------------------------------------- levels ---
# Each level's ECO ends with its checks: no banned cell, SRAMs, bands,
# outline and pins as signed off, and every loaded net of the final
# database extracted whole.
eco_annotated = test ! -s $(1)/eco_final_partial.txt || { echo "annotation: nets extracted in pieces:"; cat $(1)/eco_final_partial.txt; exit 1; }

chm_band-eco: $(ECO_BUILD)/signed_off_kit.rpt $(ECO_BUILD)/eco_final.rpt $(ECO_VIEWS) $(ECO_BUILD)/chm_band.power.toml
	$(MAKE) --no-print-directory banned-cells-chm_band DB=$(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory check-frozen-chm_band
	$(call eco_annotated,$(ECO_BUILD))

chm_top-eco: $(ECO_BUILD_chm_top)/signed_off_kit.rpt $(ECO_BUILD_chm_top)/eco_final.rpt
	$(MAKE) --no-print-directory banned-cells-chm_top DB=$(ECO_BUILD_chm_top)/final.odb
	$(MAKE) --no-print-directory check-frozen-chm_top
	$(call eco_annotated,$(ECO_BUILD_chm_top))

# ---------------------------------------------------------------- checks ---
banned-cells-chm_band banned-cells-chm_top: banned-cells-%: $(ECO_KIT)/dont_use.txt
	LEVEL=$* DB=$(or $(DB),build/$*/final.odb) ECO_KIT=$(ECO_KIT) openroad -no_init -exit eco/banned_cells.tcl

banned-cells: banned-cells-chm_band banned-cells-chm_top

check-frozen-chm_band check-frozen-chm_top: check-frozen-%:
	DB=$(or $(DB),$(ECO_BUILD_$*)/final.odb) REF_DB=$(ECO_SOURCE_$*)/final.odb openroad -no_init -exit eco/check_frozen.tcl

.PHONY: chm_band-eco chm_top-eco banned-cells banned-cells-chm_band banned-cells-chm_top check-frozen-chm_band check-frozen-chm_top
