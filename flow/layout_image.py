# Picture of the final layout, for the README
# Run as: klayout -zz -rd gds=GDS -rd lyp=LAYER_PROPERTIES -rd image=PNG -r flow/layout_image.py
import re

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp, 0, False)
view.max_hier()

# Cells' own layers make the picture grey at this scale, so we show the routing and grid metal only.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = re.search(r"\bM[2-9] drawing", properties.name) is not None
    layer.next()

view.zoom_fit()
view.save_image(image, 800, 505)
