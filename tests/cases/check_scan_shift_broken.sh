#!/usr/bin/env bash
# scan_shift must fail on a slice whose chain 0 skips one flop
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/asap7/dru_slice/base
work=$root/build/scan_shift/broken
mkdir -p "$work"

# SCAN_NETLIST and SCAN_CHAINS_FILE select another netlist. Without them we take the routed
# slice, or its placed database if the slice has been placed again after routing, because
# the chains are stitched at global placement.
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$SCAN_NETLIST
  chains=${SCAN_CHAINS_FILE:-$(dirname "$netlist")/scan_chains.txt}
else
  chains=${SCAN_CHAINS_FILE:-$results/scan_chains.txt}
  netlist=$results/6_final.v
  if [ ! -f "$netlist" ] || [ "$chains" -nt "$netlist" ]; then
    cat > "$work/write_netlist.tcl" <<'TCL'
read_db $::env(PLACED_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
TCL
    netlist=$work/placed.v
    PLACED_ODB=$results/3_place.odb NETLIST=$netlist \
      openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
  fi
fi

# Flop k of chain 0 takes its SI from the QN of flop k - 2, so flop k - 1 drops out.
python3 - "$netlist" "$chains" "$work/broken.v" > "$work/break.log" <<'PY'
import re, sys
netlist, chains, broken = sys.argv[1:]
chain = [line.split()[2] for line in open(chains) if line.split()[:1] == ['0']]
text = open(netlist).read()

def block(flop):
    name = re.sub(r'\\(.)', r'\1', flop)
    found = re.search(r'^\s*SDFH\w+\s+\\?' + re.escape(name) + r'\s+\((.*?)\);', text, re.M | re.S)
    if not found:
        sys.exit(f'no flop {flop} in {netlist}')
    return found

k = len(chain) // 2
source = re.search(r'\.QN\((.*?)\)', block(chain[k - 2]).group(1), re.S).group(1).strip()
target = block(chain[k])
pins = target.group(1)
pins = re.sub(r'\.SI\((.*?)\)', lambda m: f'.SI({source} )', pins, count=1, flags=re.S)
open(broken, 'w').write(text[:target.start(1)] + pins + text[target.end(1):])
print(f'chain 0 of {len(chain)}: SI of position {k} ({chain[k]}) now on the QN of position {k - 2}')
PY
cat "$work/break.log"
length=$(grep -c '^0 ' "$chains")

status=0
python3 "$root/scripts/scan_shift.py" --level dru_slice --netlist "$work/broken.v" --chains "$chains" \
  --out "$work/sim" > "$work/scan_shift.log" 2>&1 || status=$?
cat "$work/scan_shift.log"
if [ "$status" -ne 1 ]; then
  echo "scan_shift exited with $status on a broken chain, not 1"
  exit 1
fi
grep -Eq "^ +0  clk +$((length - 1)) +$length .* FAIL$" "$work/scan_shift.log"
grep -Eq "^ +1  ring_clk .* PASS$" "$work/scan_shift.log"
grep -q "^SCAN SHIFT dru_slice: FAIL (1 of 2 chains)$" "$work/scan_shift.log"
echo "check_scan_shift_broken: the check failed as it should"
