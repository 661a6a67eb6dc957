# GDS hand-off view against its LEF abstract: top cell, extent, black boxes and pin labels
# Usage: check_gds_view.py REVISION GDS LEF LAYER_MAP BLACK_BOXES
# Prints one line "REVISION NAME.gds: ..., PASS" or "..., FAIL" and the reasons before it.
import os
import re
import sys

import klayout.db as db

revision, gds_path, lef_path, layer_map_path, black_boxes = sys.argv[1:6]
view = os.path.basename(gds_path)
problems = []


def finish(summary):
    for problem in problems[:20]:
        print(f"problem: {problem}")
    if len(problems) > 20:
        print(f"problem: {len(problems) - 20} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"{revision} {view}: {summary}, {verdict}")
    sys.exit(1 if problems else 0)


# Label layers of the kit's layer map
labels_of = {}
text = open(layer_map_path).read()
for layer, number, datatype in re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", text):
    labels_of[layer] = (int(number), int(datatype))
if not labels_of:
    problems.append(f"no metal label layers in {layer_map_path}")
    finish("layer map unreadable")

# Abstract: outline and pins
size = None
pins = {}
pin = None
layer = None
with open(lef_path) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["rects"].append((layer, tuple(float(word) for word in words[1:5])))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
if size is None or not pins:
    problems.append(f"no SIZE or no PIN in {lef_path}")
    finish("abstract unreadable")

# Layout
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    problems.append(f"cannot read {gds_path}: {error}")
    finish("stream unreadable")
tops = layout.top_cells()
if len(tops) != 1:
    problems.append(f"{len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
    finish("no single top cell")
top = tops[0]
if top.name != os.path.splitext(view)[0]:
    problems.append(f"top cell {top.name}, not {os.path.splitext(view)[0]}")

box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - size[0]) > 1e-3 or abs(box.top - size[1]) > 1e-3:
    problems.append(f"extent {box} is not the abstract's 0 0 {size[0]} {size[1]}")

# Cells without layout must be the listed black boxes
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unlisted = [name for name in empty if not re.fullmatch(black_boxes, name)]
for name in unlisted:
    problems.append(f"cell {name} has no layout and is not a listed black box")

# Every signal pin of the abstract is labelled once, on its layer, inside its shape
found = {}
for metal, (number, datatype) in labels_of.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        point = shape.dtext.trans.disp
        found.setdefault(shape.text_string, []).append((metal, point.x, point.y))

signal = {name: data for name, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
for name, data in sorted(signal.items()):
    marks = found.get(name, [])
    if len(marks) != 1:
        problems.append(f"pin {name} has {len(marks)} labels")
        continue
    metal, x, y = marks[0]
    inside = any(
        rect_layer == metal and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
        for rect_layer, rect in data["rects"])
    if not inside:
        problems.append(f"pin {name} labelled on {metal} at {x:.3f} {y:.3f}, outside its abstract shape")
for name in sorted(set(found) - set(pins)):
    problems.append(f"label {name} names no pin of the abstract")
for name in sorted(set(pins) - set(signal)):
    if name not in found:
        problems.append(f"supply pin {name} has no label")

finish(f"top {top.name} {box.width():g} x {box.height():g} um, {len(signal)} signal pins labelled, "
       f"{len(empty)} black boxes")
