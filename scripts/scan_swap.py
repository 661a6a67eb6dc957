"""Replace each plain flop by its scan twin (same QN) and tie its scan enable to scan_en."""
import fnmatch
import os
import re
import sys

import odb

from openroad import Design, Tech

odb_in, odb_out = sys.argv[1], sys.argv[2]

# Synchroniser stages stay out of scan, so no chain starts or ends on one.
synchronisers = os.environ["SYNCHRONISERS"].split()

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
db = design.getDb()

scan_en = block.findNet("scan_en")
if scan_en is None:
    sys.exit("no scan_en net")

swapped = kept = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", inst.getMaster().getName())
    if not match:
        continue
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in synchronisers):
        kept += 1
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        sys.exit(f"{inst.getName()}: no SDFHx{match.group(1)}")

    # swapMaster refuses masters with more pins, so the twin is made anew and takes the name.
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    location = inst.getLocation()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_en)
    scan.setLocation(*location)
    scan.setPlacementStatus(status)
    swapped += 1

design.evalTclString("global_connect")
print(f"scan flops {swapped}, plain flops kept {kept}")
design.writeDb(odb_out)
