# Routed picture of xpic_tx
#
# Run as: klayout -zz -r scripts/routed_picture.py -rd gds=FILE -rd png=FILE [-rd size=900]

import os

import klayout.lay as lay

gds_file = globals().get("gds")
png_file = globals().get("png")
width = int(globals().get("size", "900"))
if not gds_file or not png_file:
    raise SystemExit("routed_picture: give -rd gds=FILE -rd png=FILE")

# Load the GDS with the platform's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyp"))
view.max_hier()

# Hide the met5 straps and the metal fill, which would cover the routing
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer == 72 or node.source_datatype == 28:
        node.visible = False
    iterator.next()
view.zoom_fit()

# Keep the die's aspect in the picture
box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print("routed_picture: %s, %d x %d" % (png_file, width, height))
