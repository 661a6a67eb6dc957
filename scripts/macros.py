"""Macro placement by name, halos, pin-edge strips, and taps."""
import os
import sys

import odb
from openroad import Design, Tech

odb_in, odb_out = sys.argv[1], sys.argv[2]
env = os.environ
width = float(env["BOX_WIDTH_UM"])
height = float(env["BOX_HEIGHT_UM"])
margin = float(env["CORE_MARGIN_UM"])
halo = float(env["MACRO_HALO_UM"])
strip = float(env["PIN_STRIP_UM"])
strip_density = float(env["PIN_STRIP_DENSITY"])
notch_x, notch_y = width / 2, height / 2

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
macros = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def size(suffix):
    master = next(inst.getMaster() for name, inst in macros.items() if name.endswith(suffix))
    return master.getWidth() / dbu, master.getHeight() / dbu


# Sizes
store_width, store_height = size("u_store.u_ram0.u_macro")
line_width, line_height = size("u_fft_a.u_line64.u_macro")
short_height = size("u_ifft.u_line32.u_macro")[1]
gap = margin + halo + 1.0

# West arm: two columns of three 128x64 facing each other across the junction channel.
# The pins are on the LEF's west edge, so the west column is mirrored (MY) to face east.
east_column_x = notch_x - gap - store_width
channel = 0.18 * width
west_column_x = east_column_x - channel - store_width
slot_low = gap
slot_high = height - gap - store_height
slots = [slot_high, (slot_low + slot_high) / 2, slot_low]

# Instance suffix, x, y, orientation (lower-left corner of the placed macro, um)
plan = [
    ("u_store.u_ram0.u_macro", west_column_x, slots[0], "MY"),
    ("u_store.u_ram1.u_macro", west_column_x, slots[1], "MY"),
    ("u_store.u_ram2.u_macro", west_column_x, slots[2], "MY"),
    ("u_store.u_ram3.u_macro", east_column_x, slots[0], "R0"),
    ("u_stats.u_ram_r.u_macro", east_column_x, slots[1], "R0"),
    ("u_stats.u_ram_p.u_macro", east_column_x, slots[2], "R0"),
    # Forward FFT lines, each in its branch's quadrant, facing the FFT east of it
    ("u_fft_a.u_line64.u_macro", 0.08 * width, 0.75 * height - line_height / 2, "MY"),
    ("u_fft_b.u_line64.u_macro", 0.08 * width, 0.25 * height - line_height / 2, "MY"),
    # South-east arm: weights beside the combiner at the inner corner
    ("u_weights.u_ram.u_macro", notch_x + 0.09 * width, notch_y - gap - store_height, "R0"),
    # Inverse FFT facing west to the combiner, error FFT back to back facing the error receiver
    ("u_ifft.u_line64.u_macro", 0.64 * width, 0.06 * height + short_height + 6.0, "R0"),
    ("u_ifft.u_line32.u_macro", 0.64 * width, 0.06 * height, "R0"),
    ("u_efft.u_line64.u_macro", 0.64 * width + line_width + 2 * halo, 0.06 * height + short_height + 6.0, "MY"),
    ("u_efft.u_line32.u_macro", 0.64 * width + line_width + 2 * halo, 0.06 * height, "MY"),
]

placed = set()
for suffix, x, y, orientation in plan:
    matches = [name for name in macros if name == suffix or name.endswith("." + suffix) or name.endswith("/" + suffix)]
    if len(matches) != 1:
        sys.exit(f"{suffix}: {len(matches)} macros match")
    name = matches[0]
    inst = macros[name]
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                         f"-orientation {orientation}")
    inst.setPlacementStatus("FIRM")
    placed.add(name)
unplaced = set(macros) - placed
if unplaced:
    sys.exit(f"macros without a place: {' '.join(sorted(unplaced))}")

# Pin-edge strips
# The halo is made by cutting the rows around each macro (tapcell below). The strip is a partial blockage so that the placer leaves room there for the read-data
# registers and the hold buffers that come later.
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    halo_dbu = int(halo * dbu)
    pins_west = inst.getOrient() == "R0"
    strip_width_dbu = int(strip * dbu)
    if pins_west:
        x_low, x_high = box.xMin() - halo_dbu - strip_width_dbu, box.xMin() - halo_dbu
    else:
        x_low, x_high = box.xMax() + halo_dbu, box.xMax() + halo_dbu + strip_width_dbu
    blockage = odb.dbBlockage_create(block, x_low, box.yMin(), x_high, box.yMax())
    blockage.setMaxDensity(strip_density * 100)
    print(f"{name:<28} {inst.getOrient():>3} ({box.xMin() / dbu:7.2f}, {box.yMin() / dbu:7.2f}) "
          f"pins {'west' if pins_west else 'east'}")

# Taps, with rows cut around each macro's halo
design.evalTclString(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
                     f"-halo_width_x {halo} -halo_width_y {halo}")

design.writeDb(odb_out)
