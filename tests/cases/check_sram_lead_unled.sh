#!/usr/bin/env bash
# sram_lead must fail on a slice whose register tree hangs on the clk port again, without
# the lead buffers (flow/cts_post.tcl)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
final=${FINAL_ODB:-$root/build/flow/results/asap7/dru_slice/base/6_final.odb}
work=$root/build/flow/tests
mkdir -p "$work"

cat > "$work/spoil_lead.tcl" <<'TCL'
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set port [[$block findBTerm clk] getNet]
set removed 0
for { set i 0 } { [set buffer [$block findInst sram_lead_buf_$i]] != "NULL" } { incr i } {
  set out [[$buffer findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $port
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  incr removed
}
if { $removed == 0 } {
  puts "no lead buffers in $::env(FINAL_ODB)"
  exit 1
}
write_db $::env(SPOILED_ODB)
TCL

FINAL_ODB=$final SPOILED_ODB=$work/unled.odb openroad -no_init -exit "$work/spoil_lead.tcl" > "$work/spoil_lead.log" 2>&1
if CHECK_ODB=$work/unled.odb CHECK_SDC=$root/constraints/dru_slice.func.sdc \
    make -j1 --no-print-directory -C "$flow_home" DESIGN_CONFIG=$root/flow/dru_slice/config.mk \
    WORK_HOME=$work/sram_lead run RUN_SCRIPT=$root/scripts/sram_lead.tcl > "$work/check_sram_lead_unled.log" 2>&1; then
  echo "sram_lead passed a slice without its lead buffers"
  exit 1
fi
grep -q "SRAM LEAD: FAIL" "$work/check_sram_lead_unled.log"
echo "check_sram_lead_unled: the check failed as it should"
