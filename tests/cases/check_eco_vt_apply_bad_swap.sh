#!/usr/bin/env bash
# eco_vt_apply.py must refuse a swap that is not between flavours of one cell
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
base=${ROUTED_ODB:-$root/build/flow/results/asap7/dru_slice/base/6_0_routed.odb}
work=$root/build/flow/tests
mkdir -p "$work"

# a buffer of the slice's routed database, its master read back, swapped to another size
cat > "$work/eco_vt_pick.py" <<'PY'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
for inst in db.getChip().getBlock().getInsts():
    master = inst.getMaster().getName()
    if master.startswith("BUFx2_ASAP7_75t_"):
        print(inst.getName(), master, master.replace("BUFx2_", "BUFx4_"))
        break
PY
openroad -python -no_splash -exit "$work/eco_vt_pick.py" "$base" 2>/dev/null | grep BUFx > "$work/eco_vt_bad_swaps.txt"
if openroad -python -no_splash -exit "$root/flow/eco_vt_apply.py" "$base" "$work/eco_vt_bad_swaps.txt" \
    "$work/eco_vt_bad.odb" > "$work/eco_vt_apply_bad.log" 2>&1; then
  echo "eco_vt_apply took a swap to another cell"
  exit 1
fi
grep -q "is no flavour of" "$work/eco_vt_apply_bad.log"
echo "check_eco_vt_apply_bad_swap: the apply step failed as it should"
