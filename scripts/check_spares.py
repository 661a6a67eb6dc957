"""Spare-cell groups of a database held to the rules of scripts/spares.py."""
import argparse
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

CASES = ["untied", "loaded", "scan", "tie-sinks", "dont-touch", "keepout", "channel", "reach", "roles"]
LISTED = 20

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--break", dest="broken", choices=CASES,
                    help="make one bad change of this case in memory before checking (selftest)")
arguments = parser.parse_args()

# Settings
names = ["SPARE_PREFIX", "SPARE_REACH_UM", "SPARE_TIE_SINKS", "MACRO_HALO_UM", "PIN_STRIP_UM",
         "ERR_CHANNEL_LENGTH_UM", "ERR_CHANNEL_DEPTH_UM", "BOX_WIDTH_UM"]
missing = [name for name in names if not os.environ.get(name)]
if missing:
    sys.exit(f"check-spares: {', '.join(missing)} not set")
prefix = os.environ["SPARE_PREFIX"]
try:
    reach = float(os.environ["SPARE_REACH_UM"])
    tie_sinks = int(os.environ["SPARE_TIE_SINKS"])
    grow = float(os.environ["MACRO_HALO_UM"]) + float(os.environ["PIN_STRIP_UM"])
    channel_length = float(os.environ["ERR_CHANNEL_LENGTH_UM"])
    channel_depth = float(os.environ["ERR_CHANNEL_DEPTH_UM"])
    width = float(os.environ["BOX_WIDTH_UM"])
except ValueError as error:
    sys.exit(f"check-spares: {error}")

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
if block is None:
    sys.exit(f"check-spares: {arguments.odb} holds no block")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return value / dbu


def is_tie(inst):
    return inst.getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_design_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def is_hold_buffer(inst):
    return inst.getName().startswith(("hold", "scan_hold_", "close_hold_"))


def centre(inst):
    box = inst.getBBox()
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


name_pattern = re.compile(re.escape(prefix) + r"(g\d+)_(.+)$")


def collect():
    """Spare cells by group, each group's roles (cell name less the group) and its gate centroid."""
    spares = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    groups = {}
    for inst in spares:
        match = name_pattern.match(inst.getName())
        if match:
            group = groups.setdefault(match.group(1), {"roles": {}, "ties": [], "gates": []})
            if is_tie(inst):
                group["ties"].append(inst)
            else:
                group["roles"][match.group(2)] = inst
                group["gates"].append(inst)
    centres = {}
    for name, group in groups.items():
        points = [centre(inst) for inst in group["gates"]]
        if points:
            centres[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return spares, groups, centres


# Selftest breaks
# OpenDB refuses to reconnect, move or delete a dont_touch object, so the flag is cleared around
# each change and set again after it.
def touchable(objects, change):
    for item in objects:
        item.setDoNotTouch(False)
    change()
    for item in objects:
        item.setDoNotTouch(True)


def scan_free(net):
    return not net.getBTerms() and not any(
        is_scan_flop(iterm.getInst()) or iterm.getMTerm().getName() == "SI" for iterm in net.getITerms())


def break_case(case):
    spares, groups, centres = collect()
    if not groups:
        sys.exit("check-spares: no spare group to break")
    first = groups[sorted(groups)[0]]
    gate = first["gates"][0]
    output = next(iterm for iterm in gate.getITerms() if iterm.isOutputSignal())
    if case == "untied":
        pin = next(iterm for iterm in gate.getITerms() if iterm.isInputSignal())
        touchable([gate, pin.getNet()], pin.disconnect)
        return f"{pin_name(pin)} disconnected"
    if case == "loaded":
        net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and not net.isSpecial()
                   and not net.getName().startswith(prefix) and len(net.getITerms()) >= 2 and scan_free(net))
        touchable([gate], lambda: output.connect(net))
        return f"{pin_name(output)} connected to {net.getName()}"
    if case == "scan":
        scan_input = next(inst.findITerm("SI") for inst in block.getInsts()
                          if is_scan_flop(inst) and inst.findITerm("SI").getNet() is not None)
        net = odb.dbNet_create(block, f"{prefix}selftest_scan")
        scan_input.disconnect()
        touchable([gate], lambda: output.connect(net))
        scan_input.connect(net)
        return f"{pin_name(output)} drives {pin_name(scan_input)}"
    if case == "tie-sinks":
        nets = [iterm.getNet() for inst in first["ties"] for iterm in inst.getITerms() if iterm.isOutputSignal()]
        tie, net = first["ties"][0], nets[0]
        pins = [iterm for inst in first["gates"] for iterm in inst.getITerms() if iterm.isInputSignal()]
        touchable(first["gates"] + nets, lambda: [pin.connect(net) for pin in pins])
        return f"{tie.getName()} drives all {len(pins)} spare inputs of its group"
    if case == "dont-touch":
        gate.setDoNotTouch(False)
        return f"{gate.getName()} not dont_touch"
    if case == "keepout":
        # The spare nearest the channel moves, so its group centre shifts least
        inst = min((inst for group in groups.values() for inst in group["gates"]),
                   key=lambda inst: math.hypot(centre(inst)[0] - (width - channel_length / 2),
                                               centre(inst)[1] - um(core.yMin())))
        x = int((width - channel_length / 2) * dbu)
        y = core.yMin() + int(channel_depth * dbu / 2)
        touchable([inst], lambda: inst.setLocation(x, y))
        return f"{inst.getName()} moved to ({um(x):.2f}, {um(y):.2f})"
    if case == "channel":
        inst = min((inst for inst in block.getInsts() if is_hold_buffer(inst)),
                   key=lambda inst: math.hypot(centre(inst)[0] - (width - channel_length / 2),
                                               centre(inst)[1] - um(core.yMin())))
        x = int((width - channel_length / 2) * dbu)
        y = core.yMin() + int(channel_depth * dbu / 2)
        inst.setLocation(x, y)
        return f"{inst.getName()} moved to ({um(x):.2f}, {um(y):.2f})"
    if case == "reach":
        # The group farthest from any other, so that the cells around it have no other group in reach
        def isolation(name):
            return min((math.dist(centres[name], point) for other, point in centres.items() if other != name),
                       default=math.inf)
        name = max(centres, key=isolation)
        group = groups[name]
        nets = [iterm.getNet() for inst in group["ties"] for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None]
        for item in group["gates"] + group["ties"] + nets:
            item.setDoNotTouch(False)
        for inst in group["gates"] + group["ties"]:
            odb.dbInst_destroy(inst)
        for net in nets:
            odb.dbNet_destroy(net)
        return f"group {name} deleted, {isolation(name):.1f} um from the nearest other group"
    if case == "roles":
        # The spare nearest its group centre goes, so the centre moves least
        name = sorted(groups)[0]
        inst = min(first["gates"], key=lambda inst: math.dist(centre(inst), centres[name]))
        label = inst.getName()
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        inst.setDoNotTouch(False)
        touchable(nets, lambda: odb.dbInst_destroy(inst))
        return f"{label} deleted"


if arguments.broken:
    print(f"selftest: {break_case(arguments.broken)}")

spares, groups, centres = collect()
failures = {case: [] for case in CASES}
ties = [inst for inst in spares if is_tie(inst)]
gates = [inst for inst in spares if not is_tie(inst)]

# Names
for inst in spares:
    match = name_pattern.match(inst.getName())
    if not match:
        failures["roles"].append(f"{inst.getName()}: name not of the form {prefix}gNNN_ROLE")
    elif is_tie(inst) != bool(re.fullmatch(r"tie_\d+", match.group(2))):
        failures["roles"].append(f"{inst.getName()}: master {inst.getMaster().getName()} does not fit the name")

# Inputs tied, outputs open
for inst in gates:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal():
            if net is None:
                failures["untied"].append(f"{pin_name(iterm)}: unconnected")
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if net.getBTerms() or not drivers or not all(is_tie(other.getInst()) for other in drivers):
                failures["untied"].append(f"{pin_name(iterm)}: net {net.getName()} is not driven by a tie cell")
        elif iterm.isOutputSignal() and net is not None:
            loads = [other for other in net.getITerms() if other.getId() != iterm.getId()]
            if loads or net.getBTerms():
                failures["loaded"].append(f"{pin_name(iterm)}: net {net.getName()} has {len(loads)} other pins "
                                          f"and {len(net.getBTerms())} block terminals")

# Scan chains
for inst in spares:
    if is_scan_flop(inst):
        failures["scan"].append(f"{inst.getName()}: scan flop {inst.getMaster().getName()}")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not (iterm.isInputSignal() or iterm.isOutputSignal()):
            continue
        for other in net.getITerms():
            if other.getId() != iterm.getId() and (is_scan_flop(other.getInst()) or other.getMTerm().getName() == "SI"):
                failures["scan"].append(f"{pin_name(iterm)}: shares net {net.getName()} with {pin_name(other)}")
        for bterm in net.getBTerms():
            if bterm.getName().startswith(("scan_in", "scan_out")):
                failures["scan"].append(f"{pin_name(iterm)}: shares net {net.getName()} with port {bterm.getName()}")

# Tie fanout
for inst in ties:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            sinks = len(net.getITerms()) - 1 + len(net.getBTerms())
            if sinks > tie_sinks:
                failures["tie-sinks"].append(f"{inst.getName()}: {sinks} sinks on {net.getName()}, limit {tie_sinks}")

# Dont touch
for inst in spares:
    if not inst.isDoNotTouch():
        failures["dont-touch"].append(f"{inst.getName()}: not dont_touch")

# Keep-outs
# Macros grown by halo and pin strip, and revision B's error-return channel at the east end of the
# south edge. Boxes that only touch are allowed.
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keepouts.append((inst.getName(), (um(box.xMin()) - grow, um(box.yMin()) - grow,
                                          um(box.xMax()) + grow, um(box.yMax()) + grow)))
keepouts.append(("the error-return channel",
                 (width - channel_length, -math.inf, math.inf, um(core.yMin()) + channel_depth)))
for inst in spares:
    if not inst.isPlaced():
        failures["keepout"].append(f"{inst.getName()}: not placed")
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
    for name, (kx0, ky0, kx1, ky1) in keepouts:
        if x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1:
            failures["keepout"].append(f"{inst.getName()}: at ({x0:.2f}, {y0:.2f}) overlaps {name}")

# Hold buffers in the error-return channel
channel = keepouts[-1][1]
for inst in block.getInsts():
    if not is_hold_buffer(inst):
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
    if x0 < channel[2] and channel[0] < x1 and y0 < channel[3] and channel[1] < y1:
        failures["channel"].append(f"{inst.getName()}: hold buffer at ({x0:.2f}, {y0:.2f}) in the error-return channel")

# Roles
# Every group holds every role that any group holds, and at least these kinds of cell.
kinds = {"flop": "DFF", "NAND2": "NAND2x", "NOR2": "NOR2x", "INV": "INVx", "BUF": "BUFx", "AO21": "AO21x",
         "OA21": "OA21x", "XOR2": "XOR2x", "AO22": "AO22x"}
expected = set().union(*(group["roles"] for group in groups.values())) if groups else set()
for name in sorted(groups):
    group = groups[name]
    absent = sorted(expected - set(group["roles"]))
    if absent:
        failures["roles"].append(f"group {name}: lacks {', '.join(absent)}")
    masters = [inst.getMaster().getName() for inst in group["gates"]]
    for kind, start in kinds.items():
        if not any(master.startswith(start) for master in masters):
            failures["roles"].append(f"group {name}: no {kind} cell")
if not groups:
    failures["roles"].append(f"no {prefix}gNNN groups in the database")

# Reach
# Group centres are binned on a grid of the reach. A cell searches rings of bins outwards and stops
# once the nearest centre found is no farther than any unsearched bin can be.
cells = [(inst.getName(), centre(inst)) for inst in block.getInsts()
         if is_design_cell(inst) and not inst.getName().startswith(prefix)]
bins = {}
for name, (x, y) in centres.items():
    bins.setdefault((int(x // reach), int(y // reach)), []).append((x, y, name))
rings = int(max(um(core.xMax()), um(core.yMax())) / reach) + 2


def nearest(x, y):
    column, line = int(x // reach), int(y // reach)
    best = (math.inf, None)
    for ring in range(rings + 1):
        for i in range(column - ring, column + ring + 1):
            lines = range(line - ring, line + ring + 1) if abs(i - column) == ring else (line - ring, line + ring)
            for j in lines:
                for gx, gy, name in bins.get((i, j), ()):
                    distance = math.hypot(x - gx, y - gy)
                    if distance < best[0]:
                        best = (distance, name)
        if best[0] <= ring * reach:
            break
    return best


# With no group at all, roles has failed and the cells are not listed one by one.
farthest = 0.0 if centres else math.inf
far = []
for name, (x, y) in cells if centres else []:
    distance, group = nearest(x, y)
    farthest = max(farthest, distance)
    if distance > reach:
        far.append((distance, f"{name}: at ({x:.2f}, {y:.2f}), {distance:.1f} um from group {group}"))
failures["reach"] = [text for _, text in sorted(far, reverse=True)]

# Report
for case in CASES:
    for text in failures[case][:LISTED]:
        print(f"FAIL {case}: {text}")
    if len(failures[case]) > LISTED:
        print(f"FAIL {case}: and {len(failures[case]) - LISTED} more")
for case in CASES:
    print(f"{case:<11} {len(failures[case])} failed")
failed_cases = [case for case in CASES if failures[case]]
if failed_cases:
    print(f"failed cases: {' '.join(failed_cases)}")

total = sum(1 for inst in block.getInsts() if is_design_cell(inst))
failed = sum(len(items) for items in failures.values())
share = 100.0 * len(spares) / total if total else 0.0
verdict = "FAIL" if failed else "PASS"
print(f"check-spares: {len(groups)} groups, {len(gates)} spares, {len(ties)} tie cells ({share:.2f}% of {total} cells), "
      f"farthest cell {farthest:.1f} um, {failed} failed, {verdict}")
sys.exit(1 if failed else 0)
