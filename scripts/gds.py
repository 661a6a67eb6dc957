# Final GDS from the routed DEF and the cell libraries' GDS (run by klayout -zz -r, with -rd arguments)
import collections
import os
import re
import sys

import pya

# Arguments: platform, def_file, technology_lef, macro_lefs, top, black_boxes (a regex), out
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
errors = 0


def error(text):
    global errors
    print(f"ERROR: {text}")
    errors += 1


# Masters and via references of the DEF
# A via is counted by its place in the wiring (the word after a point), not by its name, so a via
# that no LEF defines is counted too. Wires that extraction has ordered stack vias on one point
# ("( x y ) VIA23 VIA12").
keywords = {"(", "NEW", "+", ";", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP"}
masters = set()
def_vias = collections.Counter()
section = None
previous = None
with open(def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
            previous = None
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters.add(words[2])
        elif section in ("NETS", "SPECIALNETS"):
            for index, word in enumerate(words):
                if previous in (")", "via") and word not in keywords:
                    count = 1
                    if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                        count = int(words[index + 2]) * int(words[index + 4])
                    def_vias[word] += count
                    previous = "via"
                    continue
                previous = word

# Cell libraries by threshold voltage, as the masters' names show
flavours = set()
for master in masters:
    match = re.fullmatch(r".+_ASAP7_75t_([A-Z]+)", master)
    if match:
        flavours.add(match.group(1))
lefs = [technology_lef]
cell_gds = []
for flavour in sorted(flavours):
    lefs.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    cell_gds.append(os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds"))
for path in lefs + cell_gds:
    if not os.path.isfile(path):
        error(f"{path} not found")
if errors:
    sys.exit(1)
print(f"cell libraries: {' '.join(os.path.basename(path) for path in cell_gds)}")

# DEF with the platform's layer map
# LEF paths go in absolute. The .lyt names its LEF relative to the DEF's folder, and a via whose LEF
# is not found is dropped with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs + macro_lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the DEF reader are emptied and replaced by the libraries' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Top cell and its hierarchy alone
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))

allowed = re.compile(black_boxes)
black = []
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            black.append(cell.name)
        else:
            error(f"{cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        error(f"orphan cell {cell.name}")

# Vias against the DEF
gds_vias = collections.Counter()
instances = 0
for instance in final_top.each_inst():
    name = instance.cell.name
    size = instance.na * instance.nb if instance.is_regular_array() else 1
    if name.startswith("VIA_"):
        gds_vias[name[4:]] += size
    else:
        instances += size
for name in sorted(set(def_vias) | set(gds_vias)):
    if def_vias[name] != gds_vias[name]:
        error(f"via {name}: {def_vias[name]} in the DEF, {gds_vias[name]} in the GDS")
if not def_vias:
    error("the DEF places no via")

final.write(out)
print(f"{out}: {os.path.getsize(out) / 1e6:.1f} MB, {sum(1 for _ in final.each_cell())} cells, "
      f"{instances} instances, {sum(gds_vias.values())} vias of {len(gds_vias)} kinds")
print(f"black boxes: {' '.join(sorted(black)) or 'none'}")
print(f"{errors} errors")
sys.exit(1 if errors else 0)
