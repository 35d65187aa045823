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
	signoff run -j $(NUM_CORES) signoff/chm_top.toml --early build/chm_top/synth.v

early: early-chm_band early-chm_top

signoff-chm_band: chm_band-route
	signoff run -j $(NUM_CORES) signoff/chm_band.toml --out build/so_band_full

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
