# Clock wire shapes on M1, V1 and M2, for the closing ECO's legalisation
# Writes "x0 y0 x1 y1" in database units, one line a shape, widened by the scratch route's
# footprint margin (0.1 um). A new cell clear of every box releases no clock net there.
import os
import sys

import odb

ACCESS_LAYERS = {"M1", "V1", "M2"}

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
margin = block.getDbUnitsPerMicron() // 10


def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


nets = 0
boxes = []
for net in block.getNets():
    if net.isSpecial() or not is_clock(net) or net.getWire() is None:
        continue
    nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    if box.getTechLayer().getName() in ACCESS_LAYERS:
                        boxes.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            elif shape.getTechLayer().getName() in ACCESS_LAYERS:
                boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
if not boxes:
    sys.exit("ERROR: no clock wire on M1, V1 or M2")
with open(os.environ["BOXES_OUT"], "w") as out:
    for x0, y0, x1, y1 in sorted(set(boxes)):
        out.write(f"{x0 - margin} {y0 - margin} {x1 + margin} {y1 + margin}\n")
print(f"clock wire boxes: {nets} clock nets, {len(set(boxes))} shapes on M1, V1 and M2")
