# ECO routing in a scratch database
# The patched design is read from its DEF, and every net that kept its wires is held as special
# wiring, so the router sees those wires as fixed shapes and routes only the listed nets. The
# incremental route on the full database took up every net and reported over a million violations
# in its first pass.
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_report import violations  # noqa: E402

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

# Nets whose wires cross the footprint of a new or moved cell
# Held wiring cannot move, so a held wire on M1, V1 or M2 over a new cell's pins would leave them
# without access or short them. Such nets lose their wires and are routed with the listed ones.
# TOUCHED_INSTS names the cells; without it, nothing is added to the list.
ACCESS_LAYERS = {"M1", "V1", "M2"}
footprints = []
if os.environ.get("TOUCHED_INSTS"):
    margin = block.getDbUnitsPerMicron() // 10
    with open(os.environ["TOUCHED_INSTS"]) as names:
        for name in names.read().split():
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"ERROR: touched instance {name} is not in the DEF")
            box = inst.getBBox()
            footprints.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    if not footprints:
        sys.exit("ERROR: TOUCHED_INSTS names no instance")


def crosses_footprint(layer, x0, y0, x1, y1):
    if layer.getName() not in ACCESS_LAYERS:
        return False
    return any(x0 < fx1 and x1 > fx0 and y0 < fy1 and y1 > fy0 for fx0, fy0, fx1, fy1 in footprints)


# Keepouts at the places where an earlier trial's route met held wiring
# The router does not check corner spacing or line-end rules against special wiring, and routing
# both nets of each such marker again moved the markers elsewhere (trials E9, E10, E12). KEEPOUTS
# names a file of the markers' places, "layer x0 y0 x1 y1" in um. Each held shape on that layer
# within KEEPOUT_REACH_NM of a place gets a routing obstruction over it, widened by
# KEEPOUT_MARGIN_NM and cut to the place's neighbourhood, so that the router, which keeps its
# minimum spacing from obstructions, keeps the corner and line-end distances from the held shape.
# A keepout over a whole place (trial E16) covered the rerouted nets' own pin vias there.
# A "place" line, for a place marked again whose nets were both routed, puts the obstruction over the
# place itself, widened by the margin.
spots = []
place_keepouts = []
if os.environ.get("KEEPOUTS"):
    dbu = block.getDbUnitsPerMicron()
    reach = int(os.environ["KEEPOUT_REACH_NM"]) * dbu // 1000
    margin = int(os.environ["KEEPOUT_MARGIN_NM"]) * dbu // 1000
    with open(os.environ["KEEPOUTS"]) as lines:
        for line in lines:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            place = fields[0] == "place"
            if place:
                fields = fields[1:]
            if len(fields) != 5:
                sys.exit(f"ERROR: unparsed keepout line: {line.strip()}")
            layer = block.getDataBase().getTech().findLayer(fields[0])
            if layer is None:
                sys.exit(f"ERROR: keepout layer {fields[0]} is not in the technology")
            x0, y0, x1, y1 = [int(round(float(value) * dbu)) for value in fields[1:]]
            if place:
                place_keepouts.append((layer, x0 - margin, y0 - margin, x1 + margin, y1 + margin))
            else:
                spots.append((fields[0], x0 - reach, y0 - reach, x1 + reach, y1 + reach))
keepouts = []
spot_hits = [0] * len(spots)


def keep_out(layer, x0, y0, x1, y1):
    for index, (name, sx0, sy0, sx1, sy1) in enumerate(spots):
        if layer.getName() != name or x1 < sx0 or x0 > sx1 or y1 < sy0 or y0 > sy1:
            continue
        box = (max(x0 - margin, sx0 - reach), max(y0 - margin, sy0 - reach), min(x1 + margin, sx1 + reach), min(y1 + margin, sy1 + reach))
        keepouts.append((layer, *box))
        spot_hits[index] += 1


# Held nets become special wiring
held = 0
held_shapes = 0
released = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in to_route:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = []
    crossing = False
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
                shapes.append((via, x, y))
                if footprints:
                    for box in via.getBoxes():
                        if crosses_footprint(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y):
                            crossing = True
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                if footprints and crosses_footprint(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    crossing = True
    if crossing:
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if len(shape) == 3:
            odb.dbSBox_create(swire, shape[0], shape[1], shape[2], "NONE")
            if spots:
                via, x, y = shape
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                        keep_out(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
        else:
            odb.dbSBox_create(swire, *shape, "NONE")
            if spots:
                keep_out(*shape)
        held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
to_route.update(released)
print(f"released {len(released)} nets whose wires cross a new or moved cell")
if spots and 0 in spot_hits:
    print(f"WARNING: {spot_hits.count(0)} of {len(spots)} keepout places have no held shape near them")
for layer, x0, y0, x1, y1 in keepouts + place_keepouts:
    odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
print(f"{len(keepouts)} keepouts over held shapes at {len(spots)} earlier markers, {len(place_keepouts)} over places")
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

if os.environ.get("RELEASED_OUT"):
    with open(os.environ["RELEASED_OUT"], "w") as out:
        out.write("".join(name + "\n" for name in sorted(released)))

# The route must end clean in the router's own count
left = violations(f"{stage_dir}/scratch_drc.rpt")
if left:
    sys.exit(f"ERROR: the scratch route ended with {left} violations ({stage_dir}/scratch_drc.rpt)")

unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"ERROR: {len(unrouted)} nets left without wires, {unrouted[:5]}")
design.writeDb(os.environ["SCRATCH_OUT"])
