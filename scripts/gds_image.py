# Layout picture of a GDS, drawn by KLayout with the platform's layer colours
#
# klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image=PNG [-rd layers=LYP] [-rd width=PIXELS]
#   [-rd show=19/0,20/0,...]
# Draws the layers named in show (by default the drawn metals M2 to M9 and the macro blockages of
# M4), with their colours from the layer file and the top cell expanded to its leaves.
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
show = set((globals().get("show") or "20/0,30/0,40/0,50/0,60/0,70/0,80/0,90/0,40/4").split(","))
shown = 0
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    source = f"{node.source_layer}/{node.source_datatype}"
    node.visible = source in show
    shown += node.visible
    it.next()
if not shown:
    sys.stderr.write(f"gds_image: none of the layers {sorted(show)} is in {layers}\n")
    sys.exit(1)
view.max_hier()
box = view.cellview(index).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, width, height)
print(f"gds_image: {image}, {width} x {height} pixels, top cell {view.cellview(index).cell_name}")
