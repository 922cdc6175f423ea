#!/usr/bin/env python3
"""Picture of a placed or routed DEF with every standard cell coloured by unit.

Usage: unit_picture.py LAYOUT.def UNITS PICTURE.png

UNITS is the listing of scripts/area_accounting.py --units-out. The SRAMs
are drawn grey, placement blockages (halos and channel keep-outs) hatched
dark red, and each cell by its unit: the four merge tables' entries in
shades of red, their fold engines orange, band passes blue, forward
transforms cyan, registration and sums green, the rest of each lane olive,
intake and binning violet, verdict yellow, ring and registers white, and the
repair and hold buffers of any unit light grey where the class is asked for
instead (set CLASSES=1).
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, units_path, picture = sys.argv[1:4]
by_class = os.environ.get("CLASSES") == "1"

unit = {}
kind = {}
for line in open(units_path):
    name, label, cls = line.rstrip("\n").split("\t")
    unit[name] = label
    kind[name] = cls

sizes = {}
L = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
for lef in (L + "/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef", L + "/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef",
            L + "/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
            L + "/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"):
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

colours = [
    ("merge table: entries", 0xd03030), ("merge table: fold", 0xff9020), ("band pass", 0x3060ff),
    ("forward transform", 0x20d0d0), ("registration", 0x30c030), ("SRAM wrappers", 0xff60ff),
    ("control", 0x909020), ("intake and binning", 0x9040d0), ("verdict", 0xf0f020),
    ("ring and registers", 0xffffff),
]
class_colours = [
    ("repair buffer", 0x30c030), ("repair remap", 0x20d0d0), ("hold shift", 0xff9020), ("hold func", 0xf0f020),
    ("scan flop", 0x3060ff), ("clock tree", 0xffffff), ("logic", 0xd03030), ("synthesis buffer", 0xff60ff),
]

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("units")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
blockage_layer = layout.layer(3, 0)
palette = class_colours if by_class else colours
cell_layers = [layout.layer(10 + index, 0) for index in range(len(palette))]
other_layer = layout.layer(30, 0)
top.shapes(outline).insert(db.Box(*die))

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
pattern = re.compile(r"- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
for match in pattern.finditer(section):
    name, master, x, y, orient = match.groups()
    name = name.replace("\\", "")
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(box)
        continue
    cls = kind.get(name, "")
    if cls in ("fill", "tap", ""):
        continue
    key = cls if by_class else unit.get(name, "")
    layer = other_layer
    for index, (label, _) in enumerate(palette):
        if label in key:
            layer = cell_layers[index]
            break
    top.shapes(layer).insert(box)

blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
if blockages:
    for x1, y1, x2, y2 in re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1), re.S):
        top.shapes(blockage_layer).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
if index is None:
    path = picture + ".gds"
    layout.write(path)
    view.load_layout(path, True)
    os.remove(path)
view.max_hier()


def add(layer_index, colour, fill=True, dither=0):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer_index).layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither if fill else 1
    view.insert_layer(view.end_layers(), props)


add(outline, 0x808080, fill=False)
add(macro_layer, 0x606060)
add(blockage_layer, 0x801010, dither=5)
for index, (_, colour) in enumerate(palette):
    add(cell_layers[index], colour)
add(other_layer, 0x808080)
view.zoom_fit()
view.save_image(picture, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])))
print(f"unit picture: {picture}")
