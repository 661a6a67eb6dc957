"""Spare-cell groups for metal-only fixes, placed on a grid over the L after the clock tree.

Each group holds the gates that a metal fix most often needs, taken from the cells the netlist
uses most, and one plain flop. Every input is tied low by a tie cell that serves at most two
spares, every output is left open, and spares and tie nets are dont_touch, so the repairs of the
global route leave them alone. Group positions start from a grid and move off the macros, their
halos and pin-edge strips and the error-return channel; groups are then added where a standard
cell still lies farther than the reach from every group.
"""
import math
import os
import sys

import odb
from openroad import Design, Tech

odb_in, odb_out = sys.argv[1], sys.argv[2]
env = os.environ
prefix = env["SPARE_PREFIX"]
pitch = float(env["SPARE_PITCH_UM"])
reach = float(env["SPARE_REACH_UM"])
halo = float(env["MACRO_HALO_UM"])
strip = float(env["PIN_STRIP_UM"])
channel_length = float(env["ERR_CHANNEL_LENGTH_UM"])
channel_depth = float(env["ERR_CHANNEL_DEPTH_UM"])
width = float(env["BOX_WIDTH_UM"])

# Cells of a group, with the pins that are tied
# Chosen from the synthesised netlist's most used cells: XNOR2x2, INVx1, AO21x1, BUFx2, XOR2x2,
# OA22x2, NAND2x1, OA21x2, NOR2x1, and its one plain flop. The kit has no 2:1 mux cell; the
# netlist builds its muxes from AO22 and OA22, so AO22x1 with the group's inverter on the
# select is the group's mux.
GROUP = [
    ("nand2_0", "NAND2x1_ASAP7_75t_L", ["A", "B"]),
    ("nand2_1", "NAND2x1_ASAP7_75t_L", ["A", "B"]),
    ("nor2_0", "NOR2x1_ASAP7_75t_L", ["A", "B"]),
    ("nor2_1", "NOR2x1_ASAP7_75t_L", ["A", "B"]),
    ("inv_0", "INVx1_ASAP7_75t_L", ["A"]),
    ("inv_1", "INVx1_ASAP7_75t_L", ["A"]),
    ("buf_0", "BUFx2_ASAP7_75t_L", ["A"]),
    ("ao21_0", "AO21x1_ASAP7_75t_L", ["A1", "A2", "B"]),
    ("oa21_0", "OA21x2_ASAP7_75t_L", ["A1", "A2", "B"]),
    ("xor2_0", "XOR2x2_ASAP7_75t_L", ["A", "B"]),
    ("xnor2_0", "XNOR2x2_ASAP7_75t_L", ["A", "B"]),
    ("mux_ao22_0", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    ("flop_0", "DFFHQNx1_ASAP7_75t_L", ["CLK", "D"]),
]
TIE = "TIELOx1_ASAP7_75t_L"
SPARES_PER_TIE = 2

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


if any(inst.getName().startswith(prefix) for inst in block.getInsts()):
    sys.exit(f"the database already holds {prefix} cells")

# Where a group may stand
# Inside a row (the rows make the L and stop at each macro's halo), outside every macro grown by
# its halo and pin-edge strip, and outside the error-return channel at the east end of the south
# edge, where revision B brings the err_ wires in. The group's own extent is kept clear too.
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
core = block.getCoreArea()
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        # 1 um more for the legaliser, which moved group edges up to 0.5 um inwards
        grow = halo + strip + 1.0
        keepouts.append((um(box.xMin()) - grow, um(box.yMin()) - grow, um(box.xMax()) + grow, um(box.yMax()) + grow))
channel = (width - channel_length, um(core.yMin()), um(core.xMax()), um(core.yMin()) + channel_depth)
keepouts.append(channel)
GROUP_HALF_WIDTH = 2.5
GROUP_HALF_HEIGHT = 1.0


def in_rows(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rows)


def legal(x, y):
    corners = [(x + dx, y + dy) for dx in (-GROUP_HALF_WIDTH, GROUP_HALF_WIDTH) for dy in (-GROUP_HALF_HEIGHT, GROUP_HALF_HEIGHT)]
    if not all(in_rows(cx, cy) for cx, cy in corners):
        return False
    for x0, y0, x1, y1 in keepouts:
        if x0 - GROUP_HALF_WIDTH <= x <= x1 + GROUP_HALF_WIDTH and y0 - GROUP_HALF_HEIGHT <= y <= y1 + GROUP_HALF_HEIGHT:
            return False
    return True


def nearest_legal(x, y, limit):
    """The legal point nearest to (x, y) on a 0.5 um lattice, within limit um, or None."""
    if legal(x, y):
        return x, y
    step = 0.5
    for ring in range(1, int(limit / step) + 1):
        found = []
        for i in range(-ring, ring + 1):
            for dx, dy in ((i, -ring), (i, ring), (-ring, i), (ring, i)):
                px, py = x + dx * step, y + dy * step
                if legal(px, py):
                    found.append((math.hypot(dx, dy), px, py))
        if found:
            found.sort()
            return found[0][1], found[0][2]
    return None


# Grid positions
x_low, y_low, x_high, y_high = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
sites = []
columns = int(math.ceil((x_high - x_low) / pitch))
lines = int(math.ceil((y_high - y_low) / pitch))
for j in range(lines):
    for i in range(columns):
        x = x_low + (i + 0.5) * (x_high - x_low) / columns
        y = y_low + (j + 0.5) * (y_high - y_low) / lines
        if not any(x0 - pitch / 2 <= x <= x1 + pitch / 2 and y0 - pitch / 2 <= y <= y1 + pitch / 2
                   for x0, y0, x1, y1 in rows):
            continue
        point = nearest_legal(x, y, pitch / 2)
        if point is not None and all(math.hypot(point[0] - sx, point[1] - sy) > pitch / 4 for sx, sy in sites):
            sites.append(point)
grid_count = len(sites)

# Groups added where cells are left out of reach
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    cells.append((um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2))
cells.sort()
margin = 1.5


def uncovered(points):
    return [(x, y) for x, y in cells if min(math.hypot(x - sx, y - sy) for sx, sy in points) > reach - margin]


left = uncovered(sites)
while left:
    x, y = left[0]
    point = nearest_legal(x, y, reach - margin)
    if point is None:
        sys.exit(f"no legal group position within {reach - margin} um of the cell at ({x:.2f}, {y:.2f})")
    sites.append(point)
    left = uncovered(sites)
print(f"{len(sites)} groups: {grid_count} from the {pitch:g} um grid, {len(sites) - grid_count} added for reach")

# Cells
masters = {}
for _, name, _ in GROUP + [(None, TIE, None)]:
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"no master {name}")
    masters[name] = master

row_height = block.getRows()[0].getSite().getHeight()
created = 0
ties = 0
tie_nets = []
spares = []
for number, (x, y) in enumerate(sites):
    group = f"{prefix}g{number:03d}"
    tie_net = None
    offset = {-1: 0, 0: 0, 1: 0}
    for index, (role, master_name, pins) in enumerate(GROUP):
        # Three rows, a tie and its two spares side by side
        line = (index // SPARES_PER_TIE) % 3 - 1
        if index % SPARES_PER_TIE == 0:
            tie = odb.dbInst_create(block, masters[TIE], f"{group}_tie_{index // SPARES_PER_TIE}")
            tie_net = odb.dbNet_create(block, f"{group}_tie_{index // SPARES_PER_TIE}_lo")
            tie.findITerm("L").connect(tie_net)
            spares.append(tie)
            tie_nets.append(tie_net)
            tie.setLocation(int((x - GROUP_HALF_WIDTH) * dbu) + offset[line], int(y * dbu) + line * row_height)
            offset[line] += tie.getMaster().getWidth()
            tie.setPlacementStatus("PLACED")
            ties += 1
        inst = odb.dbInst_create(block, masters[master_name], f"{group}_{role}")
        for pin in pins:
            inst.findITerm(pin).connect(tie_net)
        spares.append(inst)
        inst.setLocation(int((x - GROUP_HALF_WIDTH) * dbu) + offset[line], int(y * dbu) + line * row_height)
        offset[line] += inst.getMaster().getWidth()
        inst.setPlacementStatus("PLACED")
        created += 1

# Supplies first, since global_connect skips dont_touch cells
design.evalTclString("global_connect")
for inst in spares:
    inst.setDoNotTouch(True)
for net in tie_nets:
    net.setDoNotTouch(True)
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")

# Report: farthest standard cell from a group, after legalisation
placed = {}
for inst in block.getInsts():
    if inst.getName().startswith(prefix) and inst.getMaster().getName() != TIE:
        group = inst.getName()[len(prefix):].split("_")[0]
        box = inst.getBBox()
        placed.setdefault(group, []).append((um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2))
centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) for points in placed.values()]
farthest = max(min(math.hypot(x - cx, y - cy) for cx, cy in centres) for x, y in cells)
total = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
            and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")))
print(f"{created} spares and {ties} tie cells in {len(sites)} groups, {created + ties} cells of {total} "
      f"({100.0 * (created + ties) / total:.2f}%), farthest cell {farthest:.1f} um from a group centre")
design.writeDb(odb_out)
