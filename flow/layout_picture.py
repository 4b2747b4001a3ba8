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
# The kit's stipples wash out at this size, so each metal gets a strong color of its own.
colors = {"M2": 0x2060c0, "M3": 0x20a040, "M4": 0xd08000, "M5": 0xc02060, "M6": 0x8040c0,
          "M7": 0x008080, "M8": 0x606060, "M9": 0x303030}
shown = globals().get("layers", "M2 M3 M4 M5 M6 M7 M8 M9").split()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    words = (properties.name or "").split()
    properties.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    if properties.visible and words[3] in colors:
        properties.fill_color = colors[words[3]]
        properties.frame_color = colors[words[3]]
        properties.dither_pattern = 1
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1011)
print("layout_picture: wrote " + image)
