# Picture of the final layout, for the README
# Run as: klayout -zz -rd gds=GDS -rd lyp=LAYER_PROPERTIES -rd image=PNG -r flow/layout_image.py
import re

import pya

# Routing layers in solid colours; the cells' own layers and M2, M3 turn the picture grey at this scale.
COLOURS = {
    "M4": 0x3060c0,
    "M5": 0xc04040,
    "M6": 0x40a040,
    "M7": 0xe09020,
    "M8": 0x909090,
    "M9": 0x606060,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp, 0, False)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    match = re.search(r"\b(M[4-9]) drawing", properties.name)
    properties.visible = match is not None
    if match:
        colour = COLOURS[match.group(1)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if match.group(1) not in ("M8", "M9") else 1
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 800, 505)
