# Marker map of a detailed route: macros in grey, markers coloured by layer
#
# Run as: klayout -zz -r scripts/marker_picture.py -rd boxes=FILE -rd png=FILE [-rd size=900]
# where FILE comes from scripts/marker_map.tcl (MARKER_OUT.boxes)

import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file = globals().get("boxes")
png_file = globals().get("png")
width = int(globals().get("size", "900"))


def fail(message):
    # klayout -r returns 0 on SystemExit, so leave with status 1 directly
    print(f"FAIL marker_picture: {message}", file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


if not boxes_file or not png_file:
    fail("give -rd boxes=FILE -rd png=FILE")

colours = {"met1": 0xd62728, "met2": 0x1f77b4, "met3": 0x2ca02c, "met4": 0xff7f0e}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("markers")
layers = {}


def layer_index(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


# A marker is drawn at least 6 um wide and high, so that it shows at the map's scale
die = None
with open(boxes_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = box(fields[1:])
            # The die as a frame of four thin boxes
            for edge in (db.DBox(die.left, die.bottom, die.right, die.bottom + 2), db.DBox(die.left, die.top - 2, die.right, die.top),
                         db.DBox(die.left, die.bottom, die.left + 2, die.top), db.DBox(die.right - 2, die.bottom, die.right, die.top)):
                top.shapes(layer_index("die")).insert(edge)
        elif fields[0] == "macro" and len(fields) == 5:
            top.shapes(layer_index("macro")).insert(box(fields[1:]))
        elif fields[0] == "marker" and len(fields) == 6:
            area = box(fields[2:])
            centre = area.center()
            half_x = max(3.0, area.width() / 2)
            half_y = max(3.0, area.height() / 2)
            name = fields[1] if fields[1] in colours else "other"
            top.shapes(layer_index(name)).insert(db.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y))
        else:
            fail(f"line {number} not parsed: {line.strip()}")
if die is None:
    fail("no die box")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
for name, layer in sorted(layers.items(), key=lambda item: item[1]):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    if name == "die":
        props.frame_color = 0x000000
        props.fill_color = 0x000000
        props.dither_pattern = 0
    elif name == "macro":
        props.frame_color = 0x808080
        props.fill_color = 0xd0d0d0
        props.dither_pattern = 0
    else:
        colour = colours.get(name, 0x000000)
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(10, 10))
height = int(width * die.height() / die.width())
view.save_image(png_file, width, height)
print(f"marker_picture: {png_file}, {width} x {height}")
