# Routed layout picture, drawn from a GDS
# klayout's -rd options set gds (the stream), image (the PNG), title and
# top (the highest signal metal, M7 unless given). The signal metals from M2
# up to it are drawn over each other, lowest first; the supply straps above
# are left out, since they would cover the rest. The bank routes up to M6,
# so its picture is drawn with top=M6.

import klayout.db as kdb
import klayout.lay as klay

METALS = [
    ("M2", 20, 0x9ec5e8),
    ("M3", 30, 0x7fb77e),
    ("M4", 40, 0xe0b050),
    ("M5", 50, 0xd07070),
    ("M6", 60, 0x9a7fc0),
    ("M7", 70, 0x303030),
]

try:
    top
except NameError:
    top = "M7"
names = [name for name, _, _ in METALS]
if top not in names:
    raise RuntimeError(f"image: top metal {top} is not one of {', '.join(names)}")
METALS = METALS[: names.index(top) + 1]

print(f"image: reading {gds}")
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
view.clear_layers()
for name, number, color in METALS:
    if layout.find_layer(number, 0) is None:
        raise RuntimeError(f"image: {gds} has no {name} ({number}/0)")
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

die = layout.top_cell().bbox()
width = 1000
height = max(200, int(width * die.height() / die.width()))
view.save_image(image, width, height)
print(f"image: wrote {image} ({width} x {height})")
