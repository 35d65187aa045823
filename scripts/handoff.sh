#!/usr/bin/env bash
# ============================================================================
# handoff.sh    Hand-off views of one routed level
# ============================================================================
#
# usage: scripts/handoff.sh LEVEL BUILD [eco]
# Reads BUILD/LEVEL (and, for the top, the band views in BUILD/chm_band)
# and writes BUILD/handoff/LEVEL. With eco it reads BUILD/LEVEL_eco and the
# band views in BUILD/chm_band_eco, with the updated kit copy, and writes
# BUILD/handoff_eco/LEVEL. No stage is run.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: handoff.sh LEVEL BUILD}
build=$(cd "${2:?usage: handoff.sh LEVEL BUILD}" && pwd)
threads=${NUM_CORES:-2}
variant=${3:-}
case $variant in
  "") suffix= ;;
  eco) suffix=_eco ;;
  *) echo "handoff: unknown variant $variant" >&2; exit 1 ;;
esac
source_dir=$build/$level$suffix
views=$build/chm_band$suffix/views
out=$build/handoff$suffix/$level
corners=(slow typ fast)
modes=(func capture shift)

fail() {
  echo "handoff: FAIL $level: $*" >&2
  exit 1
}

# One OpenROAD session on the final database, logged in the output folder.
session() {
  local log=$1 script=$2
  shift 2
  if ! env "$@" LEVEL=$level BUILD_DIR=$source_dir PROJECT_ROOT=$root BAND_VIEWS=$views \
       SDC=$root/flow/sdc/$level.sdc STAGE_INPUT=$database \
       openroad -no_init -exit -threads "$threads" "$script" >"$out/logs/$log.log" 2>&1; then
    tail -20 "$out/logs/$log.log" >&2
    fail "session $log failed, see $out/logs/$log.log"
  fi
}

# The ECO databases are timed and extracted with the updated kit copy,
# through the flow folder that make chm_band-eco writes.
if [[ $variant == eco ]]; then
  export FLOW_HOME=$build/eco/flow
  [[ -d $FLOW_HOME/platforms/ihp-sg13g2/lib ]] || fail "no updated flow folder $FLOW_HOME"
fi

# ---------------------------------------------------------------- inputs ---
# Every view must be written from the final database as it stands, so a
# view older than that database is refused.
database=$source_dir/final.odb
[[ -f $database ]] || fail "no finished database $database"
inputs=("$source_dir/final.gds")
case $level in
  chm_band)
    inputs+=("$views/chm_band.lef")
    for corner in "${corners[@]}"; do
      inputs+=("$views/chm_band_$corner.lib" "$views/chm_band_$corner.spef" "$views/chm_band_$corner.insertion")
    done
    ;;
  chm_top)
    inputs+=("$source_dir/final_slow.spef" "$source_dir/final_fast.spef")
    for corner in "${corners[@]}"; do
      inputs+=("$views/chm_band_$corner.lib")
    done
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for file in "${inputs[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done
for file in "${inputs[@]}"; do
  if [[ $file == $source_dir/* && $file -ot $database ]]; then
    fail "$file is older than $database"
  fi
done

rm -rf "$out"
mkdir -p "$out/logs"

# ------------------------------------------------------ layout and models ---
cp "$source_dir/final.gds" "$out/$level.gds"
if [[ $level == chm_band ]]; then
  cp "$views/chm_band.lef" "$out/"
  for corner in "${corners[@]}"; do
    cp "$views/chm_band_$corner.lib" "$views/chm_band_$corner.spef" "$views/chm_band_$corner.insertion" "$out/"
  done
fi

# ------------------------------------------------------------ parasitics ---
# The top's final stage extracts slow and fast from one extraction scaled
# per corner. The typical corner is extracted here from the same database
# with the same procedure.
if [[ $level == chm_top ]]; then
  cp "$source_dir/final_slow.spef" "$out/chm_top_slow.spef"
  cp "$source_dir/final_fast.spef" "$out/chm_top_fast.spef"
  session extract_typ "$root/flow/tcl/extract.tcl" VIEW_CORNER=typ SPEF_PREFIX=$out/chm_top
fi

# ----------------------------------------------------------- model checks ---
for corner in "${corners[@]}"; do
  spef=$out/${level}_$corner.spef
  head -3 "$spef" | grep -q "^\*DESIGN \"$level\"" || fail "$spef is not of $level"
done
# A timing model written with several corners loaded carries the slow
# corner's arcs, so the typical and fast tables must differ from the slow.
if [[ $level == chm_band ]]; then
  for corner in "${corners[@]}"; do
    grep -q "^library (chm_band_$corner)" "$out/chm_band_$corner.lib" \
      || fail "chm_band_$corner.lib is not the $corner model"
  done
  for corner in typ fast; do
    if cmp -s <(grep "values" "$out/chm_band_slow.lib") <(grep "values" "$out/chm_band_$corner.lib"); then
      fail "chm_band_$corner.lib has the slow corner's timing tables"
    fi
  done
fi

# ------------------------------------------------ netlist and constraints ---
for mode in "${modes[@]}"; do
  session "sdc_$mode" "$root/scripts/handoff.tcl" SIGNOFF_MODE=$mode HANDOFF_DIR=$out
  grep "^handoff:" "$out/logs/sdc_$mode.log"
done

# ---------------------------------------------- constraint and netlist checks ---
# Each mode's constraints must carry its own case analysis.
declare -A test_mode=([func]=0 [capture]=1 [shift]=1)
declare -A scan_en=([func]=0 [capture]=0 [shift]=1)
for mode in "${modes[@]}"; do
  sdc=$out/${level}_$mode.sdc
  grep -q "^set_case_analysis ${test_mode[$mode]} \[get_ports {test_mode}\]" "$sdc" \
    || fail "$sdc lacks test_mode at ${test_mode[$mode]}"
  grep -q "^set_case_analysis ${scan_en[$mode]} \[get_ports {scan_en}\]" "$sdc" \
    || fail "$sdc lacks scan_en at ${scan_en[$mode]}"
done
grep -q "^module $level" "$out/$level.v" || fail "the netlist has no module $level"

# -------------------------------------------------------------- manifest ---
patterns=("*.gds" "*.v" "*.spef" "*.sdc")
if [[ $level == chm_band ]]; then
  patterns+=("*.lef" "*.lib" "*.insertion")
fi
(cd "$out" && sha256sum -- ${patterns[@]} >"$level.sha256")
echo "handoff: $level written to $out from $database"
ls -l "$out" | tail -n +2
