# Picture of the final layout, for the README
# Run as: klayout -zz -rd gds=GDS -rd lyp=LAYER_PROPERTIES -rd image=PNG -r flow/layout_image.py
import re

import pya

# Only the cells' diffusion is drawn. It fills the standard-cell rows and the channels and leaves
# the SRAMs white; any metal layer would cover the picture at this scale.
COLOURS = {
    "Active": 0x3c7d3c,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp, 0, False)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    match = re.search(r"\b(Active) drawing", properties.name)
    properties.visible = match is not None
    if match:
        colour = COLOURS[match.group(1)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 800, 505)
