#!/usr/bin/env bash
# ============================================================================
# synth.sh    Runs ORFS synthesis of one level when its inputs changed
# ============================================================================
#
# usage: flow/synth.sh LEVEL
# ORFS decides by file dates, so the RTL, configuration, constraints and
# views are hashed here, and synthesis starts from clean when any changed.

set -euo pipefail

level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/$level
work=$build/orfs
results=$work/results/ihp-sg13g2/$level/base
stamp=$build/synth.hash
mkdir -p "$work"

orfs() {
  make -f "$FLOW_HOME/Makefile" --no-print-directory -C "$work" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$work" \
    BAND_VIEWS="$BAND_VIEWS" TMPDIR=/tmp "$@"
}

# ---------------------------------------------------------------- digest ---
files=$(orfs print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
if [[ -z $files ]]; then
  echo "$level synth: no RTL files found" >&2
  exit 1
fi
inputs="$files $root/flow/common.mk $root/flow/$level/config.mk $root/flow/sdc/$level.sdc"
if [[ $level == chm_top ]]; then
  inputs="$inputs $BAND_VIEWS/chm_band.lef $BAND_VIEWS/chm_band_slow.lib"
fi
digest=$(for file in $inputs; do sha256sum "$file" | cut -d' ' -f1; done | sha256sum | cut -d' ' -f1)

if [[ -f $build/synth.odb && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "$level synth: inputs unchanged, kept $build/synth.v"
  exit 0
fi

# ------------------------------------------------------------------- run ---
rm -f "$stamp"
echo "$level synth: running ORFS synthesis (log $build/synth.log)"
start=$(date +%s)
orfs clean_synth >/dev/null
if ! orfs synth >"$build/synth.log" 2>&1; then
  tail -30 "$build/synth.log"
  grep -h -i "error" "$work"/logs/ihp-sg13g2/"$level"/base/*.log | head -5 || true
  echo "$level synth: failed, see $build/synth.log" >&2
  exit 1
fi
cp "$results/1_2_yosys.v" "$build/synth.v"
cp "$results/1_synth.odb" "$build/synth.odb"
echo "$digest" >"$stamp"
grep -A1 "Chip area" "$work/reports/ihp-sg13g2/$level/base/synth_stat.txt" | head -2
echo "$level synth: done in $(( $(date +%s) - start )) s"
