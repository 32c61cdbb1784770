"""Draw the boxes from layout_boxes.py as a small PNG, with optional markers.

Run as: $PYTHON_EXE scripts/layout_image.py BOXES PNG [MARKERS]
MARKERS holds rectangles in um (x1 y1 x2 y2 per line), such as overflowed
routing tiles, drawn in red over the layout.
"""

import sys

import klayout.db as kdb
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
markers = sys.argv[3] if len(sys.argv) > 3 else None

drawing = kdb.Layout()
drawing.dbu = 0.001
cell = drawing.create_cell("picture")
styles = {
    "die": (0xffffff, 0x000000),
    "cell": (0x8fb3d9, 0x8fb3d9),
    "macro": (0x6e6e6e, 0x3c3c3c),
    "pin": (0x2e7d32, 0x2e7d32),
    "marker": (0xd0021b, 0xd0021b),
}
layers = {kind: drawing.layer(number + 1, 0) for number, kind in enumerate(styles)}


def insert(kind, values, grow=0.0):
    x1, y1, x2, y2 = (float(value) for value in values)
    box = kdb.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow)
    cell.shapes(layers[kind]).insert(box)


with open(boxes) as listing:
    for line in listing:
        kind, *values = line.split()
        insert(kind, values, {"pin": 0.4, "marker": 0.6}.get(kind, 0.0))
if markers:
    with open(markers) as listing:
        for line in listing:
            values = line.split()
            if len(values) == 4:
                insert("marker", values, 0.3)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(drawing, True)
colours = {(number + 1): style for number, style in enumerate(styles.values())}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    fill, frame = colours[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    iterator.next()
view.max_hier()
view.zoom_fit()
die = cell.dbbox()
width = 900
height = round(width * die.height() / die.width())
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height}")
