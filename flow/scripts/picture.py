import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture, layer_map, layer_props = sys.argv[1:5]
lef_files = sys.argv[5:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = layer_map
options.lefdef_config.macro_resolution_mode = 1
# the supply grid would hide the cells and channels under it
options.lefdef_config.produce_special_routing = False
layout = db.Layout()
layout.read(def_file, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.load_layer_props(layer_props)
# the supply straps on the top metals would hide the cells and channels under them
for layer in view.each_layer():
    if layer.source_layer in (126, 134) or "TopMetal" in layer.name:
        layer.visible = False
view.max_hier()
view.zoom_fit()

# about 640 pixels on the long side, in the layout's own proportions
box = layout.top_cell().dbbox()
scale = 640 / max(box.width(), box.height())
view.save_image(picture, max(120, round(box.width() * scale)), max(120, round(box.height() * scale)))
