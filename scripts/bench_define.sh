#!/usr/bin/env bash
# ============================================================================
# bench_define.sh    Top-level bench run under one compile define
# ============================================================================
#
# usage: scripts/bench_define.sh NAME DEFINE TEST WHAT [RTL_DIR]
# Builds the top-level testbench with DEFINE set, runs +test=TEST into
# build/NAME and prints WHAT with the verdict. The runs that force a state
# inside the design stand beside the sign-off bench, which must not reach
# inside it. RTL_DIR (default rtl/) lets a run be repeated on another RTL
# tree.

set -euo pipefail

(($# >= 4)) || { echo "usage: $0 NAME DEFINE TEST WHAT [RTL_DIR]" >&2; exit 2; }
name=$1
define=$2
test=$3
what=$4

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${5:-$root/rtl}" && pwd)
out=$root/build/$name
threads=${NUM_CORES:-4}

fail() {
  echo "$name: FAIL: $*" >&2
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
     --timescale 1ns/1ps -j "$threads" --top-module chm_tb +define+"$define" \
     -Mdir "$out/obj_dir" -o sim \
     "$out/clock_gate_model.v" "${models[@]}" "${sources[@]}" \
     "$root/tb/chm_model.sv" "$root/tb/chm_tb.sv" \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" >"$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20 >&2 || true
  fail "the bench did not build, see $out/build.log"
fi

# ------------------------------------------------------------------ run ---
period=$(python3 -c "import json; print(json.load(open('$root/designs/chm_top.json'))['clocks'][0]['period_ns'])")
if ! timeout 300 "$out/obj_dir/sim" +test="$test" +period_ns="$period" >"$out/$test.log" 2>&1; then
  tail -20 "$out/$test.log" >&2
  fail "the run crashed or timed out, see $out/$test.log"
fi
# Verilator's own closing report starts with '- ' and is not the bench's.
last=$(grep -v -e '^\s*$' -e '^- ' "$out/$test.log" | tail -1)
if [[ $last != "BENCH PASS" ]] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$out/$test.log"; then
  grep -E "MISMATCH|ERROR|FAIL" "$out/$test.log" | head -20 >&2 || true
  fail "+test=$test with $what, see $out/$test.log"
fi
echo "$name: PASS: +test=$test with $what"
