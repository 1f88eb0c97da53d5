import sys

import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]

# signal layers of the kit's GDS, lower layers first; the M8 and M9 grid
# would cover the rest
layers = [
    ("M2", 20, 0x3060c0),
    ("M3", 30, 0x30a050),
    ("M4", 40, 0xc09020),
    ("M5", 50, 0xc04040),
    ("M6", 60, 0x9040c0),
    ("M7", 70, 0x20a0a0),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in layers:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 820)
print(f"routed_image: {image}")
