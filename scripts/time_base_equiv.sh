#!/usr/bin/env bash
# ============================================================================
# time_base_equiv.sh    Proves the time base equal to its earlier RTL
# ============================================================================
#
# usage: scripts/time_base_equiv.sh [NEW_RTL]
# The due compares were rebuilt as prefix trees after run R27. Yosys's
# equivalence engine proves every register and output of the rebuilt time
# base equal to those of the reference, which is the subtractor version of
# commit 8e8fecd with its sample-live flag replaced by the chm_live_sync of
# the current RTL. The flag has been rebuilt on purpose since then, so the
# reference takes the new flag and the proof covers the rest.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
new=${1:-$root/rtl/chm_time_base.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git -C "$root" show 8e8fecd:rtl/chm_time_base.sv |
  sed 's/^module chm_time_base (/module chm_time_base_old (/' |
  perl -0pe 's/chm_sync u_smp_live \(\s*\.clk\s*\(clk\),\s*\.rst_n\s*\(smp_rst_n\),\s*\.d\s*\(1.b1\),\s*\.q\s*\(smp_live\)\s*\);/chm_live_sync u_smp_live (.clk(clk), .rst_n(rst_n), .far_rst_n(smp_rst_n), .q(smp_live));/' \
  >"$work/old.sv"
if ! grep -q "chm_live_sync u_smp_live" "$work/old.sv"; then
  echo "time base equivalence: FAIL, the reference's sample-live flag was not replaced"
  exit 1
fi

cat >"$work/equiv.ys" <<YS
read_slang $work/old.sv $root/rtl/chm_live_sync.sv $new
proc
setattr -mod -unset top *
flatten
opt_clean
async2sync
equiv_make chm_time_base_old chm_time_base equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS

if ! yosys -q -l "$work/equiv.log" "$work/equiv.ys" >/dev/null 2>&1; then
  grep -E "ERROR|unproven" "$work/equiv.log" | head -5
  echo "time base equivalence: FAIL"
  exit 1
fi
grep "Equivalence successfully proven" "$work/equiv.log"
echo "time base equivalence: PASS"
