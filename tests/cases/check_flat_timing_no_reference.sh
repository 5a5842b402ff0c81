#!/usr/bin/env bash
# flat_timing must fail when the top's written SDC names no reference pin for a clock
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/measure/tests
mkdir -p "$work"

# the top's written SDC with every reference pin of ring_clk taken out
grep -v 'get_clocks {ring_clk}\].*-reference_pin' "$root/build/flow/results/asap7/dru_top/base/6_final.sdc" \
  > "$work/no_reference.sdc"
grep -q 'get_clocks {clk}\].*-reference_pin' "$work/no_reference.sdc"

if FLAT_TOP_SDC=$work/no_reference.sdc FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$work/flat_no_reference \
  sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$work/check_flat_timing_no_reference.log" 2>&1; then
  echo "flat_timing ran with no reference pin for ring_clk"
  exit 1
fi
grep -q "flat_timing: FAIL .*gives no reference pin for clock ring_clk" "$work/check_flat_timing_no_reference.log"
echo "check_flat_timing_no_reference: the check failed as it should"
