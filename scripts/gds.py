# Final GDS from the routed DEF and the cell libraries' GDS (run by klayout -zz -r, with -rd arguments)
import re
import sys

import pya

# Arguments: tech, def_file, lefs, cell_gds, top, black_boxes (a regex), out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths go in absolute, so the vias of the DEF are found wherever it is streamed from.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the DEF reader are emptied and replaced by the libraries' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# Top cell and its hierarchy alone
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(black_boxes)
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"ERROR: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

final.write(out)
print(f"{out}: {sum(1 for _ in final.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
