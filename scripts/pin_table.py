"""Outline, pin and power grid tables of a final database, as reStructuredText for doc/."""
import os
import re
import sys
from collections import defaultdict
from decimal import Decimal

from openroad import Design, Tech

odb_path, rst_path, title = sys.argv[1], sys.argv[2], sys.argv[3]
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
SUPPLY = ("POWER", "GROUND")
OUTER_EDGES = ("west", "south", "east", "north")
GRID_LAYERS_SHOWN = 2


def fail(message):
    sys.exit(f"ERROR: {message}, {rst_path} not written")


# Database
if not os.path.isfile(odb_path):
    fail(f"no database {odb_path}")
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
if block is None:
    fail(f"{odb_path} holds no block")
if not block.getBTerms():
    fail(f"{odb_path} has no ports")
dbu = block.getDbUnitsPerMicron()
routing_levels = {layer.getName(): layer.getRoutingLevel()
                  for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}


# Coordinates are kept in doubled database units, so that the centre of any shape is an integer.
def um(twice):
    value = Decimal(twice) / (2 * dbu)
    text = f"{value:.3f}"
    return text if Decimal(text) == value else str(value.normalize())


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


# Outline
points = [(2 * p.getX(), 2 * p.getY()) for p in block.getDieAreaPolygon().getPoints()]
if len(points) > 1 and points[0] == points[-1]:
    points.pop()
corners = []
for index, point in enumerate(points):
    before, after = points[index - 1], points[(index + 1) % len(points)]
    if not (before[0] == point[0] == after[0] or before[1] == point[1] == after[1]):
        corners.append(point)

# Counterclockwise from the south-west corner
area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
if area < 0:
    corners.reverse()
start = corners.index(min(corners, key=lambda point: (point[1], point[0])))
corners = corners[start:] + corners[:start]

x_low, x_high = min(x for x, _ in corners), max(x for x, _ in corners)
y_low, y_high = min(y for _, y in corners), max(y for _, y in corners)
box_corners = {"south-west": (x_low, y_low), "south-east": (x_high, y_low),
               "north-east": (x_high, y_high), "north-west": (x_low, y_high)}
missing = [name for name, point in box_corners.items() if point not in corners]
if len(corners) == 4 and not missing:
    notch = None
elif len(corners) == 6 and len(missing) == 1:
    inner = [p for p in corners if p not in box_corners.values()]
    notch_x = [x for x, _ in inner] + [box_corners[missing[0]][0]]
    notch_y = [y for _, y in inner] + [box_corners[missing[0]][1]]
    notch = (missing[0], min(notch_x), min(notch_y), max(notch_x), max(notch_y))
else:
    fail(f"die outline with {len(corners)} corners, neither a rectangle nor an L")


def inside(x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if x0 == x1 and x0 > x and min(y0, y1) <= y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


# Edges, each with the side of the die that it faces
edges = []
for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
    if x0 == x1:
        middle = (y0 + y1) // 2
        facing = "west" if inside(x0 + 1, middle) else "east"
        edge = {"axis": "x", "at": x0, "low": min(y0, y1), "high": max(y0, y1), "facing": facing}
    else:
        middle = (x0 + x1) // 2
        facing = "south" if inside(middle, y0 + 1) else "north"
        edge = {"axis": "y", "at": y0, "low": min(x0, x1), "high": max(x0, x1), "facing": facing}
    outer = edge["at"] == {"west": x_low, "east": x_high, "south": y_low, "north": y_high}[facing]
    opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}[facing]
    edge["name"] = facing if outer else f"notch {opposite} side"
    edge["title"] = f"{facing.capitalize()} edge" if outer else f"Notch {opposite} side"
    edges.append(edge)
edges.sort(key=lambda edge: OUTER_EDGES.index(edge["name"]) if edge["name"] in OUTER_EDGES else len(OUTER_EDGES))


def edge_of(box):
    for edge in edges:
        if edge["axis"] == "x":
            side = 2 * (box.xMin() if edge["facing"] == "west" else box.xMax())
            span = (2 * box.yMin(), 2 * box.yMax())
        else:
            side = 2 * (box.yMin() if edge["facing"] == "south" else box.yMax())
            span = (2 * box.xMin(), 2 * box.xMax())
        if side == edge["at"] and edge["low"] <= span[0] and span[1] <= edge["high"]:
            return edge, (span[0] + span[1]) // 2
    return None, None


# Ports
problems = []
signal_pins = defaultdict(list)
power_pins = []
for bterm in block.getBTerms():
    name = bterm.getName()
    shapes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() in PLACED for box in pin.getBoxes()]
    if not shapes:
        problems.append(f"{name} has no placed shape")
        continue
    if bterm.getSigType() in SUPPLY:
        power_pins.append((bterm, shapes))
        continue
    if len(shapes) != 1:
        problems.append(f"{name} has {len(shapes)} shapes where one is expected")
        continue
    edge, along = edge_of(shapes[0])
    if edge is None:
        box = shapes[0]
        problems.append(f"{name} at ({um(2 * box.xMin())}, {um(2 * box.yMin())}) to "
                        f"({um(2 * box.xMax())}, {um(2 * box.yMax())}) lies on no edge of the outline")
        continue
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    key = (edge["name"], base, bterm.getIoType().lower(), shapes[0].getTechLayer().getName())
    signal_pins[key].append((bit, along))

if problems:
    for problem in problems:
        print(f"ERROR: {problem}", file=sys.stderr)
    fail(f"{len(problems)} of {len(block.getBTerms())} ports cannot be tabled")


def port_row(base, direction, layer, bits):
    if bits[0][0] is None:
        return (f"``{base}``", direction, layer, um(bits[0][1]))
    bits.sort()
    numbers = [bit for bit, _ in bits]
    positions = [along for _, along in bits]
    contiguous = numbers == list(range(numbers[0], numbers[-1] + 1))
    label = f"{base}[{numbers[-1]}:{numbers[0]}]" if contiguous else f"{base}[{','.join(map(str, reversed(numbers)))}]"
    steps = {second - first for first, second in zip(positions, positions[1:])}
    if len(bits) == 1:
        where = f"bit {numbers[0]} at {um(positions[0])}"
    elif contiguous and len(steps) == 1 and 0 not in steps:
        where = (f"bit {numbers[0]} at {um(positions[0])}, bit {numbers[-1]} at {um(positions[-1])}, "
                 f"pitch {um(abs(steps.pop()))}")
    else:
        where = f"bits {numbers[0]} to {numbers[-1]} at " + ", ".join(um(p) for p in positions)
    return (f"``{label}``", direction, layer, where)


lines = [f".. Generated by scripts/pin_table.py from {odb_path}. Do not edit by hand.", ""]
lines += ["=" * len(title), title, "=" * len(title), ""]

# Outline tables
lines += heading("Outline", "-")
if notch is None:
    lines += [f"The die is a {um(x_high - x_low)} x {um(y_high - y_low)} um rectangle.", ""]
else:
    where, *notch_box = notch
    lines += [f"The die is a {um(x_high - x_low)} x {um(y_high - y_low)} um box less a "
              f"{um(notch_box[2] - notch_box[0])} x {um(notch_box[3] - notch_box[1])} um notch at its {where} corner. "
              "Corners are listed counterclockwise from the south-west corner.", ""]
lines += table(("Corner", "x (um)", "y (um)"),
               [(str(index + 1), um(x), um(y)) for index, (x, y) in enumerate(corners)])
if notch is not None:
    lines += ["The notch has these corners:", ""]
    _, left, bottom, right, top = notch
    lines += table(("Notch corner", "x (um)", "y (um)"),
                   [("south-west", um(left), um(bottom)), ("south-east", um(right), um(bottom)),
                    ("north-east", um(right), um(top)), ("north-west", um(left), um(top))])

# Signal pins by edge
lines += heading("Signal pins", "-")
lines += ["Each position is the centre of the pin shape along its edge. "
          "A bus is given by its lowest and highest bit and the pitch when its bits are evenly spaced "
          "in bit order, and otherwise by the position of every bit from the lowest bit up.", ""]
pin_count = 0
for edge in edges:
    keys = [key for key in signal_pins if key[0] == edge["name"]]
    if not keys and edge["name"] not in OUTER_EDGES:
        continue
    along_axis = "y" if edge["axis"] == "x" else "x"
    lines += heading(f"{edge['title']}, {edge['axis']} = {um(edge['at'])} um", "~")
    if not keys:
        lines += ["No signal pins lie on this edge.", ""]
        continue
    keys.sort(key=lambda key: min(along for _, along in signal_pins[key]))
    rows = [port_row(base, direction, layer, signal_pins[(name, base, direction, layer)])
            for name, base, direction, layer in keys]
    pin_count += sum(len(signal_pins[key]) for key in keys)
    lines += table(("Port", "Direction", "Layer", f"Position, {along_axis} (um)"), rows)
lines += [f"The table holds {pin_count} signal pins.", ""]

# Power pins
lines += heading("Power pins", "-")
if power_pins:
    rows = []
    for bterm, shapes in sorted(power_pins, key=lambda item: item[0].getName()):
        by_layer = defaultdict(int)
        for box in shapes:
            by_layer[box.getTechLayer().getName()] += 1
        for layer in sorted(by_layer, key=lambda name: routing_levels.get(name, 0)):
            rows.append((f"``{bterm.getName()}``", bterm.getSigType().lower(), layer, str(by_layer[layer])))
    lines += table(("Pin", "Use", "Layer", "Shapes"), rows)
else:
    lines += ["The database has no block-level supply pins.", ""]

# Power grid
# The stripe width of a net on a layer is the width that covers the most length, and segments
# on one centre line count as one stripe.
stripes = defaultdict(list)
for net in block.getNets():
    if not net.isSpecial() or net.getSigType() not in SUPPLY:
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getWireShapeType() != "STRIPE":
                continue
            stripes[(box.getTechLayer().getName(), net.getName())].append(box)
grid_layers = sorted({layer for layer, _ in stripes}, key=lambda name: routing_levels.get(name, 0))
shown = grid_layers[-GRID_LAYERS_SHOWN:]
if not shown:
    fail(f"{odb_path} has no power stripes")

rows = []
for layer in reversed(shown):
    for net in sorted(net for name, net in stripes if name == layer):
        boxes = stripes[(layer, net)]
        length = defaultdict(int)
        for box in boxes:
            length[min(box.getDX(), box.getDY())] += max(box.getDX(), box.getDY())
        width = max(length, key=length.get)
        main = [box for box in boxes if min(box.getDX(), box.getDY()) == width]
        horizontal = [box.getDX() > box.getDY() for box in main]
        if len(set(horizontal)) != 1:
            fail(f"{net} stripes of {um(2 * width)} um on {layer} run both ways")
        if horizontal[0]:
            centres = sorted({box.yMin() + box.yMax() for box in main})
        else:
            centres = sorted({box.xMin() + box.xMax() for box in main})
        gaps = sorted({second - first for first, second in zip(centres, centres[1:])})
        if len(gaps) == 1:
            pitch = um(gaps[0])
        elif not gaps:
            pitch = "single stripe"
        else:
            pitch = "uneven, " + " to ".join((um(gaps[0]), um(gaps[-1])))
        rows.append((layer, "horizontal" if horizontal[0] else "vertical", f"``{net}``", um(2 * width), pitch,
                     str(len(centres)), um(centres[0]), um(centres[-1]), str(len(boxes) - len(main))))
lines += heading("Power grid", "-")
lines += [f"The top layers of the power grid are {' and '.join(reversed(shown))}. "
          "The first and last columns give the centre line of the outermost stripes, "
          "as y for horizontal stripes and x for vertical ones. "
          "Other shapes are stripe pieces of another width on the same layer and net.", ""]
lines += table(("Layer", "Direction", "Net", "Width (um)", "Pitch (um)", "Stripes", "First (um)", "Last (um)",
                "Other shapes"), rows)

# Written in one go, so a failed run leaves no partial table
partial = f"{rst_path}.partial"
with open(partial, "w") as out:
    out.write("\n".join(lines).rstrip() + "\n")
os.replace(partial, rst_path)
print(f"{rst_path}: {pin_count} signal pins, {len(power_pins)} power pins, grid layers {' '.join(shown)}")
