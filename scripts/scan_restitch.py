"""Reorder each scan chain by clock leaf once the tree is built.

Stitching in placement order, before the tree, hops between clock leaves at two links in three.
A link between leaves carries the skew of two tree branches and their on-chip variation, and at
FF most of them needed a hold buffer. Each chain keeps its flops, its length and its two end flops;
the flops between are regrouped so that the flops of one leaf follow each other, a leaf's run of
flops staying where its members lay along the chain.
"""
import os
import sys

import odb
from openroad import Design, Tech

odb_in, odb_out = sys.argv[1], sys.argv[2]
env = os.environ
chains = int(env["SCAN_CHAINS"])
spare_prefix = env["SPARE_PREFIX"]
# Members of one leaf further apart than this along the old chain start a new run
RUN_GAP = int(env["SCAN_RUN_GAP"])

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith(spare_prefix)


def leaf(inst):
    return inst.findITerm("CLK").getNet().getName()


def output_net(inst):
    pin = inst.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_qn_{inst.getId()}")
        pin.connect(net)
    return net


def pin_distance(first, second):
    x0, y0 = first.getAvgXY()[1:]
    x1, y1 = second.getAvgXY()[1:]
    return (abs(x0 - x1) + abs(y0 - y1)) / dbu


# Chains, traced from scan_out back to scan_in
ordered = []
link_buffers = []
for index in range(chains):
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        sys.exit(f"no scan_out[{index}]")
    net = port.getNet()
    flops = []
    while not any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms()):
        source = driver(net)
        if source is None:
            sys.exit(f"chain {index}: net {net.getName()} has no driver")
        inst = source.getInst()
        if is_scan_flop(inst):
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
        elif inst.findITerm("A") is not None and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            link_buffers.append(inst)
            net = inst.findITerm("A").getNet()
        else:
            sys.exit(f"chain {index}: {inst.getName()} on the shift path")
        if net is None:
            sys.exit(f"chain {index}: open scan input")
    flops.reverse()
    ordered.append(flops)

# Runs of one leaf, in the order of their members' mean position
before_links = sum(1 for flops in ordered for a, b in zip(flops, flops[1:]) if leaf(a) != leaf(b))
before_length = sum(pin_distance(a.findITerm("QN"), b.findITerm("SI")) for flops in ordered for a, b in zip(flops, flops[1:]))
reordered = []
for flops in ordered:
    runs = []
    open_runs = {}
    for position, inst in enumerate(flops[1:-1], start=1):
        key = leaf(inst)
        run = open_runs.get(key)
        if run is None or position - run[1] > RUN_GAP:
            runs.append([])
            run = (len(runs) - 1, position)
        runs[run[0]].append((position, inst))
        open_runs[key] = (run[0], position)
    order = sorted(runs, key=lambda members: (sum(p for p, _ in members) / len(members), members[0][0]))
    middle = [inst for members in order for _, inst in members]
    reordered.append([flops[0]] + middle + [flops[-1]])

# Rewiring
# Each scan input moves to its new predecessor's output net. Buffers that repair had put on the
# old links and that drive nothing afterwards are removed.
for flops in reordered:
    for inst in flops[1:]:
        inst.findITerm("SI").disconnect()
    for previous, inst in zip(flops, flops[1:]):
        inst.findITerm("SI").connect(output_net(previous))

removed = 0
pending = link_buffers
while pending:
    kept = []
    for inst in pending:
        net = inst.findITerm("Y").getNet()
        if net is not None and (net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms())):
            kept.append(inst)
            continue
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)
        removed += 1
    if len(kept) == len(pending):
        break
    pending = kept

after_links = sum(1 for flops in reordered for a, b in zip(flops, flops[1:]) if leaf(a) != leaf(b))
after_length = sum(pin_distance(a.findITerm("QN"), b.findITerm("SI")) for flops in reordered for a, b in zip(flops, flops[1:]))
print(f"links between leaves: {before_links} before, {after_links} after, of {sum(len(f) - 1 for f in reordered)}")
print(f"link length: {before_length:.0f} um before, {after_length:.0f} um after; {removed} idle buffers removed")
design.writeDb(odb_out)
