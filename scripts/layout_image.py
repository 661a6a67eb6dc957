"""Small PNG of a placed DEF, drawn by KLayout: cells, macros, blockages, main straps and pins."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.clear_layers()
layout = view.cellview(0).layout()
sources = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}

# Layer, frame colour, fill colour, dither pattern (0 solid, 1 hollow)
styles = [
    ("OUTLINE", 0x9fb7d9, 0xd6e2f2, 0),
    ("M4.OBS", 0x5a5a5a, 0xb0b0b0, 0),
    ("PLACEMENT_BLK", 0xe08a2c, 0xf3c48f, 2),
    ("M8", 0x7fbf7f, 0x7fbf7f, 1),
    ("M9", 0x7f9fbf, 0x7f9fbf, 1),
    ("M4.PIN", 0xc0392b, 0xc0392b, 0),
    ("M5.PIN", 0xc0392b, 0xc0392b, 0),
]
for name, frame, fill, pattern in styles:
    if name not in sources:
        continue
    info = sources[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 700)
