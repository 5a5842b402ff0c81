#!/usr/bin/env bash
# b0_slew must fail on the slice's A0 database, whose data pins were repaired to A0's
# 160 ps only (747 of them read over 120 ps on slice run 7)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=${A0_RESULTS:-$root/build/flow/results/asap7/dru_slice/base}
work=$root/build/flow/tests
mkdir -p "$work"
if CHECK_ODB=$results/6_final.odb CHECK_SPEF=$results/6_final.spef CHECK_SDC=$root/eco/dru_slice.func.sdc \
    make -j1 --no-print-directory -C "$flow_home" DESIGN_CONFIG=$root/flow/dru_slice/config.mk \
    WORK_HOME=$work/b0_slew CORNERS="slow typ fast" run RUN_SCRIPT=$root/scripts/b0_slew.tcl \
    > "$work/check_b0_slew_a0.log" 2>&1; then
  echo "b0_slew passed the slice's A0 database"
  exit 1
fi
grep -q "B0 SLEW: FAIL ([0-9]* pins over their limit)" "$work/check_b0_slew_a0.log"
echo "check_b0_slew_a0: the check failed as it should"
