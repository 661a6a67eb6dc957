"""L-shaped die and core: the settings' box less its north-east quarter."""
import os
import sys

from openroad import Design, Tech

netlist, odb_out = sys.argv[1], sys.argv[2]
env = os.environ

tech = Tech()
tech.readLef(env["TECH_LEF"])
tech.readLef(env["SC_LEF"])
for lef in env["MACRO_LEFS"].split():
    tech.readLef(lef)
for lib in env["STD_LIBS"].split() + env["MACRO_LIBS"].split():
    tech.readLiberty(lib)

design = Design(tech)
design.readVerilog(netlist)
design.link(env["DESIGN"])

# Outline
# The notch is cut from the die and the core by polygon, so no row, tap or strap is made over it
# and the carrier-recovery block gets a clean edge.
width = float(env["BOX_WIDTH_UM"])
height = float(env["BOX_HEIGHT_UM"])
margin = float(env["CORE_MARGIN_UM"])
notch_x = width / 2
notch_y = height / 2


def l_shape(inset):
    points = [
        (inset, inset),
        (width - inset, inset),
        (width - inset, notch_y - inset),
        (notch_x - inset, notch_y - inset),
        (notch_x - inset, height - inset),
        (inset, height - inset),
    ]
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


design.evalTclString(f"initialize_floorplan -site asap7sc7p5t "
                     f"-die_area {{{l_shape(0)}}} -core_area {{{l_shape(margin)}}}")
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

block = design.getBlock()
print(f"die {width} x {height} um, notch from ({notch_x}, {notch_y}), rows {len(block.getRows())}")
design.writeDb(odb_out)
