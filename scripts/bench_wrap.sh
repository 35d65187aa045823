#!/usr/bin/env bash
# ============================================================================
# bench_wrap.sh    Tracking across a 2^15-block move of band 0's count
# ============================================================================
#
# usage: scripts/bench_wrap.sh [RTL_DIR]
# Builds the top-level testbench with CHM_BENCH_WRAP defined and runs
# +test=lock, which then commits a channel of band 0, moves band 0's block
# count 2^15 blocks forward while the channel tracks, and compares every
# record with the model. No port can move the count that far in a short
# run, and the sign-off bench must not reach inside the design, so this run
# stands beside it. RTL_DIR (default rtl/) lets the run be repeated on
# another RTL tree.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/bench_wrap
threads=${NUM_CORES:-4}

fail() {
  echo "bench_wrap: FAIL: $*" >&2
  exit 1
}

command -v verilator >/dev/null || fail "verilator is not installed"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
rm -rf "$out"
mkdir -p "$out"

# -------------------------------------------------------------- sources ---
# The RTL in the order of the top's design description, then the bench.
mapfile -t sources < <(python3 - "$root/designs/chm_top.json" "$rtl" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
EOF
)
((${#sources[@]} > 0)) || fail "no RTL files in designs/chm_top.json"
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for file in "${models[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# Clock gate model, written here because the kit's cell model is a
# user-defined primitive that Verilator does not read.
cat >"$out/clock_gate_model.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# ---------------------------------------------------------------- build ---
if ! timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
     --timescale 1ns/1ps -j "$threads" --top-module chm_tb +define+CHM_BENCH_WRAP \
     -Mdir "$out/obj_dir" -o sim \
     "$out/clock_gate_model.v" "${models[@]}" "${sources[@]}" \
     "$root/tb/chm_model.sv" "$root/tb/chm_tb.sv" \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" >"$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20 >&2 || true
  fail "the bench did not build, see $out/build.log"
fi

# ------------------------------------------------------------------ run ---
period=$(python3 -c "import json; print(json.load(open('$root/designs/chm_top.json'))['clocks'][0]['period_ns'])")
if ! timeout 300 "$out/obj_dir/sim" +test=lock +period_ns="$period" >"$out/lock.log" 2>&1; then
  tail -20 "$out/lock.log" >&2
  fail "the run crashed or timed out, see $out/lock.log"
fi
# Verilator's own closing report starts with '- ' and is not the bench's.
last=$(grep -v -e '^\s*$' -e '^- ' "$out/lock.log" | tail -1)
if [[ $last != "BENCH PASS" ]] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$out/lock.log"; then
  grep -E "MISMATCH|ERROR|FAIL" "$out/lock.log" | head -20 >&2 || true
  fail "+test=lock with band 0's count moved 2^15 blocks, see $out/lock.log"
fi
echo "bench_wrap: PASS: +test=lock with band 0's count moved 2^15 blocks forward while a channel tracks"
