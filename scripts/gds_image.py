# Layout picture of a GDS, drawn by KLayout with the platform's layer colours
#
# klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image=PNG [-rd layers=LYP] [-rd width=PIXELS]
# Draws every layer that the layer file lists, with the top cell expanded to its leaves.
import os
import sys

import pya

gds = globals().get("gds")
image = globals().get("image")
if not gds or not image:
    sys.stderr.write("gds_image: give -rd gds=FILE -rd image=PNG\n")
    sys.exit(1)
layers = globals().get("layers") or os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
width = int(globals().get("width") or 2400)
if not os.path.isfile(gds) or not os.path.isfile(layers):
    sys.stderr.write(f"gds_image: missing {gds if not os.path.isfile(gds) else layers}\n")
    sys.exit(1)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
box = view.cellview(index).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, width, height)
print(f"gds_image: {image}, {width} x {height} pixels, top cell {view.cellview(index).cell_name}")
