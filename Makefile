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

# A recipe that fails leaves no target behind: several steps write their
# report before the check that can stop them.
.DELETE_ON_ERROR:

include flow/stages.mk
include eco/eco.mk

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

check-clocks-chm_top: chm_top-cts
	BAND_VIEWS=$(FINAL_VIEWS) LEVEL=chm_top DB=build/chm_top/cts.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl

check-clocks-chm_top-routed: chm_top-final
	BAND_VIEWS=$(FINAL_VIEWS) LEVEL=chm_top DB=build/chm_top/final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl

# ------------------------------------------------------------- sign-off ---
early-chm_band: chm_band-place_global
	signoff run -j $(NUM_CORES) signoff/chm_band.toml --early build/chm_band/place_global.odb

early-chm_top: chm_top-synth
	signoff run -j $(NUM_CORES) signoff/chm_top.toml --early build/chm_top/synth.v -D band_views=$(BAND_VIEWS)

early: early-chm_band early-chm_top

# IR-drop feed points where the chip's TopMetal2 straps cross each level's
# TopMetal1 straps (integration notes, Section 3). The committed tables
# must equal those of the layout just built, so each is made again from
# that layout whenever it changes.
FEED_SOURCE_chm_band = $(FINAL_VIEWS)/chm_band.lef
FEED_SOURCE_chm_top  = build/chm_top/final.def

.SECONDEXPANSION:
build/signoff/%.power.toml: signoff/%.power.toml $$(FEED_SOURCE_$$*)
	mkdir -p build/signoff
	scripts/feed_points.py $(FEED_SOURCE_$*) --name $* >$@
	cmp $@ $<

# A level's run leaves its verdict as the last line of its log. The top's
# run reads the band's report for its levels check, so the band goes first.
signoff-chm_band: chm_band-route chm_band-views
	$(MAKE) --no-print-directory build/signoff/chm_band.power.toml
	-signoff run -j $(THREADS_chm_band) --record signoff/chm_band.toml 2>&1 | tee build/signoff/chm_band.log

signoff-chm_top: chm_top-route signoff-chm_band
	$(MAKE) --no-print-directory build/signoff/chm_top.power.toml
	-signoff run -j $(THREADS_chm_top) --record signoff/chm_top.toml 2>&1 | tee build/signoff/chm_top.log

# The kit update's levels start from the signed-off databases, so each
# ECO is run by a make of its own once its level's sign-off run has ended.
# Each ends with its own checks (no banned cell, SRAMs, bands, outline and
# pins as signed off), then its sign-off run.
signoff-chm_band_eco: signoff-chm_band
	$(MAKE) --no-print-directory chm_band-eco
	-signoff run -j $(ECO_THREADS_chm_band) --record signoff/chm_band_eco.toml 2>&1 | tee build/signoff/chm_band_eco.log

signoff-chm_top_eco: signoff-chm_top signoff-chm_band_eco
	$(MAKE) --no-print-directory chm_top-eco
	-signoff run -j $(ECO_THREADS_chm_top) --record signoff/chm_top_eco.toml 2>&1 | tee build/signoff/chm_top_eco.log

# Every level from a clean checkout to GDS, the ECO levels included, the
# four sign-off runs and the project's own checks on the final databases.
# It fails unless every run ends in SIGNOFF PASS and every own check
# passes.
SIGNOFF_LEVELS = chm_band chm_top chm_band_eco chm_top_eco

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	-$(MAKE) -k --no-print-directory own-checks own-checks-eco CHECK_STAGE=final 2>&1 | tee build/signoff/own_checks.log
	tail -n 1 $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).log)
	for level in $(SIGNOFF_LEVELS); do grep -q "^SIGNOFF PASS" build/signoff/$$level.log || exit 1; done
	! grep -q "^make.*Error" build/signoff/own_checks.log

bench:
	signoff run -j $(NUM_CORES) signoff/chm_band.toml --only lock,design,bench
	signoff run -j $(NUM_CORES) signoff/chm_top.toml --only lock,design,bench

# -------------------------------------------------------------- hand-off ---
# The hand-off views of both routed levels, read from the finished
# databases of HANDOFF_BUILD and written to HANDOFF_BUILD/handoff. No stage
# is run, so the levels must have been routed and the band's views written.
HANDOFF_BUILD ?= build

handoff-chm_band:
	scripts/handoff.sh chm_band $(HANDOFF_BUILD)

handoff-chm_top:
	scripts/handoff.sh chm_top $(HANDOFF_BUILD)

handoff: handoff-chm_band handoff-chm_top

# The same views of the ECO databases, written to HANDOFF_BUILD/handoff_eco.
handoff-eco-chm_band:
	scripts/handoff.sh chm_band $(HANDOFF_BUILD) eco

handoff-eco-chm_top:
	scripts/handoff.sh chm_top $(HANDOFF_BUILD) eco

handoff-eco: handoff-eco-chm_band handoff-eco-chm_top

# ------------------------------------------------------------------- CI ---
# Sources and bench, the band through global placement with its checks,
# both levels' constraints before routing, and the floorplan targets.
ci:
	.ci/run

.PHONY: synth floorplan scan pdn place_global place_detail place route check-floorplan \
        check-floorplan-chm_band check-floorplan-chm_top check-clocks-chm_band check-clocks-chm_band-routed check-clocks-chm_top check-clocks-chm_top-routed \
        early early-chm_band early-chm_top signoff signoff-chm_band signoff-chm_top signoff-chm_band_eco signoff-chm_top_eco bench ci

# ----------------------------------------------------------- own checks ---
# Each reads the databases as they stand and runs no stage. CHECK_STAGE
# names the database that the checks read, the placed one until the
# levels are routed.
CHECK_STAGE ?= place_detail
CHECK_VIEWS  = $(BAND_VIEWS)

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

# Flat timing across the ECO levels, with the updated kit's Liberty.
flat-timing-eco:
	FLOW_HOME=$(ECO_FLOW) FLAT_OUT=$(CURDIR)/build/flat_timing_eco scripts/flat_timing.sh build/signoff/chm_top_eco build/signoff/chm_band_eco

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

bench-wrap:
	scripts/bench_wrap.sh

bench-smp-reset:
	scripts/bench_smp_reset.sh

bench-apb-reset:
	scripts/bench_apb_reset.sh

time-base-equiv:
	scripts/time_base_equiv.sh

# The clock budgets of the Malinau-CHM Specification, Sections 5.2 and 8,
# on the databases as they stand.
clock-report-chm_band:
	LEVEL=chm_band DB=build/chm_band/$(CHECK_STAGE).odb openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl

clock-report-chm_top:
	BAND_VIEWS=$(CHECK_VIEWS) LEVEL=chm_top DB=build/chm_top/$(CHECK_STAGE).odb openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl

clock-report: clock-report-chm_band clock-report-chm_top

# Antenna rules on the top's whole GDS, the bands' and SRAMs' gates
# included, with a diode counted only where it joins the metal
# (antenna_strict.sh). The probe shows that the check fails a bare gate.
antenna-strict-probe:
	scripts/antenna_strict.sh --probe

antenna-strict-chm_top: antenna-strict-probe
	scripts/antenna_strict.sh build/chm_top/final.gds chm_top chm_top

antenna-strict-chm_top_eco: antenna-strict-probe
	scripts/antenna_strict.sh $(ECO_BUILD_chm_top)/final.gds chm_top chm_top_eco

own-checks: scan-flush reset-x flat-timing check-layout clock-report bench-skew bench-wrap bench-smp-reset bench-apb-reset time-base-equiv antenna-strict-chm_top

# chm_band-eco and chm_top-eco check each ECO level alone (no banned cell,
# SRAMs, bands, outline and pins as signed off); flat timing spans both.
own-checks-eco: flat-timing-eco antenna-strict-chm_top_eco

.PHONY: scan-flush scan-flush-chm_band scan-flush-chm_top reset-x reset-x-chm_band reset-x-chm_top \
        flat-timing flat-timing-estimate check-layout check-layout-chm_band check-layout-chm_top clock-report clock-report-chm_band clock-report-chm_top bench-skew bench-wrap bench-smp-reset bench-apb-reset time-base-equiv own-checks own-checks-eco flat-timing-eco \
        antenna-strict-probe antenna-strict-chm_top antenna-strict-chm_top_eco

# ------------------------------------------------------------------ ECO ---
# The kit update is written to a copy of the views it changes. The installed
# kit stays as it is, so the signed-off databases still rebuild from it.
KIT_COPY = build/eco/kit

kit-update:
	eco/kit_update.py $(KIT_COPY)

check-kit:
	eco/check_kit.py $(KIT_COPY)

.PHONY: kit-update check-kit
