#!/usr/bin/env bash
# flat_timing must fail when the top's clock is far faster than the design
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/measure/tests
mkdir -p "$work"

sed 's/^set clk_period 909$/set clk_period 300/' "$root/constraints/dru_top.func.sdc" > "$work/short_period.sdc"
grep -q '^set clk_period 300$' "$work/short_period.sdc"

if FLAT_SDC_FUNC=$work/short_period.sdc FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$work/flat_short_period \
  sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$work/check_flat_timing_short_period.log" 2>&1; then
  echo "flat_timing passed a 300 ps clock"
  exit 1
fi
grep -q "flat_timing: FAIL, .*setup in func at slow" "$work/check_flat_timing_short_period.log"
# 609 ps less period must show in the worst slack, whatever the design's own margin.
awk '$2 == "func" && $3 == "slow" { found = 1; worst = $6 } END { exit !(found && worst < -300) }' \
  "$work/check_flat_timing_short_period.log"
echo "check_flat_timing_short_period: the check failed as it should"
