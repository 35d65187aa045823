#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh    Shift simulation through every scan chain
# ============================================================================
#
# usage: scripts/scan_flush.sh LEVEL DATABASE [--defect BIT]
# --defect BIT bypasses one flop of chain BIT in the simulated netlist only,
# to show that the flush fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: scan_flush.sh LEVEL DATABASE [--defect BIT]}
database=${2:?usage: scan_flush.sh LEVEL DATABASE [--defect BIT]}
defect=""
if [[ ${3:-} == --defect ]]; then
  defect=${4:?--defect needs a chain number}
fi
threads=${NUM_CORES:-2}
out=$root/build/scan_flush/$level${defect:+-defect}

fail() {
  echo "scan_flush: FAIL $level: $*" >&2
  exit 1
}

case $level in
  chm_band) defines="" ;;
  chm_top)  defines="-DTOP_LEVEL" ;;
  *)        fail "unknown level $level" ;;
esac
[[ -f $database ]] || fail "no database $database"
rm -rf "$out"
mkdir -p "$out"

# --------------------------------------------------- chains and netlist ---
if ! LEVEL=$level DB=$database OUT=$out DEFECT=$defect \
     openroad -no_init -exit -threads "$threads" "$root/scripts/scan_chains.tcl" >"$out/chains.log" 2>&1; then
  grep -E "FAULT|Error|ERROR" "$out/chains.log" | head -20 >&2 || tail -20 "$out/chains.log" >&2
  fail "chain trace or netlist failed, see $out/chains.log"
fi
grep "^scan_chains:" "$out/chains.log"
[[ -s $out/netlist.v && -s $out/chains.txt ]] || fail "no netlist or chain table written"
read -r _ test_mode _ scan_en <"$out/held.txt"

# ---------------------------------------------------------- cell models ---
# Cells come from the Liberty functions. The SRAMs are empty shells, as
# only the flops take part in shift.
lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  || fail "cell models not written, see $out/models.log"
srams=""
for sram in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  srams+="read_liberty -lib $sram_dir/${sram}_typ_1p20V_25C.lib; "
done
yosys -q -l "$out/macros.log" -p "$srams write_verilog -noattr -blackboxes $out/macros.v" \
  || fail "SRAM shells not written, see $out/macros.log"

# ---------------------------------------------------------------- build ---
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" --top-module scan_flush_tb $defines \
     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
     -Mdir "$out/obj" -o scan_flush \
     "$root/tb/scan_flush_tb.sv" "$out/netlist.v" "$out/cells.v" "$out/macros.v" >"$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log" >&2 || tail -20 "$out/build.log" >&2
  fail "Verilator build failed, see $out/build.log"
fi
echo "scan_flush: $level built in $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------ run ---
# The fill is longer than the 500-flop chain limit, so a chain over the
# limit keeps random contents at the marker and fails.
start=$(date +%s)
status=0
timeout 1800 "$out/obj/scan_flush" +chains="$out/chains.txt" +fill=600 +pattern=600 \
  +test_mode="$test_mode" +scan_en="$scan_en" +verilator+seed+7 +verilator+rand+reset+2 \
  >"$out/flush.log" 2>&1 || status=$?
sed -n '/^chain  clock/,$p' "$out/flush.log" | grep -v "^- \|^\[" || true
echo "scan_flush: $level simulated in $(( $(date +%s) - start )) s"

# -------------------------------------------------------------- verdict ---
[[ $status -ne 124 ]] || fail "simulation timed out"
chains=$(grep -c "^chain  clock" "$out/flush.log" || true)
verdict=$(grep -E "^scan_flush: [0-9]+ of [0-9]+ chains" "$out/flush.log" | sed "s/^scan_flush: //" || true)
[[ $chains -eq 1 && -n $verdict ]] || fail "no chain table in $out/flush.log"
[[ $status -eq 0 ]] || fail "$verdict"
echo "scan_flush: PASS $level: $verdict"
