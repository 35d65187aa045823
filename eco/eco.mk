# ============================================================================
# eco.mk    Kit update ECO of the signed-off band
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

$(ECO_FLOW)/platforms/ihp-sg13g2/lib: $(ECO_KIT)/dont_use.txt eco/kit_platform.sh
	eco/kit_platform.sh $(ECO_KIT) $(ECO_FLOW)

# ------------------------------------------------------------- sessions ---
eco_run = LEVEL=chm_band BUILD_DIR=$(CURDIR)/$(ECO_BUILD) PROJECT_ROOT=$(CURDIR) \
          SDC=$(CURDIR)/flow/sdc/chm_band.sdc FLOW_HOME=$(ECO_FLOW) ECO_KIT=$(ECO_KIT) \
          ECO_REFERENCE=$(ECO_SOURCE)/final.odb
eco_log = >$(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(1).log; exit 1; }
eco_tool = openroad -no_init -exit -threads $(NUM_CORES)

ECO_PLATFORM = $(ECO_FLOW)/platforms/ihp-sg13g2/lib
FLOW_SCRIPTS = flow/tcl/load.tcl flow/tcl/util.tcl flow/tcl/parasitics.tcl flow/sdc/chm_band.sdc

# The signed-off band as the updated rules extract it.
$(ECO_BUILD)/signed_off.rpt: $(ECO_SOURCE)/final.odb eco/timing.tcl $(FLOW_SCRIPTS) $(ECO_PLATFORM)
	mkdir -p $(ECO_BUILD)/logs
	$(eco_run) STAGE_INPUT=$< SPEF_PREFIX=$(ECO_BUILD)/signed_off $(eco_tool) eco/timing.tcl $(call eco_log,signed_off)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/signed_off.rpt eco/eco.tcl flow/tcl/routing.tcl
	$(eco_run) STAGE_INPUT=$(ECO_SOURCE)/final.odb STAGE_OUTPUT=$@ SPEF_PREFIX=$(ECO_BUILD)/signed_off \
	  $(eco_tool) eco/eco.tcl $(call eco_log,eco)

# ------------------------------------------------------- GDS and views ---
# The flow's finish and view scripts take the ECO's folder as their build
# folder.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb flow/tcl/finish.tcl flow/merge_gds.py
	$(eco_run) STAGE_INPUT=$< STAGE_OUTPUT=$@ $(eco_tool) flow/tcl/finish.tcl $(call eco_log,final)

$(ECO_BUILD)/views/chm_band_%.lib: $(ECO_BUILD)/final.odb flow/tcl/views.tcl
	$(eco_run) VIEW_CORNER=$* STAGE_VIEWS=$(CURDIR)/$(ECO_BUILD)/views STAGE_INPUT=$< STAGE_OUTPUT=$(ECO_BUILD)/views_$*.odb \
	  $(eco_tool) flow/tcl/views.tcl $(call eco_log,views_$*)

chm_band-eco: $(ECO_BUILD)/signed_off.rpt $(foreach corner,slow typ fast,$(ECO_BUILD)/views/chm_band_$(corner).lib)
	$(MAKE) --no-print-directory banned-cells-chm_band DB=$(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory check-frozen-chm_band

# ---------------------------------------------------------------- checks ---
banned-cells-chm_band banned-cells-chm_top: banned-cells-%: $(ECO_KIT)/dont_use.txt
	LEVEL=$* DB=$(or $(DB),build/$*/final.odb) ECO_KIT=$(ECO_KIT) openroad -no_init -exit eco/banned_cells.tcl

banned-cells: banned-cells-chm_band banned-cells-chm_top

check-frozen-chm_band:
	DB=$(or $(DB),$(ECO_BUILD)/final.odb) REF_DB=$(ECO_SOURCE)/final.odb openroad -no_init -exit eco/check_frozen.tcl

.PHONY: chm_band-eco banned-cells banned-cells-chm_band banned-cells-chm_top check-frozen-chm_band
