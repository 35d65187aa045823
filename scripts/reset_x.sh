#!/usr/bin/env bash
# ============================================================================
# reset_x.sh    Four-state reset simulation of a netlist in Icarus
# ============================================================================
#
# usage: scripts/reset_x.sh chm_band BAND_DATABASE [--defect]
#        scripts/reset_x.sh chm_top TOP_DATABASE BAND_DATABASE [--defect]
# --defect cuts core_rst_n from its loads in the simulated netlist only, to
# show that the check fails.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: reset_x.sh LEVEL DATABASE [BAND_DATABASE] [--defect]"
level=${1:?$usage}
database=${2:?$usage}
shift 2
band_database=""
if [[ $level == chm_top ]]; then
  band_database=${1:?$usage}
  shift
fi
defect=0
if [[ ${1:-} == --defect ]]; then
  defect=1
fi
threads=${NUM_CORES:-2}
out=$root/build/reset_x/$level
[[ $defect -eq 0 ]] || out+=-defect

fail() {
  echo "reset_x: FAIL $level: $*" >&2
  exit 1
}

case $level in
  chm_band) defines="" ;;
  chm_top)  defines="-DTOP_LEVEL" ;;
  *)        fail "unknown level $level" ;;
esac
for file in $database $band_database; do
  [[ -f $file ]] || fail "no database $file"
done
rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------ simulator ---
if ! command -v iverilog >/dev/null; then
  { apt-get update && apt-get install -y iverilog; } >"$out/apt.log" 2>&1 \
    || fail "iverilog is missing and could not be installed, see $out/apt.log"
fi

# ------------------------------------------------------------- netlists ---
write_netlist() {
  local source=$1 netlist=$2 cut=$3
  openroad -no_init -exit -threads "$threads" >"$netlist.log" 2>&1 <<EOF || fail "netlist of $source not written, see $netlist.log"
read_db $source
if {$cut} {
  set block [ord::get_db_block]
  set port [[\$block findBTerm core_rst_n] getNet]
  set tie [odb::dbInst_create \$block [[ord::get_db] findMaster sg13g2_tiehi] reset_x_defect_tie]
  set net [odb::dbNet_create \$block reset_x_defect_net]
  [\$tie findITerm L_HI] connect \$net
  foreach iterm [\$port getITerms] {
    \$iterm disconnect
    \$iterm connect \$net
  }
  puts "reset_x: DEFECT core_rst_n cut from its loads"
}
write_verilog $netlist
EOF
  [[ -s $netlist ]] || fail "netlist of $source not written, see $netlist.log"
  grep "DEFECT" "$netlist.log" || true
}
write_netlist "$database" "$out/netlist.v" "$defect"
netlists=("$out/netlist.v")
if [[ -n $band_database ]]; then
  write_netlist "$band_database" "$out/band.v" 0
  netlists+=("$out/band.v")
fi

# --------------------------------------------------------------- models ---
# Each flop's Q gets 10 ps, because with zero delay Icarus lets a flop behind
# the clock tree or a clock gate take its neighbour's new value.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.01 (\2, /' "$cells/sg13g2_stdcell.v" >"$out/cells.v"
delayed=$(grep -c "buf #0.01 (Q" "$out/cells.v" || true)
[[ $delayed -gt 0 ]] || fail "no flop output found in the kit's cell models"

# ---------------------------------------------------------------- build ---
if ! iverilog -g2012 -DFUNCTIONAL $defines -s reset_x_tb -o "$out/reset_x.vvp" \
     "$root/tb/reset_x_tb.sv" "${netlists[@]}" "$out/cells.v" "$cells/sg13g2_udp.v" \
     "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
     "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" >"$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" | head -20 >&2
  fail "Icarus build failed, see $out/build.log"
fi

# ------------------------------------------------------------------ run ---
start=$(date +%s)
status=0
timeout 1800 vvp -n "$out/reset_x.vvp" >"$out/reset_x.log" 2>&1 || status=$?
sed -n '/^output  /,/^reset_x:/p' "$out/reset_x.log"
echo "reset_x: $level simulated in $(( $(date +%s) - start )) s"

# -------------------------------------------------------------- verdict ---
[[ $status -ne 124 ]] || fail "simulation timed out"
verdict=$(grep -E "^reset_x: [0-9]+ of [0-9]+ control outputs" "$out/reset_x.log" | sed "s/^reset_x: //" || true)
[[ -n $verdict ]] || fail "no verdict in $out/reset_x.log"
if [[ $status -ne 0 ]] || grep -q "FATAL" "$out/reset_x.log"; then
  fail "$verdict"
fi
echo "reset_x: PASS $level: $verdict"
