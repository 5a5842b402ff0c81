#!/usr/bin/env bash
# flat_timing must fail when the front end's netlist is not among those it links
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/measure/tests
mkdir -p "$work"
results=$root/build/flow/results/asap7
slice=${FLAT_SLICE_NETLIST:-$results/dru_slice/base/6_final.v}

# The slice's netlist in place of the front end's leaves dru_frontend undefined.
if FLAT_FRONTEND_NETLIST=$slice FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$work/flat_missing_partition \
  sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$work/check_flat_timing_missing_partition.log" 2>&1; then
  echo "flat_timing passed a top without its front end"
  exit 1
fi
grep -q "flat_timing: FAIL link: .*dru_frontend not found" "$work/check_flat_timing_missing_partition.log"
echo "check_flat_timing_missing_partition: the check failed as it should"
