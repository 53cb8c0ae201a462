# Picture of the placed eland_subcore from its DEF (KLayout)
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x128.lef",
)]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"
options.lefdef_config.macro_resolution_mode = 1
source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# One box per instance on a layer of its kind, with the pins and M6 straps,
# so that the picture shows the floorplan and nothing of the cells' insides.
picture_layout = db.Layout()
picture_layout.dbu = source.dbu
canvas = picture_layout.create_cell("floorplan")
kinds = {
    "cells": (1, 0x9090a0, 0),
    "taps": (2, 0x30a030, 0),
    "macros": (3, 0x2040c0, 0),
    "straps": (4, 0xe0a000, 0),
    "pins": (5, 0xd02020, 0),
    "outline": (6, 0x000000, 1),
}
layers = {kind: picture_layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}

for instance in top.each_inst():
    name = instance.cell.name
    kind = "macros" if name.startswith("fake") else "taps" if name.startswith("TAPCELL") else "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())
canvas.shapes(layers["outline"]).insert(top.bbox())
for info, kind in ((db.LayerInfo(20, 2), "pins"), (db.LayerInfo(22, 0), "straps")):
    index = source.find_layer(info)
    if index is not None:
        canvas.shapes(layers[kind]).insert(top.shapes(index))

view = lay.LayoutView()
view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (number, color, pattern) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2000, 1200)
