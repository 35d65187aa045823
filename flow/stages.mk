# ============================================================================
# stages.mk    Stage targets of both levels after synthesis
# ============================================================================

# Each stage runs through flow/stage.sh, which compares a hash of the
# stage's inputs (script, constraints, previous database) with the one kept
# beside its database and skips the run when nothing changed. Make only
# orders the stages, so every stage target is phony.

NUM_CORES ?= 8
export NUM_CORES
export BAND_VIEWS = $(CURDIR)/build/chm_band/views

# ------------------------------------------------------------ synthesis ---
chm_band-synth:
	flow/synth.sh chm_band

chm_top-synth: chm_band-views
	flow/synth.sh chm_top

# ----------------------------------------------------------- floorplan ---
build/chm_band/floorplan_size.tcl: chm_band-synth
	python3 flow/floorplan_size.py build/chm_band/synth.v --tcl $@.new
	cmp -s $@.new $@ || mv $@.new $@

chm_band-floorplan: build/chm_band/floorplan_size.tcl
	flow/stage.sh chm_band floorplan flow/tcl/floorplan_band.tcl build/chm_band/synth.odb build/chm_band/floorplan_size.tcl

chm_top-floorplan: chm_top-synth
	flow/stage.sh chm_top floorplan flow/tcl/floorplan_top.tcl build/chm_top/synth.odb build/chm_band/floorplan_size.tcl build/chm_band/views/chm_band.lef

# ---------------------------------------------------- scan, grid, place ---
define stage_rules
$(1)-scan: $(1)-floorplan
	flow/stage.sh $(1) scan flow/tcl/scan.tcl build/$(1)/floorplan.odb

$(1)-pdn: $(1)-scan
	flow/stage.sh $(1) pdn flow/tcl/pdn_$(subst chm_,,$(1)).tcl build/$(1)/scan.odb

$(1)-place_global: $(1)-pdn
	flow/stage.sh $(1) place_global flow/tcl/place_global.tcl build/$(1)/pdn.odb

$(1)-place_detail: $(1)-place_global
	flow/stage.sh $(1) place_detail flow/tcl/place_detail.tcl build/$(1)/place_global.odb

$(1)-place: $(1)-place_detail
endef
$(eval $(call stage_rules,chm_band))
$(eval $(call stage_rules,chm_top))

# ------------------------------------------------------ tree to GDS ---
# The band only, for now. The stages read no RTL names, so they run
# unchanged on a new netlist.
define route_rules
$(1)-cts: $(1)-place_detail
	flow/stage.sh $(1) cts flow/tcl/cts.tcl build/$(1)/place_detail.odb flow/tcl/sram_clock.tcl

$(1)-route_global: $(1)-cts
	flow/stage.sh $(1) route_global flow/tcl/route_global.tcl build/$(1)/cts.odb

$(1)-route_detail: $(1)-route_global
	flow/stage.sh $(1) route_detail flow/tcl/route_detail.tcl build/$(1)/route_global.odb

$(1)-final: $(1)-route_detail
	flow/stage.sh $(1) final flow/tcl/finish.tcl build/$(1)/route_detail.odb flow/tcl/parasitics.tcl

$(1)-route: $(1)-final
endef
$(eval $(call route_rules,chm_band))

# ---------------------------------------------------------- band views ---
# One session a corner, so that each view keeps its own clock-to-output.
# CI takes them from global placement, since it synthesizes the top only
# for its port constraints.
BAND_VIEW_STAGE ?= place_detail
chm_band-views: chm_band-$(BAND_VIEW_STAGE)
	VIEW_CORNER=slow flow/stage.sh chm_band views_slow flow/tcl/views.tcl build/chm_band/$(BAND_VIEW_STAGE).odb flow/tcl/parasitics.tcl
	VIEW_CORNER=typ  flow/stage.sh chm_band views_typ  flow/tcl/views.tcl build/chm_band/$(BAND_VIEW_STAGE).odb flow/tcl/parasitics.tcl
	VIEW_CORNER=fast flow/stage.sh chm_band views_fast flow/tcl/views.tcl build/chm_band/$(BAND_VIEW_STAGE).odb flow/tcl/parasitics.tcl

.PHONY: chm_band-synth chm_top-synth chm_band-floorplan chm_top-floorplan chm_band-views \
        $(foreach stage,cts route_global route_detail final route,chm_band-$(stage)) \
        $(foreach level,chm_band chm_top,$(foreach stage,scan pdn place_global place_detail place,$(level)-$(stage)))
