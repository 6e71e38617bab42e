# Placement picture

import klayout.db as kdb
import klayout.lay as klay

STYLE = {
    "blockage": (0xf0c060, 5),
    "logic": (0x8fb3d9, 0),
    "buffer": (0x2e7d32, 0),
    "flop": (0x1f3f7a, 0),
    "spare": (0xd02020, 0),
    "macro": (0x9e9e9e, 0),
    "pin": (0xd02020, 0),
    "die": (0x000000, 1),
}

# Read the outlines (klayout's -rd options set map, image and title)
print(f"image: reading {map}")
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(title)
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(STYLE, 1)}
with open(map) as lines:
    for line in lines:
        kind, *box = line.split()
        if kind in layers:
            x0, y0, x1, y1 = (int(value) for value in box)
            # Widen the pins, which are too small to show
            if kind == "pin":
                x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
            top.shapes(layers[kind]).insert(kdb.Box(x0, y0, x1, y1))

# Draw each kind in its own color
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, (color, dither)) in enumerate(STYLE.items(), 1):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

die = top.bbox()
width = 1000
height = max(200, int(width * die.height() / die.width()))
view.save_image(image, width, height)
print(f"image: wrote {image} ({width} x {height})")
