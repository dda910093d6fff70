# ----------------------------------------------------------------------------
# layout_picture.py: PNG of the kmb placement, coloured by unit
# ----------------------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/layout_picture.py BOXES PNG
# BOXES is written by scripts/picture_boxes.tcl from a database.
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path = sys.argv[1]
png_path = sys.argv[2]

# Unit colours, by instance name prefix
units = [
    ("u_writer", 0xe67e22),
    ("g_bank", 0x16a085),
    ("u_pointers", 0x2980b9),
    ("u_comparators", 0x8e44ad),
    ("u_queue", 0xc0392b),
    ("u_compactor", 0xd35400),
    ("u_fifo", 0x27ae60),
    ("u_control", 0x7f8c8d),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kmb")
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
other_layer = layout.layer(102, 0)
unit_layers = [layout.layer(1 + index, 0) for index in range(len(units))]

with open(boxes_path) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            scale = 1000.0 / int(fields[5])
            box = db.Box(*[int(int(value) * scale) for value in fields[1:5]])
            top.shapes(die_layer).insert(box)
            continue
        name, kind = fields[0], fields[1]
        box = db.Box(*[int(int(value) * 1000.0 / 1000.0) for value in fields[2:6]])
        if kind == "BLOCK":
            layer = macro_layer
        else:
            layer = other_layer
            for index, (prefix, _) in enumerate(units):
                if name.startswith(prefix):
                    layer = unit_layers[index]
                    break
        top.shapes(layer).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

def add(layer_index, colour, dither, frame=None):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer_index}/0"
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

add(100, 0xffffff, 1, 0x000000)
add(102, 0xbdc3c7, 0)
for index, (_, colour) in enumerate(units):
    add(1 + index, colour, 0)
add(101, 0x34495e, 0, 0x000000)
view.zoom_fit()
view.save_image(png_path, 1000, 520)
print(f"layout_picture: wrote {png_path}")
