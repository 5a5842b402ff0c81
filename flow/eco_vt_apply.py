"""Apply the flavour swaps of flow/eco_vt.tcl to the routed database, in a session of its own.

Usage: openroad -python -exit eco_vt_apply.py BASE.odb SWAPS.txt OUT.odb

In the timing session of eco_vt.tcl the global router's callbacks are registered, and a
master swap there dropped the wires of every net on the swapped cell: the slice's first
installed ECO had 153 nets without a wire, which sign-off's lvs read as opens
(runs/route_partitions_7.rst). A database read here has no such callbacks, and
dbInst.swapMaster keeps the wires. The script fails if a swap is not between flavours of
one cell, if an instance is missing, or if any net's wire differs after the swaps.
"""
import re
import sys

import odb


def wires(block):
    """Each net's wire length, None if it has no wire."""
    found = {}
    for net in block.getNets():
        wire = net.getWire()
        found[net.getName()] = None if wire is None else wire.length()
    return found


def stem(master):
    match = re.match(r"^(.*_ASAP7_75t_)(SL|L|R)$", master)
    return match.group(1) if match else None


def main():
    base, swaps, out = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, base)
    block = db.getChip().getBlock()
    before = wires(block)
    count = 0
    with open(swaps) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            name, old, new = line.split()
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"eco_vt_apply: no instance {name}")
            if inst.getMaster().getName() != old:
                sys.exit(f"eco_vt_apply: {name} is {inst.getMaster().getName()}, not {old}")
            if stem(old) is None or stem(old) != stem(new):
                sys.exit(f"eco_vt_apply: {name}: {new} is no flavour of {old}")
            master = db.findMaster(new)
            if master is None or not inst.swapMaster(master):
                sys.exit(f"eco_vt_apply: {name} could not become {new}")
            count += 1
    after = wires(block)
    changed = [net for net in before if before[net] != after.get(net)]
    if changed:
        sys.exit(f"eco_vt_apply: {len(changed)} nets' wires changed, first {changed[:5]}")
    odb.write_db(db, out)
    print(f"eco_vt_apply: {count} swaps applied, every wire unchanged, written to {out}")


main()
