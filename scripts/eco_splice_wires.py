# Copy the scratch route's wires of the listed nets into the patched database
# Vias and layers are matched by name, since the two databases were read separately.
import os
import sys

import odb

Decoder = odb.dbWireDecoder

patched = odb.dbDatabase.create()
odb.read_db(patched, os.environ["STAGE_IN"])
scratch = odb.dbDatabase.create()
odb.read_db(scratch, os.environ["SCRATCH_IN"])
block = patched.getChip().getBlock()
tech = patched.getTech()
scratch_block = scratch.getChip().getBlock()


def find_via(source):
    name = source.getName()
    via = block.findVia(name)
    if via is None:
        sys.exit(f"ERROR: block via {name} of the scratch route is not in the patched database")
    return via


def copy_wire(source_net, net):
    if net.getWire() is not None:
        sys.exit(f"ERROR: {net.getName()} already has wires in the patched database")
    source = source_net.getWire()
    decoder = Decoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    shapes = 0
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        rule = None
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                rule = net.getNonDefaultRule().getLayerRule(layer) if net.getNonDefaultRule() else None
            extra = [rule] if rule is not None else []
            if opcode == Decoder.PATH:
                encoder.newPath(layer, wire_type, *extra)
            elif opcode == Decoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type, *extra)
            elif opcode == Decoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type, *extra)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type, *extra)
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            shapes += 1
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
            shapes += 1
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
            shapes += 1
        elif opcode == Decoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(find_via(decoder.getVia()))
            shapes += 1
        elif opcode == Decoder.RECT:
            # getRect has no Python binding. A patch is stored as its opcode and three operands,
            # offsets from the last point.
            index = decoder.getJunctionId()
            encoder.addRect(*[source.getData(index + offset) for offset in range(4)])
            shapes += 1
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findITerm(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"ERROR: wire opcode {opcode} of {net.getName()} is not handled")
    encoder.end()
    return shapes


with open(os.environ["ROUTE_NETS"]) as names:
    to_route = names.read().split()
# Nets that the scratch route released because their wires crossed a new or moved cell
released = []
if os.environ.get("RELEASED"):
    with open(os.environ["RELEASED"]) as names:
        released = names.read().split()
    for name in released:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"ERROR: released net {name} has no wires in the patched database")
        odb.dbWire_destroy(net.getWire())
    to_route += released
    print(f"{len(released)} released nets lose their old wires")
copied = 0
for name in to_route:
    net = block.findNet(name)
    source_net = scratch_block.findNet(name)
    if net is None or source_net is None or source_net.getWire() is None:
        sys.exit(f"ERROR: net {name} is missing or unrouted")
    copied += copy_wire(source_net, net)
    if abs(net.getWire().getLength() - source_net.getWire().getLength()) > 0:
        sys.exit(f"ERROR: {name} has {net.getWire().getLength()} dbu of wire after the copy, against {source_net.getWire().getLength()}")
print(f"copied the wires of {len(to_route)} nets, {copied} points, vias and patches")
odb.write_db(patched, os.environ["STAGE_OUT"])
