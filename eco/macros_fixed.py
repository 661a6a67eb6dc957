"""Every macro of the ECO's database stands where the start database has it."""
import os
import sys

import odb

start_path, final_path = sys.argv[1], sys.argv[2]


def macros(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = (value / dbu for value in inst.getLocation())
            found[inst.getName()] = (inst.getMaster().getName(), f"({x:.3f}, {y:.3f})", inst.getOrient(), inst.getPlacementStatus())
    return found


start = macros(start_path)
final = macros(final_path)
if not start:
    sys.exit(f"FAIL  {start_path} holds no macro")

failed = 0
for name in sorted(start.keys() | final.keys()):
    was, now = start.get(name), final.get(name)
    if was == now:
        print(f"pass  {name} {' '.join(now)}")
    else:
        print(f"FAIL  {name} was {' '.join(was or ['missing'])}, is {' '.join(now or ['missing'])}")
        failed += 1

print(f"{len(start)} macros, {failed} failed")
sys.exit(1 if failed else 0)
