#!/usr/bin/env bash
# b0_measure must fail when B0 may add no cells at all
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/measure/tests
mkdir -p "$work"
level=${B0_LEVEL:-dru_slice}

if B0_LEVEL=$level B0_CELL_LIMIT=0 B0_OUT=$work/b0_zero_limit \
  openroad -no_init -exit "$root/scripts/b0_measure.tcl" > "$work/check_b0_zero_limit.log" 2>&1; then
  echo "b0_measure passed a limit of 0% added cells"
  exit 1
fi
grep -q "cells added .* < 0% *MISSED" "$work/check_b0_zero_limit.log"
grep -q "b0_measure: FAIL, .*cells added" "$work/check_b0_zero_limit.log"
echo "check_b0_zero_limit: the check failed as it should"
