#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh    Flat setup and hold across both levels
# ============================================================================
#
# usage: scripts/flat_timing.sh TOP_SIGNOFF_OUT BAND_SIGNOFF_OUT
#        scripts/flat_timing.sh --estimate TOP_DATABASE BAND_DATABASE
# A sign-off folder holds layout/final.v and parasitics/CORNER.spef. With
# --estimate, the netlists and parasitics come from placed databases, the
# clocks are ideal, and the result is no sign-off result. The reports go to
# FLAT_OUT (build/flat_timing unless set), and the cells' Liberty comes from
# FLOW_HOME's platform, which the ECO levels point at the updated kit.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: flat_timing.sh [--estimate] TOP BAND"
estimated=0
if [[ ${1:-} == --estimate ]]; then
  estimated=1
  shift
fi
top=${1:?$usage}
band=${2:?$usage}
threads=${NUM_CORES:-2}
out=${FLAT_OUT:-$root/build/flat_timing}
label=$([[ $estimated -eq 1 ]] && echo "ESTIMATED" || echo "extracted")

fail() {
  echo "flat_timing: FAIL: $*" >&2
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# --------------------------------------------------------------- inputs ---
# Sign-off names its corners after the kit's libraries.
declare -A spef_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A netlist spef
if [[ $estimated -eq 1 ]]; then
  for level in chm_top chm_band; do
    database=$([[ $level == chm_top ]] && echo "$top" || echo "$band")
    [[ -f $database ]] || fail "no database $database"
    mkdir -p "$out/$level"
    for corner in slow fast; do
      LEVEL=$level DB=$database OUT=$out/$level CORNER=$corner \
        openroad -no_init -exit -threads "$threads" "$root/scripts/flat_estimate.tcl" >"$out/$level/$corner.log" 2>&1 \
        || fail "placement parasitics of $database not written, see $out/$level/$corner.log"
      spef[$level,$corner]=$out/$level/$corner.spef
    done
    netlist[$level]=$out/$level/final.v
  done
else
  for level in chm_top chm_band; do
    folder=$([[ $level == chm_top ]] && echo "$top" || echo "$band")
    netlist[$level]=$folder/layout/final.v
    for corner in slow fast; do
      spef[$level,$corner]=$folder/parasitics/${spef_name[$corner]}.spef
    done
  done
fi
for file in "${netlist[@]}" "${spef[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done

# Each net across a band's edge as one network: the top's route and the
# band's stretch joined at the pin (scripts/stitch_spef.py).
for corner in slow fast; do
  python3 "$root/scripts/stitch_spef.py" "${spef[chm_top,$corner]}" "${spef[chm_band,$corner]}" \
    "$out/crossing_$corner.spef" >"$out/crossing_$corner.log" 2>&1 \
    || { cat "$out/crossing_$corner.log" >&2; fail "nets across the band edges not stitched at $corner"; }
  cat "$out/crossing_$corner.log"
  spef[crossing,$corner]=$out/crossing_$corner.spef
done

# --------------------------------------------------------------- timing ---
echo "flat_timing: parasitics $label, netlists ${netlist[chm_top]} and ${netlist[chm_band]}"
printf "%-8s %-5s %9s %9s %9s %9s %7s %s\n" mode corner setup_wns setup_tns hold_wns hold_tns unannot clocks
for mode in func capture shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    status=0
    MODE=$mode CORNER=$corner ESTIMATED=$estimated REPORT=$out/${mode}_$corner.rpt \
      TOP_NETLIST=${netlist[chm_top]} BAND_NETLIST=${netlist[chm_band]} \
      TOP_SPEF=${spef[chm_top,$corner]} BAND_SPEF=${spef[chm_band,$corner]} CROSSING_SPEF=${spef[crossing,$corner]} \
      timeout 3600 sta -no_init -no_splash -exit -threads "$threads" "$root/scripts/flat_timing.tcl" >"$log" 2>&1 || status=$?
    line=$(grep "^flat_timing: $mode " "$log" | sed "s/^flat_timing: //" || true)
    if [[ $status -ne 0 || -z $line ]]; then
      grep -E "ERROR|Error" "$log" | head -5 >&2 || tail -5 "$log" >&2
      fail "$mode at $corner did not run, see $log"
    fi
    if grep -E "^(Warning|Error).*(not found|no valid objects|unknown)" "$log" | head -5 >&2; then
      fail "$mode at $corner: a constraint or parasitic name matches nothing, see $log"
    fi
    echo "$line"
  done
done | tee "$out/summary.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || exit 1

# -------------------------------------------------------------- verdict ---
# Every slack must be met and every driver annotated.
misses=$(awk '$3 < 0 || $5 < 0 || $7 > 0' "$out/summary.txt" | wc -l)
rows=$(grep -c . "$out/summary.txt")
[[ $rows -eq 6 ]] || fail "expected six mode and corner rows, see $out/summary.txt"
if [[ $estimated -eq 1 ]]; then
  echo "flat_timing: ESTIMATE: $misses of 6 rows missed, from placement parasitics and ideal clocks, so no sign-off result"
  [[ $misses -eq 0 ]] || exit 1
  exit 0
fi
[[ $misses -eq 0 ]] || fail "$misses of 6 mode and corner rows miss timing or annotation"
echo "flat_timing: PASS: setup and hold met in every mode at slow and fast"
