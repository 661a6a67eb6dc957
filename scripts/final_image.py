"""Small PNG of a finished DEF for the hand-off record, drawn by KLayout.

Draws the cell rows, macros, placement blockages and the M8/M9 supply grid
as scripts/layout_image.py does, and puts a 3 um square over each signal
pin, coloured by the pin's group, so that the pin placement of each
revision can be told apart at 900 x 700 pixels:
br_ red, err_ orange, out_ green, scan_ violet, clk and rst_n black.
Each spare-cell group (instances spare_gNNN_*) gets a 4 um blue square
at the centre of its cells.

Usage: final_image.py DEF PNG  (TECH_LEF, SC_LEF and MACRO_LEFS from the environment)
Fails when the DEF has no signal pin or a pin it cannot read.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUPS = [
    ("br_", 0xc0392b),
    ("err_", 0xe67e22),
    ("out_", 0x1e8449),
    ("scan_", 0x7d3c98),
    ("", 0x000000),
]
MARK_UM = 3.0
SPARE_MARK_UM = 4.0
SPARE_COLOUR = 0x1f5fbf


def signal_pins(def_file):
    """Name and placed location (DEF units) of each signal pin, and the DEF's units."""
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"ERROR: {def_file} has no UNITS or PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+) ", entry)
        if not name:
            sys.exit(f"ERROR: unreadable pin entry in {def_file}: {entry[:80]}")
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not where:
            sys.exit(f"ERROR: signal pin {name.group(1)} is not placed in {def_file}")
        pins.append((name.group(1), int(where.group(1)), int(where.group(2))))
    if not pins:
        sys.exit(f"ERROR: no signal pin in {def_file}")
    return int(units.group(1)), pins


def spare_groups(def_file):
    """Centre (DEF units) of each spare-cell group's placed instances."""
    text = open(def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"ERROR: {def_file} has no COMPONENTS section")
    groups = {}
    for match in re.finditer(r"- spare_(g\d+)_\S+ \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section.group(1)):
        groups.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
    return {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for name, points in groups.items()}


def main():
    def_file, png = sys.argv[1], sys.argv[2]
    def_units, pins = signal_pins(def_file)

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
    cellview = view.cellview(0)
    layout = cellview.layout()
    top = cellview.cell
    sources = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}

    styles = [
        ("OUTLINE", 0x9fb7d9, 0xd6e2f2, 0),
        ("M4.OBS", 0x5a5a5a, 0xb0b0b0, 0),
        ("PLACEMENT_BLK", 0xe08a2c, 0xf3c48f, 2),
        ("M8", 0x7fbf7f, 0x7fbf7f, 1),
        ("M9", 0x7f9fbf, 0x7f9fbf, 1),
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

    # One marker layer per pin group, on layer numbers the kit does not use
    half = int(MARK_UM / layout.dbu / 2)
    scale = 1.0 / (def_units * layout.dbu)
    counts = {}
    for number, (prefix, colour) in enumerate(GROUPS):
        layer = layout.layer(db.LayerInfo(1000 + number, 0, f"pins_{prefix or 'other'}"))
        for name, x, y in pins:
            group = next(p for p, _ in GROUPS if name.startswith(p))
            if group != prefix:
                continue
            cx, cy = int(x * scale), int(y * scale)
            top.shapes(layer).insert(db.Box(cx - half, cy - half, cx + half, cy + half))
            counts[prefix or "other"] = counts.get(prefix or "other", 0) + 1
        node = lay.LayerPropertiesNode()
        node.source = f"{1000 + number}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    # Spare-cell groups
    groups = spare_groups(def_file)
    spare_half = int(SPARE_MARK_UM / layout.dbu / 2)
    layer = layout.layer(db.LayerInfo(1100, 0, "spares"))
    for x, y in groups.values():
        cx, cy = int(x * scale), int(y * scale)
        top.shapes(layer).insert(db.Box(cx - spare_half, cy - spare_half, cx + spare_half, cy + spare_half))
    node = lay.LayerPropertiesNode()
    node.source = "1100/0@1"
    node.frame_color = SPARE_COLOUR
    node.fill_color = SPARE_COLOUR
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 900, 700)
    print(f"final-image: {png} from {def_file}, signal pins " + ", ".join(f"{k} {v}" for k, v in counts.items())
          + f", {len(groups)} spare groups")


main()
