# ------------------------------------------------------------------
#  picture.py    layout picture of a placed level
# ------------------------------------------------------------------

import os
import pya

# Fill and frame colours of each kind of box, drawn in this order
styles = {
    "die":    (0xffffff, 0x000000),
    "tap":    (0xd0d0d0, 0xd0d0d0),
    "cell":   (0x9fb6cd, 0x9fb6cd),
    "flop":   (0x4f7942, 0x4f7942),
    "buffer": (0xe8a33d, 0xe8a33d),
    "macro":  (0x2e5e8c, 0x10304f),
    "pin":    (0xd02020, 0xd02020),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {kind: layout.layer(100 + number, 0) for number, kind in enumerate(styles)}

# Pins are widened so that they show at the picture's scale
with open(os.path.join(out, "placed_boxes.txt")) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if kind == "pin":
            box = box.enlarged(0.15, 0.15)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{100 + list(styles).index(kind)}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

die = top.dbbox()
width = 1600
height = max(300, int(width * die.height() / die.width()))
view.save_image(os.path.join(out, "placed.png"), width, height)
