"""Draws a placed or routed flow database (its DEF) as a PNG for the README.

Cells are drawn as filled boxes by kind (standard cells, SRAM macros, pads)
over the TopMetal grid, which reads better at die scale than the cells'
own abstracts. Routed clock nets are drawn on top, the clk_core trunk,
branch roots and spines apart from the trees.

Usage: python picture.py DEF PNG
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                    "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(platform, "sg13g2_io.lef"),
    os.path.join(platform, "bondpad_70x70.lef"),
    sram,
]
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Boxes by kind, and the grid layers as they are
picture = db.Layout()
picture.dbu = source.dbu
picture_top = picture.create_cell("cat_chip")
kinds = ["die", "cells", "macros", "pads", "TopMetal1", "TopMetal2", "clock", "trunk"]
layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(kinds)}

# The DEF reader leaves the LEF macros as empty ghost cells, so their
# outlines come from the SIZE statements of the LEF files.
sizes = {}
for lef in options.lefdef_config.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

picture_top.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    outline = instance.dcplx_trans * db.DBox(0, 0, width, height)
    if name.startswith("RM_IHPSG13"):
        kind = "macros"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pads"
    else:
        kind = "cells"
    picture_top.shapes(layers[kind]).insert(outline)
# Clock nets by name: the trunk, branch roots and spines, the tree
# builder's nets, the nets behind gates and muxes, and those of our own
# balancing steps
trunk = re.compile(r"^clk_core_trunk_|^clk_core$|^clk_core_root_|^clk_core_spine_")
clock = re.compile(r"^clknet_|^clk_core_|^clock_|_clk$|clk_half|_muxed$")
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name in ("TopMetal1", "TopMetal2"):
        picture_top.shapes(layers[name]).insert(top.shapes(index))
    elif name in ("Metal2", "Metal3", "Metal4", "Metal5"):
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net is None:
                continue
            net = str(net).replace("\\", "")
            if trunk.search(net):
                picture_top.shapes(layers["trunk"]).insert(shape)
            elif clock.search(net):
                picture_top.shapes(layers["clock"]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)

styles = {
    "die": (0x000000, 1, False),
    "cells": (0x3a3a3a, 0, True),
    "macros": (0x2a9d8f, 0, True),
    "pads": (0xd4a017, 0, True),
    "TopMetal1": (0xd62828, 5, True),
    "TopMetal2": (0x1d4ed8, 5, True),
    "clock": (0x7fdbff, 0, True),
    "trunk": (0xff4fd8, 0, True),
}
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    kind = kinds[props.source_layer - 1]
    color, dither, filled = styles[kind]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither if filled else 1
    props.transparent = kind.startswith("TopMetal")
    props.width = 5 if kind == "trunk" else 1
    view.set_layer_properties(layer, props)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1600)
