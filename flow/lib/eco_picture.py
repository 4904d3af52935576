# ------------------------------------------------------------------
#  eco_picture.py    the ECO's new cells on the routed top
# ------------------------------------------------------------------

# Draws the top's centre region from its GDS, with M2 and M3, and the
# outline of each new cell (boxes in um, one line a cell: name x0 y0 x1
# y1) filled in black on a layer of their own

import os
import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
marker = layout.layer(1000, 0)
boxes = []
with open(boxes_file) as lines:
    for line in lines:
        name, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        boxes.append(box)
        top.shapes(marker).insert(box)
if not boxes:
    raise SystemExit("eco_picture: no new cells")

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
for source, colour in (("20/0", 0x9db7ec), ("30/0", 0x9fd3ae), ("1000/0", 0x000000)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

left = min(box.left for box in boxes) - 5
right = max(box.right for box in boxes) + 5
bottom = min(box.bottom for box in boxes) - 5
top_edge = max(box.top for box in boxes) + 5
view.zoom_box(pya.DBox(left, bottom, right, top_edge))
width = 1400
height = max(300, int(width * (top_edge - bottom) / (right - left)))
view.save_image(os.path.join(out, "eco_cells.png"), width, height)
