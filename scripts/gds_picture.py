"""Draws a GDS into a PNG with KLayout, for the routed layout pictures in runs/.

usage: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]
       [-rd hide=LAYER,LAYER] [-rd box=X0,Y0,X1,Y1]
box is a window in micrometres for a close-up; without it the whole cell is
drawn. Layers are drawn in KLayout's default colours, without a layer properties file;
hide names GDS layer numbers to leave out (all their datatypes), such as the
power mesh.
"""
import sys

import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    sys.exit("gds_picture: give -rd gds=FILE -rd png=FILE")
width = int(globals().get("width", "1200"))
window = str(globals().get("box", "")).strip()

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
hidden = [int(n) for n in str(globals().get("hide", "")).split(",") if n.strip()]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
if window:
    corners = [float(n) for n in window.split(",")]
    if len(corners) != 4 or corners[2] <= corners[0] or corners[3] <= corners[1]:
        sys.exit("gds_picture: box wants X0,Y0,X1,Y1 with X1 > X0 and Y1 > Y0")
    box = pya.DBox(*corners)
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print("gds_picture: wrote %s (%d x %d)" % (png, width, height))
