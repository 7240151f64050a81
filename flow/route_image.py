"""Small PNG of a routed block, from its DEF and the kit's LEF views (klayout)."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1:3]
lef_files = [os.path.abspath(path) for path in sys.argv[3:]]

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

# Wiring on M4 to M7 over the cell and macro outlines, without the supply grid. M2 and M3 are
# left out, because at this scale they cover the whole core.
colors = {"M4": 0xd04040, "M5": 0xc0a020, "M6": 0x3060c0, "M7": 0x20a0b0}
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colors and info.name != "OUTLINE":
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.name} {info.layer}/{info.datatype}@1"
    if info.name == "OUTLINE":
        properties.frame_color = 0x808080
        properties.dither_pattern = 1
    else:
        properties.fill_color = colors[info.name]
        properties.frame_color = colors[info.name]
        properties.dither_pattern = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 520)
