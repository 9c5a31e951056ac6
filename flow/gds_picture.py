import sys

import klayout.lay as lay

gds, png = sys.argv[1:3]

# Signal layers M3 to M7 and the die outline. M1, M2 and the M8 and M9 mesh would cover
# the whole die and hide the wiring.
LAYERS = [
    ("M3", 30, 0x20c020),
    ("M4", 40, 0xff3030),
    ("M5", 50, 0xe0c000),
    ("M6", 60, 0xe040e0),
    ("M7", 70, 0x00d0d0),
    ("outline", 235, 0xffffff),
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()

for name, number, color in LAYERS:
    props = lay.LayerProperties()
    props.source = "%d/0@1" % number
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1800, 920)
