"""Draw the placement of prach as a PNG, flops coloured by unit and the
cells of a functional ECO (named eco_*) in magenta.

The input is the text that scripts/dump_placement.tcl writes. Run with the
KLayout Python module:
    $PYTHON_EXE scripts/layout_picture.py PLACEMENT_TXT PNG
"""
import sys

import klayout.db as db
import klayout.lay as lay

placement_path, png_path = sys.argv[1], sys.argv[2]

# Units in data-flow order, north to south
units = [
    ("u_ingress", 0xe41a1c), ("u_rx_regs", 0xfb9a99), ("u_occasion_buffer", 0xff7f00),
    ("u_passthrough", 0x000000), ("u_scheduler", 0x6a3d9a), ("u_root_gen", 0xcab2d6),
    ("u_correlator", 0x33a02c), ("u_ifft", 0x1f78b4), ("u_detector", 0xb15928),
    ("u_report_queue", 0xffd92f), ("u_core_regs", 0xa6cee3), ("u_regport", 0x8dd3c7),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("prach")
layer_die = layout.layer(1, 0)
layer_cell = layout.layer(2, 0)
layer_macro = layout.layer(3, 0)
layer_other_flop = layout.layer(4, 0)
layer_eco = layout.layer(5, 0)
unit_layers = {name: layout.layer(10 + index, 0) for index, (name, _) in enumerate(units)}

with open(placement_path) as placement:
    for line in placement:
        fields = line.split()
        if fields[0] == "DIE":
            top.shapes(layer_die).insert(db.DBox(0, 0, float(fields[1]), float(fields[2])))
            continue
        name, kind = fields[0], fields[1]
        x, y, width, height = (float(value) for value in fields[2:6])
        box = db.DBox(x, y, x + width, y + height)
        if kind == "macro":
            top.shapes(layer_macro).insert(box)
        elif kind == "flop":
            unit = name.split(".")[0]
            top.shapes(unit_layers.get(unit, layer_other_flop)).insert(box)
        elif kind == "cell" and name.startswith("eco_"):
            top.shapes(layer_eco).insert(box)
        elif kind == "cell":
            top.shapes(layer_cell).insert(box)

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def add_layer(layer_index, color, frame=None):
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer_index
    props.source_cellview = index
    props.fill_color = color
    props.frame_color = color if frame is None else frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)


add_layer(layer_die, 0xffffff, 0x000000)
add_layer(layer_cell, 0xdddddd)
add_layer(layer_other_flop, 0x999999)
for name, color in units:
    add_layer(unit_layers[name], color)
add_layer(layer_macro, 0x404040, 0x000000)
add_layer(layer_eco, 0xe7298a)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 700, 840)
