"""Clearance of each metal and via layer's shapes to the notch edges of the finished GDS."""
import re
import sys

import klayout.db as kdb

gds, technology = sys.argv[1], sys.argv[2]
STRIP_UM = 3.0


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# Layer names from the platform's layer map
with open(technology) as file:
    text = file.read()
layers = {name: (int(layer), int(datatype))
          for name, layer, datatype in re.findall(r"'([A-Za-z0-9.]+) : (\d+)/(\d+)'", text)}
routing = sorted((name for name in layers if re.fullmatch(r"[MV]\d", name)), key=lambda name: (name[1], name[0]))
if "DIEAREA" not in layers or not routing:
    fail(f"no DIEAREA or routing layers in the layer map of {technology}")

layout = kdb.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {gds}, expected one")
top = tops[0]
dbu = layout.dbu

# The L and its notch edges
# The notch edges are the outline's edges that do not lie on its bounding box.
die_index = layout.find_layer(*layers["DIEAREA"])
if die_index is None:
    fail(f"no DIEAREA shape in {gds}")
die = kdb.Region(top.begin_shapes_rec(die_index)).merged()
if die.count() != 1:
    fail(f"{die.count()} die area polygons in {gds}, expected one")
polygon = next(iter(die.each()))
points = [(point.x, point.y) for point in polygon.each_point_hull()]
if len(points) != 6:
    fail(f"the die area has {len(points)} corners, expected the 6 of an L")
bounds = die.bbox()
notch_edges = []
for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
    on_bounds = (x1 == x2 and x1 in (bounds.left, bounds.right)) or (y1 == y2 and y1 in (bounds.bottom, bounds.top))
    if not on_bounds:
        notch_edges.append(((x1, y1), (x2, y2)))
if len(notch_edges) != 2:
    fail(f"{len(notch_edges)} edges of the die area lie inside its bounding box, expected the notch's 2")

# Closest shape of each layer to each notch edge, inside the die
strip = int(round(STRIP_UM / dbu))
print(f"{gds}: notch edges " + ", ".join(
    f"({x1 * dbu:g}, {y1 * dbu:g}) to ({x2 * dbu:g}, {y2 * dbu:g})" for (x1, y1), (x2, y2) in notch_edges))
print(f"{'layer':6} " + " ".join(f"{'edge ' + str(index + 1) + ' (um)':>14}" for index in range(2)))
shapes_seen = 0
for name in routing:
    index = layout.find_layer(*layers[name])
    if index is None:
        continue
    shapes = kdb.Region(top.begin_shapes_rec(index)) & die
    shapes_seen += shapes.count()
    gaps = []
    for (x1, y1), (x2, y2) in notch_edges:
        if y1 == y2:
            # Horizontal edge: the die lies below it if the strip below is inside the die
            below = kdb.Box(min(x1, x2), y1 - strip, max(x1, x2), y1)
            side = below if not (kdb.Region(below) - die).count() else kdb.Box(min(x1, x2), y1, max(x1, x2), y1 + strip)
            near = shapes & kdb.Region(side)
            gap = None if near.is_empty() else (y1 - near.bbox().top if side == below else near.bbox().bottom - y1)
        else:
            left = kdb.Box(x1 - strip, min(y1, y2), x1, max(y1, y2))
            side = left if not (kdb.Region(left) - die).count() else kdb.Box(x1, min(y1, y2), x1 + strip, max(y1, y2))
            near = shapes & kdb.Region(side)
            gap = None if near.is_empty() else (x1 - near.bbox().right if side == left else near.bbox().left - x1)
        gaps.append("-" if gap is None else f"{gap * dbu:.3f}")
    print(f"{name:6} " + " ".join(f"{gap:>14}" for gap in gaps))
if not shapes_seen:
    fail(f"no shape on any routing layer of {gds}")
print(f"'-': no shape within {STRIP_UM:g} um of the edge")
