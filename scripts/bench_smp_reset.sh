#!/usr/bin/env bash
# ============================================================================
# bench_smp_reset.sh    Sample resets asserted just before a core_clk edge
# ============================================================================
#
# usage: scripts/bench_smp_reset.sh [RTL_DIR]
# With CHM_BENCH_SMP_RESET, +test=resets asserts smp_rst_n four times a
# fraction of a nanosecond before a core_clk edge, holds STATUS, every ring
# restart flag and the engine's start flags across that edge, and checks
# SMP_GAP, the restart of every ring and the next update of a channel whose
# start flag was set.

exec "$(dirname "$0")/bench_define.sh" bench_smp_reset CHM_BENCH_SMP_RESET resets \
  "smp_rst_n just before a core_clk edge" "$@"
