#!/usr/bin/env bash
# ============================================================================
# bench_skew.sh    Core reset runs with one band's pointer a word off
# ============================================================================
#
# usage: scripts/bench_skew.sh [RTL_DIR]
# With CHM_BENCH_FORCE, band 1's synchronized ring pointer is held one word
# behind band 0's across the pointer's wrap at the load after core_rst_n.
# Two more core resets at the wrap hold it one word ahead of band 0's and
# one word behind it through the alignment with band 0's relayed count.

exec "$(dirname "$0")/bench_define.sh" bench_skew CHM_BENCH_FORCE resets \
  "band 1's pointer one word late or early across the wrap" "$@"
