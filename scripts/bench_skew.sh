#!/usr/bin/env bash
# ============================================================================
# bench_skew.sh    Core reset run with one band's pointer resolving late
# ============================================================================
#
# usage: scripts/bench_skew.sh [RTL_DIR]
# With CHM_BENCH_FORCE, band 1's synchronized ring pointer is held one word
# behind band 0's across the pointer's wrap at the load after core_rst_n.

exec "$(dirname "$0")/bench_define.sh" bench_skew CHM_BENCH_FORCE resets \
  "band 1's pointer held one word late across the wrap" "$@"
