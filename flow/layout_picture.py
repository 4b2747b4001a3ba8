# Routed layout picture

import pya

# Show the kit's layer colors for the routing layers and the macros' outlines
layout = pya.Layout()
layout.read(gds)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(layer_properties)

# Keep the metals' drawing layers, which show the trunks and the grid
# The kit names each entry "NUMBER / DATATYPE LAYER PURPOSE".
shown = globals().get("layers", "M2 M3 M4 M5 M6 M7 M8 M9").split()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    words = (properties.name or "").split()
    properties.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 632)
print("layout_picture: wrote " + image)
