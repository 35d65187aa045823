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
# so that make repeats a recorded run exactly. The top waits for the
# routed band, so each level runs alone.
THREADS_chm_band = 8
THREADS_chm_top  = 14
threads = NUM_CORES=$(or $(THREADS_$(1)_$(2)),$(THREADS_$(1)))

# The top reads the routed band's views from synthesis on, so that its
# database holds the signed-off band's abstract and timing. CI, which
# synthesizes the top only for its port constraints, sets TOP_BAND_VIEWS
# to place and reads the views of an earlier band stage (BAND_VIEW_STAGE).
PLACE_VIEWS = $(CURDIR)/build/chm_band/views_place
FINAL_VIEWS = $(CURDIR)/build/chm_band/views
TOP_BAND_VIEWS ?= final
ifeq ($(TOP_BAND_VIEWS),place)
export BAND_VIEWS = $(PLACE_VIEWS)
TOP_VIEW_TARGET   = chm_band-place_views
else
export BAND_VIEWS = $(FINAL_VIEWS)
TOP_VIEW_TARGET   = chm_band-views
endif

# ------------------------------------------------------------ synthesis ---
chm_band-synth:
	flow/synth.sh chm_band

chm_top-synth: $(TOP_VIEW_TARGET)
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
	$(call threads,chm_top,floorplan) flow/stage.sh chm_top floorplan flow/tcl/floorplan_top.tcl build/chm_top/synth.odb build/chm_band/floorplan_size.tcl build/chm_top/floorplan_size.tcl $(BAND_VIEWS)/chm_band.lef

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
ECO_INPUTS = flow/tcl/extract.tcl flow/tcl/parasitics.tcl flow/tcl/routing.tcl flow/tcl/sram_clock.tcl

define route_rules
$(1)-cts: $(1)-place_detail
	$(call threads,$(1),cts) flow/stage.sh $(1) cts flow/tcl/cts.tcl build/$(1)/place_detail.odb flow/tcl/sram_clock.tcl $(2)

$(1)-route_global: $(1)-cts
	$(call threads,$(1),route_global) flow/stage.sh $(1) route_global flow/tcl/route_global.tcl build/$(1)/cts.odb flow/tcl/routing.tcl $(2)

$(1)-route_detail: $(1)-route_global
	$(call threads,$(1),route_detail) flow/stage.sh $(1) route_detail flow/tcl/route_detail.tcl build/$(1)/route_global.odb

$(1)-route_eco: $(1)-route_detail
	$(call threads,$(1),route_eco) flow/stage.sh $(1) route_eco flow/tcl/route_eco.tcl build/$(1)/route_detail.odb $(ECO_INPUTS) $(2)

$(1)-final: $(1)-$(4)
	$(call threads,$(1),final) flow/stage.sh $(1) final flow/tcl/finish.tcl build/$(1)/$(4).odb flow/tcl/parasitics.tcl flow/merge_gds.py $(2) $(3)

$(1)-route: $(1)-final
endef
$(eval $(call route_rules,chm_band,,,route_eco))
$(eval $(call route_rules,chm_top,flow/tcl/band_macros.tcl flow/tcl/pin_diodes.tcl,build/chm_band/final.gds flow/band_gds.py,route_last))

# The routes of the top's first routed repair give some drivers longer
# wires than the repair read (R22), so a second round repairs on those
# routes and routes only the nets that it changed. A last round repairs
# hold in the shift mode, on the reset and scan port paths that only the
# test modes time.
chm_top-route_mend: chm_top-route_eco
	$(call threads,chm_top,route_mend) flow/stage.sh chm_top route_mend flow/tcl/route_eco.tcl build/chm_top/route_eco.odb $(ECO_INPUTS) flow/tcl/band_macros.tcl

chm_top-route_ports: chm_top-route_mend
	ECO_MODE=shift $(call threads,chm_top,route_ports) flow/stage.sh chm_top route_ports flow/tcl/route_eco.tcl build/chm_top/route_mend.odb $(ECO_INPUTS) flow/tcl/band_macros.tcl

# The last violations after those rounds are fixed by a scripted ECO on
# the routed database, which reads the SDC only once the SPEF is in and
# routes only the nets that it changed (R30: setup -0.211 ns, hold -0.140
# ns on port paths, one net in pieces, port skew 0.583 ns).
chm_top-route_fix: chm_top-route_ports
	$(call threads,chm_top,route_fix) flow/stage.sh chm_top route_fix flow/tcl/route_fix.tcl build/chm_top/route_ports.odb $(ECO_INPUTS) flow/tcl/port_registers.tcl flow/tcl/pin_diodes.tcl flow/tcl/pin_diode_reuse.tcl

# The repairs of that stage time their new nets by Steiner estimates. On
# the routes, hold on scan_in[68] came out +0.04 ns where the estimate had
# given it +0.25 ns with the flat margin (R31), so the same step runs once
# more on the routes that the first one left.
chm_top-route_fix2: chm_top-route_fix
	$(call threads,chm_top,route_fix2) flow/stage.sh chm_top route_fix2 flow/tcl/route_fix.tcl build/chm_top/route_fix.odb $(ECO_INPUTS) flow/tcl/port_registers.tcl flow/tcl/pin_diodes.tcl flow/tcl/pin_diode_reuse.tcl

# Every round routes the port and macro nets again, so the last round's
# routes are judged only by sign-off. After R33's second round it read
# setup -0.044 ns and 68.35 fF on an SRAM output, so one more round runs
# on those routes, with a buffer beside each SRAM output near its limit
# and setup-critical loads moved up the hold-buffer chains (R33b).
chm_top-route_last: chm_top-route_fix2
	$(call threads,chm_top,route_last) flow/stage.sh chm_top route_last flow/tcl/route_last.tcl build/chm_top/route_fix2.odb flow/tcl/route_fix.tcl flow/tcl/sram_outputs.tcl flow/tcl/hold_bypass.tcl flow/tcl/drivers.tcl $(ECO_INPUTS) flow/tcl/port_registers.tcl flow/tcl/pin_diodes.tcl flow/tcl/pin_diode_reuse.tcl

# ---------------------------------------------------------- band views ---
# One session a corner, so that each view keeps its own clock-to-output.
# The hand-off views come from the routed band. CI's early views come from
# the band's global placement.
BAND_VIEW_STAGE ?= place_global
define view_rules
$(1): chm_band-$(2)
	VIEW_CORNER=slow $(call threads,chm_band,views) STAGE_VIEWS=$(3) flow/stage.sh chm_band $(4)slow flow/tcl/views.tcl build/chm_band/$(2).odb flow/tcl/parasitics.tcl
	VIEW_CORNER=typ $(call threads,chm_band,views) STAGE_VIEWS=$(3) flow/stage.sh chm_band $(4)typ  flow/tcl/views.tcl build/chm_band/$(2).odb flow/tcl/parasitics.tcl
	VIEW_CORNER=fast $(call threads,chm_band,views) STAGE_VIEWS=$(3) flow/stage.sh chm_band $(4)fast flow/tcl/views.tcl build/chm_band/$(2).odb flow/tcl/parasitics.tcl
endef
$(eval $(call view_rules,chm_band-place_views,$(BAND_VIEW_STAGE),$(PLACE_VIEWS),place_views_))
$(eval $(call view_rules,chm_band-views,final,$(FINAL_VIEWS),views_))

.PHONY: chm_band-synth chm_top-synth chm_band-floorplan chm_top-floorplan chm_band-place_views chm_band-views \
        $(foreach level,chm_band chm_top,$(foreach stage,cts route_global route_detail route_eco final route,$(level)-$(stage))) chm_top-route_mend chm_top-route_ports chm_top-route_fix chm_top-route_fix2 chm_top-route_last \
        $(foreach level,chm_band chm_top,$(foreach stage,scan pdn place_global place_detail place,$(level)-$(stage)))
