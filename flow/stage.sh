#!/usr/bin/env bash
# ============================================================================
# stage.sh    Runs one stage when the hash of its inputs changed
# ============================================================================
#
# usage: flow/stage.sh LEVEL STAGE SCRIPT INPUT [MORE_INPUTS...]
# The stage writes build/LEVEL/STAGE.odb and keeps build/LEVEL/STAGE.hash,
# the digest of every input file's content and of the settings below.

set -euo pipefail

level=$1
stage=$2
script=$3
input=$4
shift 4

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/$level
output=$build/$stage.odb
stamp=$build/$stage.hash
log=$build/logs/$stage.log
mkdir -p "$build/logs"

# The top is timed against the band's views, so they count as its inputs.
views=()
if [[ $level == chm_top ]]; then
  views=("$BAND_VIEWS"/chm_band.lef "$BAND_VIEWS"/chm_band_*.lib "$BAND_VIEWS"/chm_band_*.insertion)
fi

# A level's own steps in a shared stage script (run_hook in util.tcl).
hooks=()
if [[ -f $root/flow/tcl/hooks/$level-$stage.tcl ]]; then
  hooks=("$root/flow/tcl/hooks/$level-$stage.tcl")
fi

# ---------------------------------------------------------------- digest ---
digest=$( {
  for file in "$root/$script" "$root/flow/tcl/load.tcl" "$root/flow/tcl/util.tcl" \
              "$root/flow/tcl/chains.tcl" "$root/flow/tcl/layers.tcl" "$root/flow/sdc/$level.sdc" "$input" "$@" "${views[@]}" "${hooks[@]}"; do
    if [[ ! -f $file ]]; then
      echo "stage.sh: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file" | cut -d' ' -f1
  done
  echo "threads=${NUM_CORES:-8}"
} | sha256sum | cut -d' ' -f1 )

if [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "$level $stage: inputs unchanged, kept $output"
  exit 0
fi

# ------------------------------------------------------------------- run ---
rm -f "$stamp"
echo "$level $stage: running $script (log $log)"
start=$(date +%s)
if ! LEVEL=$level BUILD_DIR=$build PROJECT_ROOT=$root SDC=$root/flow/sdc/$level.sdc \
     STAGE_INPUT=$input STAGE_OUTPUT=$output \
     openroad -no_init -exit -threads "${NUM_CORES:-8}" "$root/$script" >"$log" 2>&1; then
  tail -20 "$log"
  echo "$level $stage: failed after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
if grep -E "WARNING STA-[0-9]+.*(not found|no valid objects)" "$log"; then
  echo "$level $stage: a constraint matches nothing, see $log" >&2
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "$level $stage: no database written, see $log" >&2
  exit 1
fi
echo "$digest" >"$stamp"
echo "$level $stage: done in $(( $(date +%s) - start )) s"
