"""Small PNG of revision 3's routed block with the spare islands marked, from its DEF and the
kit's LEF views (klayout).

usage: island_image.py FINAL.def IMAGE.png LEF...
Standard islands are framed in black, fast islands in magenta, each by a square 3 um larger
than its cells' extent, so that an island of 2 um shows at this scale.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1:3]
lef_files = [os.path.abspath(path) for path in sys.argv[3:]]

text = open(def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    sys.exit(f"island_image: {def_file} has no UNITS line")
scale = float(units.group(1))
islands = {}
for match in re.finditer(r"^\s*- spare_([a-z]\d+)_\S+ \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    name, x, y = match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale
    islands.setdefault(name, []).append((x, y))
if not islands:
    sys.exit(f"island_image: {def_file} holds no spare_* cell")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.clear_layers()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = {"s": layout.layer(db.LayerInfo(1001, 0, "ISLANDS")), "f": layout.layer(db.LayerInfo(1002, 0, "FAST"))}
for name, points in islands.items():
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    half = max(max(xs) - min(xs), max(ys) - min(ys)) / 2 + 3.0
    layer = marks["f" if name.startswith("f") else "s"]
    top.shapes(layer).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))

# Wiring on M4 to M7 over the cell and macro outlines, as in the other pictures, then the islands.
colors = {"M4": 0xd04040, "M5": 0xc0a020, "M6": 0x3060c0, "M7": 0x20a0b0}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.name} {info.layer}/{info.datatype}@1"
    if info.name == "OUTLINE":
        properties.frame_color = 0x808080
        properties.dither_pattern = 1
    elif info.name in colors:
        properties.fill_color = colors[info.name]
        properties.frame_color = colors[info.name]
        properties.dither_pattern = 2
    elif info.name in ("ISLANDS", "FAST"):
        continue
    else:
        continue
    view.insert_layer(view.end_layers(), properties)
for name, color in (("ISLANDS", 0x000000), ("FAST", 0xe000e0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name} {1001 if name == 'ISLANDS' else 1002}/0@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 520)
print(f"island_image: {len(islands)} islands marked in {image_file}")
