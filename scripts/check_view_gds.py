# Read-back of the block's GDS: one top cell of the block's name, nothing
# outside the die of the routed DEF, and nothing on met5 or via4 at any level.
# Run as: klayout -zz -r scripts/check_view_gds.py -rd gds=G -rd cell=NAME -rd def=D
import re

import pya

names = globals()
failures = 0


def verdict(ok, what):
    global failures
    print(("PASS " if ok else "FAIL ") + what)
    failures += 0 if ok else 1


layout = pya.Layout()
layout.read(names["gds"])
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [names["cell"]], "top cells " + ", ".join(tops))
top = layout.cell(names["cell"])

# Die of the routed DEF
with open(names["def"]) as def_file:
    head = def_file.read(100000)
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
x1, y1, x2, y2 = (int(value) for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups())
die = pya.DBox(x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu)
extent = top.dbbox() if top else pya.DBox()
verdict(not extent.empty() and extent.inside(die), f"extent {extent} within the die {die}")

# met5 is 72 on every datatype and via4 is 71/44
upper = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == 72 or (info.layer, info.datatype) == (71, 44):
        upper += sum(1 for _ in top.begin_shapes_rec(index)) if top else 0
verdict(upper == 0, f"{upper} shapes on met5 and via4")

if failures:
    raise RuntimeError(f"check_view_gds: {failures} failures")
