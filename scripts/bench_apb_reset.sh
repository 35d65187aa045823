#!/usr/bin/env bash
# ============================================================================
# bench_apb_reset.sh    APB resets asserted just before a core_clk edge
# ============================================================================
#
# usage: scripts/bench_apb_reset.sh [RTL_DIR]
# With CHM_BENCH_APB_RESET, +test=resets asserts apb_rst_n a fraction of a
# nanosecond before a core_clk edge and holds req_seen, hold_addr and
# hold_write across that edge: once after a commit ends an odd number of
# accesses, once as the request of a staging write arrives. The commit must
# not be repeated, and the staging word must read as before or as written.

exec "$(dirname "$0")/bench_define.sh" bench_apb_reset CHM_BENCH_APB_RESET resets \
  "apb_rst_n just before a core_clk edge, req_seen held across it" "$@"
