"""Small PNG of a routed block, from its DEF and the kit's LEF views (klayout)."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, layer_properties = sys.argv[1:4]
lef_files = [os.path.abspath(path) for path in sys.argv[4:]]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.add_missing_layers()

# signal and clock wiring over the cell and macro outlines, without the supply grid
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "OUTLINE"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split("@")[0].strip() in shown
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 520)
