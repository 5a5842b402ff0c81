#!/usr/bin/env bash
# check_chains must fail on a placed slice in which one flop's SI skips the flop before it
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/asap7/dru_slice/base
placed=${PLACED_ODB:-$results/3_place.odb}
work=$root/build/flow/tests
mkdir -p "$work"

cat > "$work/spoil_chain.tcl" <<'TCL'
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set file [open $::env(CHECK_CHAINS)]
set names {}
foreach line [split [read $file] "\n"] {
  if { [regexp {^0 (\d+) (\S+)$} $line -> position name] && $position < 12 } {
    lappend names $name
  }
}
close $file
set skipped [$block findInst [lindex $names 9]]
set target [[$block findInst [lindex $names 11]] findITerm SI]
$target disconnect
$target connect [[$skipped findITerm QN] getNet]
write_db $::env(SPOILED_ODB)
TCL

export CHECK_CHAINS=$results/scan_chains.txt
export SCAN_CHAINS='0 scan_in[0] scan_out[0] 1 scan_in[1] scan_out[1]'
PLACED_ODB=$placed SPOILED_ODB=$work/broken_chain.odb openroad -no_init -exit "$work/spoil_chain.tcl" > "$work/spoil_chain.log" 2>&1
if CHECK_ODB=$work/broken_chain.odb openroad -no_init -exit "$root/scripts/check_chains.tcl" > "$work/check_chains_broken.log" 2>&1; then
  echo "check_chains passed a slice with a broken chain"
  exit 1
fi
grep -q "check_chains: MISS chain 0" "$work/check_chains_broken.log"
echo "check_chains_broken: the check failed as it should"
