# Box around the wires of the routed nets, for flow/close_markers.tcl
# Prints "x0 y0 x1 y1" in microns, one micron wider than the wires of the nets in the listed files.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
names = []
for path in os.environ["NET_FILES"].split():
    with open(path) as lines:
        names += lines.read().split()
if not names:
    sys.exit("ERROR: no net to box")
boxes = []
for name in names:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"ERROR: net {name} is missing or has no wires")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                boxes.append((x, y, x, y))
            else:
                boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
x0 = min(b[0] for b in boxes) / dbu - 1
y0 = min(b[1] for b in boxes) / dbu - 1
x1 = max(b[2] for b in boxes) / dbu + 1
y1 = max(b[3] for b in boxes) / dbu + 1
with open(os.environ["BOX_OUT"], "w") as out:
    out.write(f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
print(f"box of {len(names)} nets: {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um")
