# Citrine-SRP routed layout picture

import os

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/citrine_srp")
source = os.path.join(build_dir, "final", "citrine_srp.gds")
target = os.path.join(build_dir, "reports", "routed.png")

# Show met1 to met5 only, each in one color
colors = {(68, 20): 0x3050c0, (69, 20): 0xc03030, (70, 20): 0x30a030, (71, 20): 0xc0a000, (72, 20): 0x808080}
view = lay.LayoutView()
view.load_layout(source, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in colors
    if key in colors:
        properties.fill_color = colors[key]
        properties.frame_color = colors[key]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

# Write the whole die
view.zoom_fit()
view.save_image(target, 700, 900)
print(f"routed_picture: {target}")
