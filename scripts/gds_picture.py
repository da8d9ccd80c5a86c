# Picture of a merged GDS

# Run as: klayout -zz -rd gds=FILE -rd image=PNG [-rd width=PIXELS] -r scripts/gds_picture.py
import sys

import pya

width = int(globals().get("width", 1600))  # noqa: F821
print(f"gds_picture: {gds} -> {image}")  # noqa: F821

# load the layout, every level of the hierarchy shown
view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# hide the supply straps above M7, which cover the cells
layout = view.cellview(0).layout()
hidden = 0
for layer in view.each_layer():
    if layer.source_layer in (80, 81, 90):
        layer.visible = False
        hidden += 1
print(f"gds_picture: {hidden} layers of M8, M9 and their vias hidden")

# draw the whole die
view.zoom_fit()
top = layout.top_cell()
if top is None:
    print("gds_picture: the layout has no single top cell")
    sys.exit(1)
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)  # noqa: F821
print(f"gds_picture: wrote {image}, {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
