#!/usr/bin/env bash
# ============================================================================
# bench_wrap.sh    Tracking across a 2^15-block move of band 0's count
# ============================================================================
#
# usage: scripts/bench_wrap.sh [RTL_DIR]
# With CHM_BENCH_WRAP, +test=lock commits a channel of band 0, moves band
# 0's block count 2^15 blocks forward while the channel tracks, and compares
# every record with the model. No port can move the count that far in a
# short run.

exec "$(dirname "$0")/bench_define.sh" bench_wrap CHM_BENCH_WRAP lock \
  "band 0's count moved 2^15 blocks forward while a channel tracks" "$@"
