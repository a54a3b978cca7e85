import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# placed design from the kit's abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "fakeregfile_64x64.lef"), os.path.join(platform, "fakeregfile_128x64.lef")]
config.produce_cell_outlines = True
config.read_lef_with_def = False
placed = db.Layout()
placed.read(def_path, options)
top = placed.top_cell()

macro_size = {"fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}

# one layer for each kind of object, drawn flat
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("lpcb")
layers = {name: picture.layer(number, 0, name) for number, name in
          enumerate(["outline", "cells", "taps", "clock", "macros"])}
canvas.shapes(layers["outline"]).insert(top.dbbox())
cell_area = db.Region()

# the cell abstracts draw no outline either, so each cell is marked by a
# row-high box at its origin
row_box = db.DBox(0, 0, 0.54, 0.27)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("fakeregfile"):
        # the abstracts draw nothing, so the box comes from the macro's size
        width, height = macro_size[name]
        outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        canvas.shapes(layers["macros"]).insert(outline)
    elif name.startswith("TAPCELL") or name.startswith("FILLER"):
        canvas.shapes(layers["taps"]).insert(row_box.transformed(instance.dcplx_trans))
    elif name.startswith("ICG"):
        canvas.shapes(layers["clock"]).insert(row_box.transformed(instance.dcplx_trans))
    else:
        cell_area.insert(db.Box(row_box.transformed(instance.dcplx_trans).to_itype(placed.dbu)))

# standard cells as one merged region, since single cells are below a pixel
canvas.shapes(layers["cells"]).insert(cell_area.sized(200).merged())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
colors = {"outline": 0x000000, "cells": 0x7fa7d9, "taps": 0xd0d0d0, "macros": 0xc0504d, "clock": 0x2e7d32}
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 1 if name == "outline" else 0
    node.width = 2 if name == "outline" else 1
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 600, 600)
