# Placement picture

import pya

colors = {
    "die": (0x404040, 1),
    "blockage": (0xd04040, 5),
    "channel": (0xe09020, 9),
    "cell": (0x4070c0, 0),
    "flop": (0x30a050, 0),
    "buffer": (0xa040c0, 0),
    "macro": (0x707070, 0),
    "pin": (0xe06000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
numbers = {kind: index + 1 for index, kind in enumerate(colors)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}

# Read the boxes that the check wrote, in database units
with open(boxes) as stream:
    for line in stream:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (color, pattern) in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % numbers[kind]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 515)
print("picture: wrote " + image)
