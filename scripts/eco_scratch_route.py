# ECO routing in a scratch database
# The patched design is read from its DEF, and every net that kept its wires is held as special
# wiring, so the router sees those wires as fixed shapes and routes only the listed nets. The
# incremental route on the full database took up every net and reported over a million violations
# in its first pass.
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split():
    tech.readLef(lef)

# Placement blockages go, since the DEF reader rejects a soft and partial one that OpenDB writes
stage_dir = os.path.dirname(os.environ["SCRATCH_OUT"])
with open(os.environ["PATCHED_DEF"]) as source:
    lines = source.readlines()
start = next((index for index, line in enumerate(lines) if line.startswith("BLOCKAGES ")), None)
if start is not None:
    end = lines.index("END BLOCKAGES\n", start)
    if not all(line.lstrip().startswith("- PLACEMENT") for line in lines[start + 1:end]):
        sys.exit("ERROR: the DEF has blockages other than placement ones")
    del lines[start:end + 1]
scratch_def = os.path.join(stage_dir, "scratch_in.def")
with open(scratch_def, "w") as target:
    target.writelines(lines)
del lines

design = Design(tech)
design.readDef(scratch_def)
block = design.getBlock()

with open(os.environ["ROUTE_NETS"]) as names:
    to_route = set(names.read().split())
missing = [name for name in to_route if block.findNet(name) is None]
if missing:
    sys.exit(f"ERROR: {len(missing)} listed nets are not in the DEF, {missing[:5]}")

# Held nets become special wiring
held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in to_route:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"held {held} nets as special wiring, {held_shapes} shapes; routing {len(to_route)} nets")

# Route the listed nets
threads = os.environ["THREADS"]
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(
    f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
    f" -clock M4-{os.environ['MAX_ROUTING_LAYER']}"
)
design.evalTclString(f"global_route -congestion_report_file {stage_dir}/congestion_scratch.rpt -verbose")
design.evalTclString(f"detailed_route -output_drc {stage_dir}/scratch_drc.rpt -verbose 1")

unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"ERROR: {len(unrouted)} nets left without wires, {unrouted[:5]}")
design.writeDb(os.environ["SCRATCH_OUT"])
