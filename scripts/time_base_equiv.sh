#!/usr/bin/env bash
# ============================================================================
# time_base_equiv.sh    Proves the time base equal to its earlier RTL
# ============================================================================
#
# usage: scripts/time_base_equiv.sh [NEW_RTL]
# The due compares were rebuilt as prefix trees after run R27. Yosys's
# equivalence engine proves every register and output of the rebuilt time
# base equal to those of the subtractor version of commit 8e8fecd.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
new=${1:-$root/rtl/chm_time_base.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git -C "$root" show 8e8fecd:rtl/chm_time_base.sv |
  sed 's/^module chm_time_base (/module chm_time_base_old (/' >"$work/old.sv"

cat >"$work/equiv.ys" <<YS
read_slang $work/old.sv $root/rtl/chm_sync.sv $new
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
