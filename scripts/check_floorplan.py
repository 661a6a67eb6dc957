"""Floorplan and scan rules of calpe_fdc, held against a placed database and the flow settings."""
import fnmatch
import os
import sys

from openroad import Design, Tech

from pin_plan import LAYERS, group_of

odb_in = sys.argv[1]
env = os.environ
width = float(env["BOX_WIDTH_UM"])
height = float(env["BOX_HEIGHT_UM"])
margin = float(env["CORE_MARGIN_UM"])
target = float(env["TARGET_UTILISATION"])
tolerance = float(env["UTILISATION_TOLERANCE"])
halo = float(env["MACRO_HALO_UM"])
strip = float(env["PIN_STRIP_UM"])
free = float(env["SOUTH_EAST_FREE_UM"])
chains = int(env["SCAN_CHAINS"])
top_signal_layer = 7

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def check(ok, message):
    print(f"{'pass' if ok else 'FAIL'}  {message}")
    if not ok:
        failures.append(message)


def um(value):
    return value / dbu


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Outline
die = block.getDieArea()
check(abs(um(die.dx()) - width) < 0.01 and abs(um(die.dy()) - height) < 0.01,
      f"die box {um(die.dx()):.2f} x {um(die.dy()):.2f} um matches the settings' {width} x {height}")
core_points = [(um(p.getX()), um(p.getY())) for p in block.getCoreAreaPolygon().getPoints()]
core_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(core_points, core_points[1:] + core_points[:1]))) / 2
l_area = (width - 2 * margin) * (height - 2 * margin) - (width / 2) * (height / 2)
in_notch = [(x, y) for x, y in core_points if x > width / 2 + 0.3 and y > height / 2 + 0.3]
check(abs(core_area - l_area) < 0.02 * l_area and not in_notch,
      f"core is the L, {core_area:.0f} um2 against {l_area:.0f} um2 from the settings")

# Utilisation of the L
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
areas = {"macros": 0.0, "taps": 0.0, "cells": 0.0}
for inst in insts:
    master = inst.getMaster()
    kind = "macros" if master.isBlock() else "taps" if master.getName().startswith("TAPCELL") else "cells"
    areas[kind] += um(master.getWidth()) * um(master.getHeight())
cell_area = sum(areas.values())
utilisation = 100 * cell_area / core_area
check(abs(utilisation - target) <= tolerance,
      f"utilisation {utilisation:.1f}% of the L's {core_area:.0f} um2 core, target {target}% +-{tolerance}; "
      + ", ".join(f"{kind} {area:.0f}" for kind, area in areas.items()) + " um2")

# Macros
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    rect = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
    check(inst.getOrient() in ("R0", "MY"), f"{name} orientation {inst.getOrient()}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed")
    inside_box = rect[0] >= margin and rect[1] >= margin and rect[2] <= width - margin and rect[3] <= height - margin
    in_notch = overlap(rect, (width / 2 - margin, height / 2 - margin, width, height))
    check(inside_box and not in_notch, f"{name} inside the L core")
    keep = (rect[0] - halo, rect[1] - halo, rect[2] + halo, rect[3] + halo)
    rows = [row for row in block.getRows()
            if overlap(keep, tuple(um(v) for v in (row.getBBox().xMin(), row.getBBox().yMin(),
                                                    row.getBBox().xMax(), row.getBBox().yMax())))]
    check(not rows, f"{name} halo of {halo} um without rows")
    pins_west = inst.getOrient() == "R0"
    edge = rect[0] - halo if pins_west else rect[2] + halo
    strips = [b for b in block.getBlockages()
              if b.getMaxDensity() < 100 and abs(um(b.getBBox().xMax() if pins_west else b.getBBox().xMin()) - edge) < 0.01
              and um(b.getBBox().getDX()) >= strip - 0.01]
    check(bool(strips), f"{name} {strip} um partial blockage beside its pin edge")
    check(not overlap(keep, (width - 2 * free, 0, width, free)), f"{name} clear of the east end of the south edge")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        check(not overlap((a.xMin(), a.yMin(), a.xMax(), a.yMax()), (b.xMin(), b.yMin(), b.xMax(), b.yMax())),
              f"{first.getName()} and {second.getName()} apart")

# Pins
supply = ("POWER", "GROUND")
edges = {"west": lambda x, y: x < 0.5, "east": lambda x, y: x > width - 0.5 and y < height / 2,
         "south": lambda x, y: y < 0.5}
for bterm in block.getBTerms():
    if bterm.getSigType() in supply:
        continue
    name = bterm.getName()
    group = group_of(name)
    pins = list(bterm.getBPins())
    if group is None or not pins:
        check(False, f"pin {name} has a group and a place")
        continue
    box = pins[0].getBBox()
    x, y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
    _, edge, start, end = group
    along = x / width if edge == "south" else y / height
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    check(edges[edge](x, y) and start - 0.01 <= along <= end + 0.01 and layer == LAYERS[edge],
          f"pin {name} on the {edge} edge at {along:.2f} on {layer}")

# Routing layers
levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
signal_layers = (env["MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"])
check(levels[signal_layers[0]] >= 1 and levels[signal_layers[1]] <= top_signal_layer,
      f"signal routing on {signal_layers[0]} to {signal_layers[1]}, within M1 to M{top_signal_layer}")
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in supply
              for pin in bterm.getBPins() for box in pin.getBoxes()}
check(all(levels[name] <= top_signal_layer for name in pin_layers), f"signal pins on {' '.join(sorted(pin_layers))}")

# Scan chains
lengths = []
visited = set()
ends_ok = True
for index in range(chains):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        check(False, f"scan_in[{index}] exists")
        continue
    net = port.getNet()
    length = 0
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        if inst.getId() in visited:
            break
        visited.add(inst.getId())
        length += 1
        last = inst
        net = inst.findITerm("QN").getNet()
    out = [bterm.getName() for bterm in net.getBTerms()]
    check(f"scan_out[{index}]" in out, f"chain {index} ends on scan_out[{index}]")
    if length and any(fnmatch.fnmatchcase(last.getName(), pattern) for pattern in env["SYNCHRONISERS"].split()):
        ends_ok = False
    lengths.append(length)
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
check(len(lengths) == chains and lengths and max(lengths) - min(lengths) <= 1,
      f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
check(len(visited) == len(scan_flops), f"chains hold all {len(scan_flops)} scan flops ({len(visited)} found)")
check(ends_ok, "no chain ends on a synchroniser stage")
synchroniser_flops = [inst.getName() for inst in insts
                      if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in env["SYNCHRONISERS"].split())]
check(all(inst.getId() not in visited for inst in insts if inst.getName() in synchroniser_flops),
      f"synchroniser flops outside the chains ({len(synchroniser_flops)} found)")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
