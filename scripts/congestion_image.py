# Congestion picture

import sys

import klayout.db as kdb
import klayout.lay as klay

# Lower bound of each band in percent of the tracks, with its colour
BANDS = [
    (0, 0xeef2f6, "below 25%"),
    (25, 0xf2d45c, "25 to 50%"),
    (50, 0xee8a2e, "50 to 75%"),
    (75, 0xc62020, "75% and above"),
]

# Read the tiles and outlines (klayout's -rd options set map and image)
print(f"image: reading {map}")
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("sbs_congestion")
band_layers = [layout.layer(number, 0) for number in range(1, len(BANDS) + 1)]
outline_layer = layout.layer(10, 0)
text_layer = layout.layer(11, 0)
tiles = 0
with open(map) as lines:
    for line in lines:
        kind, *fields = line.split()
        box = kdb.Box(*(int(value) for value in fields[:4]))
        if kind == "tile":
            usage = float(fields[4])
            band = max(index for index, (bound, _, _) in enumerate(BANDS) if usage >= bound)
            top.shapes(band_layers[band]).insert(box)
            tiles += 1
        elif kind in ("die", "partition"):
            top.shapes(outline_layer).insert(box)
        if kind == "partition":
            top.shapes(text_layer).insert(kdb.Text(fields[4], kdb.Trans(box.center().x - 8000, box.center().y)))
if tiles == 0:
    print(f"image: {map} holds no tiles")
    sys.exit(1)

# Add the legend below the die
die = top.bbox()
step = die.width() // len(BANDS)
for index, (_, _, label) in enumerate(BANDS):
    x = die.left + index * step
    y = die.bottom - 14000
    top.shapes(band_layers[index]).insert(kdb.Box(x, y, x + 8000, y + 8000))
    top.shapes(text_layer).insert(kdb.Text(label, kdb.Trans(x + 11000, y + 4000)))

# Draw the bands filled and the outlines hollow
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
styles = [(layer, color, 0) for layer, (_, color, _) in zip(band_layers, BANDS)]
styles += [(outline_layer, 0x000000, 1), (text_layer, 0x000000, 1)]
for layer, color, dither in styles:
    info = layout.get_info(layer)
    properties = klay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

width = 1000
height = int(width * top.bbox().height() / top.bbox().width())
view.save_image(image, width, height)
print(f"image: wrote {image} ({width} x {height}, {tiles} tiles)")
