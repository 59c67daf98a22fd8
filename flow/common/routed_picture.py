# Layout picture of a routed level

import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Show the cells' outlines and the metal layers with the kit's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
view.max_hier()

# Keep the routing layers M2 to M7 and the cell boundaries, drawn as frames
shown = {20, 30, 40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    props.visible = props.source_layer in shown and props.source_datatype == 0 or props.source_layer == 100
    props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width()) if box.width() else width
view.save_image(png_file, width, height)
print(f"picture: {png_file}, {width} x {height}")
