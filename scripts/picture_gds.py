import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]
width = int(sys.argv[4])
shown = set(sys.argv[5].split(","))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# LAYERS
layer = view.begin_layers()
while not layer.at_end():
    layer.current().visible = layer.current().name in shown
    layer.next()

# PICTURE
box = view.cellview(index).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture, width, height)
