# Layout picture

import os
import pya

def_file = def_file  # noqa: F821 (given with -rd)
lefs = lef_files.split()  # noqa: F821
layer_map = layer_map  # noqa: F821
layer_properties = layer_properties  # noqa: F821
image = image  # noqa: F821

# Read the placed design with the kit's views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Show cell outlines, the Metal5 and TopMetal1 grid and the ports
shown = {(189, 4), (67, 0), (126, 0), (10, 2), (30, 2)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = (node.source_layer, node.source_datatype) in shown
    view.set_layer_properties(layers, node)
    layers.next()

# Draw the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(image, 1500, 1000)
print(f"image: wrote {image} ({os.path.getsize(image)} bytes)")
