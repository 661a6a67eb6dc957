"""Stitch the scan flops into equal chains by placement, and add the scan ports."""
import os
import sys

import odb
from openroad import Design, Tech

from pin_plan import SIZES, locations

odb_in, odb_out = sys.argv[1], sys.argv[2]
env = os.environ
chains = int(env["SCAN_CHAINS"])
width = float(env["BOX_WIDTH_UM"])
height = float(env["BOX_HEIGHT_UM"])
spare_prefix = env["SPARE_PREFIX"]

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Spare cells stay off the chains
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith(spare_prefix)]
if len(flops) < chains:
    sys.exit(f"{len(flops)} scan flops for {chains} chains")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Columns of equal count, west to east
# Each chain climbs the west half of its column and comes back down the east half,
# so both of its ends lie at the south edge with the scan pins.
flops.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
base, extra = divmod(len(flops), chains)
columns = []
start = 0
for index in range(chains):
    count = base + (1 if index < extra else 0)
    columns.append(flops[start:start + count])
    start += count

ordered = []
for column in columns:
    column = sorted(column, key=lambda inst: centre(inst)[0])
    half = len(column) // 2
    climb = sorted(column[:half], key=lambda inst: centre(inst)[1])
    descend = sorted(column[half:], key=lambda inst: -centre(inst)[1])
    ordered.append(climb + descend)


def output_net(inst):
    pin = inst.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_qn_{inst.getId()}")
        pin.connect(net)
    return net


def make_port(name, net, direction):
    port = odb.dbBTerm_create(net, name)
    port.setIoType(direction)
    port.setSigType("SIGNAL")
    return port


# Ports and chains
for index, chain in enumerate(ordered):
    scan_in = odb.dbNet_create(block, f"scan_in[{index}]")
    make_port(f"scan_in[{index}]", scan_in, "INPUT")
    previous = scan_in
    for inst in chain:
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst)
    make_port(f"scan_out[{index}]", previous, "OUTPUT")

# Scan pins on the south edge, west half, on M5 tracks
# The ports are new to this session's timer, so the pins are drawn in OpenDB rather than by place_pin.
layer = block.getTech().findLayer("M5")
track_offset, track_pitch = 0.012, 0.048
ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_")]
for port, (layer_name, x, y, edge) in sorted(locations(ports, width, height).items()):
    if port == "scan_en":
        continue
    pin_width, pin_height = SIZES[layer_name]
    x = track_offset + round((x - track_offset) / track_pitch) * track_pitch
    pin = odb.dbBPin_create(block.findBTerm(port))
    odb.dbBox_create(pin, layer, int((x - pin_width / 2) * dbu), 0, int((x + pin_width / 2) * dbu), int(pin_height * dbu))
    pin.setPlacementStatus("FIRM")

lengths = [len(chain) for chain in ordered]
print(f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} in all")
design.writeDb(odb_out)
