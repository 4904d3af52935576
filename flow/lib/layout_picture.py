# ------------------------------------------------------------------
#  layout_picture.py    pictures of a routed level from its GDS
# ------------------------------------------------------------------

import os
import pya

# Metal layers of the kit's layer map, lowest first, with their colours
metals = [
    ("M1", 19, 0x8c8c8c),
    ("M2", 20, 0x3a6fd8),
    ("M3", 30, 0x2e9e4f),
    ("M4", 40, 0xe0902a),
    ("M5", 50, 0xd03a3a),
    ("M6", 60, 0x8e44ad),
    ("M7", 70, 0x1aa3a3),
]

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.clear_layers()
for name, number, colour in metals:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 5
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Whole level
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1600
height = max(400, int(width * box.height() / box.width()))
view.save_image(os.path.join(out, f"{stem}.png"), width, height)

# A 20 um window in the middle of the south edge, where the operand
# stream leaves
middle = box.center().x
view.zoom_box(pya.DBox(middle - 10, box.bottom, middle + 10, box.bottom + 20))
view.save_image(os.path.join(out, f"{stem}_detail.png"), 1200, 1200)
