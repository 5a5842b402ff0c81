#!/usr/bin/env bash
# b0_measure must fail, before any session, when the level's SPEF is missing
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/measure/tests
mkdir -p "$work"
level=${B0_LEVEL:-dru_slice}

if B0_LEVEL=$level B0_SPEF=$work/no_such.spef B0_PARASITICS=spef B0_OUT=$work/b0_missing_spef \
  openroad -no_init -exit "$root/scripts/b0_measure.tcl" > "$work/check_b0_missing_spef.log" 2>&1; then
  echo "b0_measure passed a level without its SPEF"
  exit 1
fi
grep -q "b0_measure: missing $work/no_such.spef" "$work/check_b0_missing_spef.log"
if [ -e "$work/b0_missing_spef/before_func_slow.log" ]; then
  echo "b0_measure started a session without its SPEF"
  exit 1
fi
echo "check_b0_missing_spef: the check failed as it should"
