"""Small PNG of the ECO region: the new cells and the rerouted nets over the routed block (klayout)."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, nets_file = sys.argv[1:4]
lef_files = [os.path.abspath(path) for path in sys.argv[4:]]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False
options.lefdef_config.net_property_name = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.clear_layers()
layout = view.cellview(0).layout()
top = layout.top_cell()

# rerouted nets, one per line, and the frame around their wires
nets = {line.strip() for line in open(nets_file) if line.strip()}
if not nets:
    sys.exit(f"region_image: {nets_file} names no net")
frame = db.Box()
found = set()
ECO = layout.layer(1000, 0, "ECO")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not info.name.startswith("M") or index == ECO:
        continue
    for shape in top.shapes(index).each():
        name = shape.property(1)
        if name in nets:
            found.add(name)
            frame += shape.bbox()
            top.shapes(ECO).insert(shape.bbox())
missing = nets - found
if missing:
    sys.exit(f"region_image: no wires for {sorted(missing)}")
frame = frame.enlarged(int(3 / layout.dbu))

# other wiring pale, the rerouted nets dark, cell outlines grey
pale = {"M2": 0xe0c0c0, "M3": 0xc0d0e0, "M4": 0xe0d0a0, "M5": 0xd0e0c0, "M6": 0xc8c8e8, "M7": 0xc0e0e0}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in pale and info.name != "OUTLINE":
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.name} {info.layer}/{info.datatype}@1"
    if info.name == "OUTLINE":
        properties.frame_color = 0x909090
        properties.dither_pattern = 1
    else:
        properties.fill_color = pale[info.name]
        properties.frame_color = pale[info.name]
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "ECO 1000/0@1"
properties.fill_color = 0xc02020
properties.frame_color = 0x801010
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(db.DBox(frame.left * layout.dbu, frame.bottom * layout.dbu,
                      frame.right * layout.dbu, frame.top * layout.dbu))
view.save_image(image_file, 900, 600)
print(f"region_image: {len(nets)} nets in the frame {frame.left * layout.dbu:.1f} {frame.bottom * layout.dbu:.1f} "
      f"{frame.right * layout.dbu:.1f} {frame.top * layout.dbu:.1f} um")
