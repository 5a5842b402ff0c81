#!/usr/bin/env bash
# flat_timing must fail when a partition's SPEF leaves nets without parasitics
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/measure/tests
mkdir -p "$work"
results=$root/build/flow/results/asap7
spef=${FLAT_FRONTEND_SPEF:-$results/dru_frontend/base/6_final.spef}

# every net of the front end's SPEF after the first thousand dropped
awk '/^\*D_NET/ { nets++ } nets > 1000 && /^\*D_NET/ { skip = 1 } /^\*END/ && skip { skip = 0; next } !skip' \
  "$spef" > "$work/frontend_cut.spef"

if FLAT_FRONTEND_SPEF=$work/frontend_cut.spef FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$work/flat_unannotated \
  sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$work/check_flat_timing_unannotated.log" 2>&1; then
  echo "flat_timing passed a front end with nets missing from its SPEF"
  exit 1
fi
grep -q "flat_timing: FAIL annotation: [1-9][0-9]* unannotated" "$work/check_flat_timing_unannotated.log"
echo "check_flat_timing_unannotated: the check failed as it should"
