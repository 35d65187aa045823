# ============================================================================
# Makefile    Implementation flow, checks and sign-off runs
# ============================================================================

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT must point at the process kits)
endif

.DEFAULT_GOAL := place

include flow/stages.mk

# ---------------------------------------------------------- both levels ---
synth:        chm_band-synth chm_top-synth
floorplan:    chm_band-floorplan chm_top-floorplan
scan:         chm_band-scan chm_top-scan
pdn:          chm_band-pdn chm_top-pdn
place_global: chm_band-place_global chm_top-place_global
place_detail: chm_band-place_detail chm_top-place_detail
place:        chm_band-place chm_top-place

# -------------------------------------------------------- band to GDS ---
route: chm_band-route

# --------------------------------------------------------------- checks ---
check-floorplan-chm_band: chm_band-place_global
	LEVEL=chm_band DB=build/chm_band/place_global.odb openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-chm_top: chm_top-place_global
	LEVEL=chm_top DB=build/chm_top/place_global.odb openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-chm_band check-floorplan-chm_top

check-clocks-chm_band: chm_band-cts
	LEVEL=chm_band DB=build/chm_band/cts.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl

check-clocks-chm_band-routed: chm_band-final
	LEVEL=chm_band DB=build/chm_band/final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl

# ------------------------------------------------------------- sign-off ---
early-chm_band: chm_band-place_global
	signoff run -j $(NUM_CORES) signoff/chm_band.toml --early build/chm_band/place_global.odb

early-chm_top: chm_top-synth
	signoff run -j $(NUM_CORES) signoff/chm_top.toml --early build/chm_top/synth.v -D band_views=build/chm_band/views_place

early: early-chm_band early-chm_top

signoff-chm_band: chm_band-route
	signoff run -j $(NUM_CORES) signoff/chm_band.toml

bench:
	signoff run -j $(NUM_CORES) signoff/chm_band.toml --only lock,design,bench
	signoff run -j $(NUM_CORES) signoff/chm_top.toml --only lock,design,bench

# ------------------------------------------------------------------- CI ---
# Sources and bench, the band through global placement with its checks,
# both levels' constraints before routing, and the floorplan targets.
ci:
	.ci/run

.PHONY: synth floorplan scan pdn place_global place_detail place route check-floorplan \
        check-floorplan-chm_band check-floorplan-chm_top check-clocks-chm_band check-clocks-chm_band-routed \
        early early-chm_band early-chm_top signoff-chm_band bench ci

# ----------------------------------------------------------- own checks ---
# Each reads the databases as they stand and runs no stage. CHECK_STAGE
# names the database that the checks read, the placed one until the
# levels are routed.
CHECK_STAGE ?= place_detail
CHECK_VIEWS  = $(if $(filter place%,$(CHECK_STAGE)),$(PLACE_VIEWS),$(FINAL_VIEWS))

scan-flush-chm_band:
	scripts/scan_flush.sh chm_band build/chm_band/$(CHECK_STAGE).odb

scan-flush-chm_top:
	BAND_VIEWS=$(CHECK_VIEWS) scripts/scan_flush.sh chm_top build/chm_top/$(CHECK_STAGE).odb

scan-flush: scan-flush-chm_band scan-flush-chm_top

reset-x-chm_band:
	scripts/reset_x.sh chm_band build/chm_band/$(CHECK_STAGE).odb

reset-x-chm_top:
	BAND_VIEWS=$(CHECK_VIEWS) scripts/reset_x.sh chm_top build/chm_top/$(CHECK_STAGE).odb build/chm_band/$(CHECK_STAGE).odb

reset-x: reset-x-chm_band reset-x-chm_top

flat-timing:
	scripts/flat_timing.sh build/signoff/chm_top build/signoff/chm_band

flat-timing-estimate:
	BAND_VIEWS=$(CHECK_VIEWS) scripts/flat_timing.sh --estimate build/chm_top/$(CHECK_STAGE).odb build/chm_band/$(CHECK_STAGE).odb

check-layout-chm_band:
	LEVEL=chm_band DB=build/chm_band/$(CHECK_STAGE).odb START_DB=build/chm_band/place_global.odb \
	  SIGNOFF=build/signoff/chm_band openroad -no_init -exit scripts/check_layout.tcl

check-layout-chm_top:
	BAND_VIEWS=$(CHECK_VIEWS) LEVEL=chm_top DB=build/chm_top/$(CHECK_STAGE).odb START_DB=build/chm_top/place_global.odb \
	  SIGNOFF=build/signoff/chm_top BAND_SIGNOFF=build/signoff/chm_band \
	  openroad -no_init -exit scripts/check_layout.tcl

check-layout: check-layout-chm_band check-layout-chm_top

bench-skew:
	scripts/bench_skew.sh

own-checks: scan-flush reset-x flat-timing check-layout bench-skew

.PHONY: scan-flush scan-flush-chm_band scan-flush-chm_top reset-x reset-x-chm_band reset-x-chm_top \
        flat-timing flat-timing-estimate check-layout check-layout-chm_band check-layout-chm_top bench-skew own-checks
