# Placement picture of xpic_tx
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd size=900]

import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = globals().get("def")
png_file = globals().get("png")
width = int(globals().get("size", "900"))
if not def_file or not png_file:
    raise SystemExit("layout_picture: give -rd def=FILE -rd png=FILE")

# Draw macros as outlines and standard cells solid; synthesis leaves most gates without their unit's name
styles = [
    ("macro", "#1f3d7a", 1, 2),
    ("cell", "#5aa469", 0, 0),
]

# Read the masters' sizes from the LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
sizes = {}
for lef in (os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
            os.path.join(sram, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
            os.path.join(sram, "sky130_sram_2kbyte_1rw1r_32x512_8.lef")):
    text = open(lef).read()
    for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END \1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
print("layout_picture: %d masters" % len(sizes))

# Read the die and the placed components
text = open(def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_um for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section)
print("layout_picture: %d components" % len(placed))

# Draw one box per component on its unit's layer
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xpic_tx")
layers = [layout.layer(index, 0) for index in range(len(styles))]
outline = layout.layer(len(styles), 0)
top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
for name, master, x, y, orient in placed:
    if master not in sizes or re.search("tapvpwrvgnd|__fill|__decap", master):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left = float(x) / units_per_um
    bottom = float(y) / units_per_um
    index = 0 if master.startswith("sky130_sram") else 1
    top.shapes(layers[index]).insert(db.DBox(left, bottom, left + cell_width, bottom + cell_height))

# Render the layers, macros hollow and cells solid
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, (kind, colour, pattern, line) in enumerate(styles):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0" % index
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = pattern
    props.width = line
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "%d/0" % len(styles)
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = max(1, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(png_file, width, height)
print("layout_picture: wrote", png_file, width, "x", height)
