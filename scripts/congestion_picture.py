#!/usr/bin/env python3
"""Picture of global-route overflow over the macros of a placed DEF."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, congestion_path, mouths_path, picture = sys.argv[1:5]

text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
sizes = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
mouths = layout.layer(3, 0)
overflow = layout.layer(4, 0)
top.shapes(outline).insert(db.Box(*die))

# Macros, by their master size and orientation
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (sky130_sram_\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(macros).insert(db.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu)))

for line in open(mouths_path):
    x1, y1, x2, y2 = (float(value) for value in line.split()[2:6])
    top.shapes(mouths).insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))

for x1, y1, x2, y2 in re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(congestion_path).read()):
    box = db.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(6.9, 6.9)
    top.shapes(overflow).insert(box.to_itype(layout.dbu))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for layer, color, pattern in ((outline, 0x000000, 1), (macros, 0x7f7f7f, 5), (mouths, 0x2060ff, 1), (overflow, 0xff0000, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 1000)
