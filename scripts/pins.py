"""Port pins on the L's outer edges, by the groups in pin_plan.py."""
import os
import sys

from openroad import Design, Tech

from pin_plan import SIZES, group_of, locations

odb_in, odb_out = sys.argv[1], sys.argv[2]
width = float(os.environ["BOX_WIDTH_UM"])
height = float(os.environ["BOX_HEIGHT_UM"])

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()

ports = [bterm.getName() for bterm in block.getBTerms()]
strays = [port for port in ports if group_of(port) is None]
if strays:
    sys.exit(f"ports outside every pin group: {' '.join(strays)}")

for port, (layer, x, y, edge) in sorted(locations(ports, width, height).items()):
    size = SIZES[layer]
    design.evalTclString(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")

print(f"placed {len(ports)} pins")
design.writeDb(odb_out)
