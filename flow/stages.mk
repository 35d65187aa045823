# ============================================================================
# stages.mk    Stage targets of both levels after synthesis
# ============================================================================

# Each stage runs through flow/stage.sh, which compares a hash of the
# stage's inputs (script, constraints, previous database) with the one kept
# beside its database and skips the run when nothing changed. Make only
# orders the stages, so every stage target is phony.

NUM_CORES ?= 8
export NUM_CORES

# ------------------------------------------------------------- threads ---
# Every stage runs on a pinned thread count, which is part of its digest,
# so that make repeats a recorded run exactly. The band's route overlaps
# the top's placement, 8 and 6 threads side by side; from its tree on the
# top runs alone.
THREADS_chm_band              = 8
THREADS_chm_top               = 6
THREADS_chm_top_cts           = 14
THREADS_chm_top_route_global  = 14
THREADS_chm_top_route_detail  = 14
THREADS_chm_top_route_eco     = 14
THREADS_chm_top_route_mend    = 14
THREADS_chm_top_final         = 14
threads = NUM_CORES=$(or $(THREADS_$(1)_$(2)),$(THREADS_$(1)))

# The top is synthesized and placed against the band's views after its
# clock tree, and built from its own tree on against the routed band's.
PLACE_VIEWS = $(CURDIR)/build/chm_band/views_place
FINAL_VIEWS = $(CURDIR)/build/chm_band/views
export BAND_VIEWS = $(PLACE_VIEWS)

# ------------------------------------------------------------ synthesis ---
chm_band-synth:
	flow/synth.sh chm_band

chm_top-synth: chm_band-place_views
	flow/synth.sh chm_top

# ----------------------------------------------------------- floorplan ---
build/chm_band/floorplan_size.tcl: chm_band-synth
	python3 flow/floorplan_size.py build/chm_band/synth.v --tcl $@.new
	cmp -s $@.new $@ || mv $@.new $@

build/chm_top/floorplan_size.tcl: chm_band-synth
	mkdir -p build/chm_top
	python3 flow/floorplan_size.py build/chm_band/synth.v --top-tcl $@.new >/dev/null
	cmp -s $@.new $@ || mv $@.new $@

chm_band-floorplan: build/chm_band/floorplan_size.tcl
	$(call threads,chm_band,floorplan) flow/stage.sh chm_band floorplan flow/tcl/floorplan_band.tcl build/chm_band/synth.odb build/chm_band/floorplan_size.tcl

chm_top-floorplan: chm_top-synth build/chm_band/floorplan_size.tcl build/chm_top/floorplan_size.tcl
	$(call threads,chm_top,floorplan) flow/stage.sh chm_top floorplan flow/tcl/floorplan_top.tcl build/chm_top/synth.odb build/chm_band/floorplan_size.tcl build/chm_top/floorplan_size.tcl $(PLACE_VIEWS)/chm_band.lef

# ---------------------------------------------------- scan, grid, place ---
define stage_rules
$(1)-scan: $(1)-floorplan
	$(call threads,$(1),scan) flow/stage.sh $(1) scan flow/tcl/scan.tcl build/$(1)/floorplan.odb

$(1)-pdn: $(1)-scan
	$(call threads,$(1),pdn) flow/stage.sh $(1) pdn flow/tcl/pdn_$(subst chm_,,$(1)).tcl build/$(1)/scan.odb

$(1)-place_global: $(1)-pdn
	$(call threads,$(1),place_global) flow/stage.sh $(1) place_global flow/tcl/place_global.tcl build/$(1)/pdn.odb

$(1)-place_detail: $(1)-place_global
	$(call threads,$(1),place_detail) flow/stage.sh $(1) place_detail flow/tcl/place_detail.tcl build/$(1)/place_global.odb

$(1)-place: $(1)-place_detail
endef
$(eval $(call stage_rules,chm_band))
$(eval $(call stage_rules,chm_top))

# ------------------------------------------------------ tree to GDS ---
# The stages read no RTL names, so they run unchanged on a new netlist.
# The top's also read the band's routed views and its GDS.
define route_rules
$(1)-cts: $(1)-place_detail $(2)
	BAND_VIEWS=$(FINAL_VIEWS) $(call threads,$(1),cts) flow/stage.sh $(1) cts flow/tcl/cts.tcl build/$(1)/place_detail.odb flow/tcl/sram_clock.tcl $(3)

$(1)-route_global: $(1)-cts
	BAND_VIEWS=$(FINAL_VIEWS) $(call threads,$(1),route_global) flow/stage.sh $(1) route_global flow/tcl/route_global.tcl build/$(1)/cts.odb flow/tcl/routing.tcl $(3)

$(1)-route_detail: $(1)-route_global
	BAND_VIEWS=$(FINAL_VIEWS) $(call threads,$(1),route_detail) flow/stage.sh $(1) route_detail flow/tcl/route_detail.tcl build/$(1)/route_global.odb

$(1)-route_eco: $(1)-route_detail
	BAND_VIEWS=$(FINAL_VIEWS) $(call threads,$(1),route_eco) flow/stage.sh $(1) route_eco flow/tcl/route_eco.tcl build/$(1)/route_detail.odb flow/tcl/extract.tcl flow/tcl/parasitics.tcl flow/tcl/routing.tcl

$(1)-final: $(1)-$(5)
	BAND_VIEWS=$(FINAL_VIEWS) $(call threads,$(1),final) flow/stage.sh $(1) final flow/tcl/finish.tcl build/$(1)/$(5).odb flow/tcl/parasitics.tcl flow/merge_gds.py $(3) $(4)

$(1)-route: $(1)-final
endef
$(eval $(call route_rules,chm_band,,,,route_eco))
$(eval $(call route_rules,chm_top,chm_band-views,flow/tcl/band_macros.tcl,build/chm_band/final.gds flow/band_gds.py,route_mend))

# The top's full route after its routed repair gives some drivers longer
# wires than the repair read (R22), so a second round repairs on the final
# routes and routes only the nets that it changed.
chm_top-route_mend: chm_top-route_eco
	BAND_VIEWS=$(FINAL_VIEWS) ECO_INCREMENTAL=1 $(call threads,chm_top,route_mend) flow/stage.sh chm_top route_mend flow/tcl/route_eco.tcl build/chm_top/route_eco.odb flow/tcl/extract.tcl flow/tcl/parasitics.tcl flow/tcl/routing.tcl

# ---------------------------------------------------------- band views ---
# One session a corner, so that each view keeps its own clock-to-output.
# The placement views come from the band's tree, or in CI from its global
# placement, since CI synthesizes the top only for its port constraints.
# The hand-off views come from the routed band.
BAND_VIEW_STAGE ?= cts
define view_rules
$(1): chm_band-$(2)
	VIEW_CORNER=slow $(call threads,chm_band,views) STAGE_VIEWS=$(3) flow/stage.sh chm_band $(4)slow flow/tcl/views.tcl build/chm_band/$(2).odb flow/tcl/parasitics.tcl
	VIEW_CORNER=typ $(call threads,chm_band,views) STAGE_VIEWS=$(3) flow/stage.sh chm_band $(4)typ  flow/tcl/views.tcl build/chm_band/$(2).odb flow/tcl/parasitics.tcl
	VIEW_CORNER=fast $(call threads,chm_band,views) STAGE_VIEWS=$(3) flow/stage.sh chm_band $(4)fast flow/tcl/views.tcl build/chm_band/$(2).odb flow/tcl/parasitics.tcl
endef
$(eval $(call view_rules,chm_band-place_views,$(BAND_VIEW_STAGE),$(PLACE_VIEWS),place_views_))
$(eval $(call view_rules,chm_band-views,final,$(FINAL_VIEWS),views_))

.PHONY: chm_band-synth chm_top-synth chm_band-floorplan chm_top-floorplan chm_band-place_views chm_band-views \
        $(foreach level,chm_band chm_top,$(foreach stage,cts route_global route_detail route_eco final route,$(level)-$(stage))) chm_top-route_mend \
        $(foreach level,chm_band chm_top,$(foreach stage,scan pdn place_global place_detail place,$(level)-$(stage)))
