# Stream a routed DEF to GDS with the kit's cell and SRAM layouts.
# Run as: klayout -zz -r scripts/def_to_gds.py -rd def=D -rd out=G
#   -rd tech=LYT -rd lefs="L1 L2" -rd gds="G1 G2" -rd top=NAME
import os

import pya

names = globals()
def_file = names["def"]
out_file = names["out"]
top_name = names["top"]
lef_files = [os.path.abspath(path) for path in names["lefs"].split()]
gds_files = [os.path.abspath(path) for path in names["gds"].split()]

# LEF paths
# The technology file names its LEF relative to the DEF's folder, which
# loses every via without an error when the DEF lies elsewhere, so the LEFs
# are given by absolute path.
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions are layout aids and stay out of the GDS.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"def_to_gds: no cell {top_name} in {def_file}")

# Cell layouts
# The DEF reader makes an abstract of each master; these are emptied and
# filled from the kit's GDS. The two SRAM files share their bit-cell
# library, which is taken once.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, stream_options)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top_name]
if empty:
    raise RuntimeError("def_to_gds: no layout for " + ", ".join(sorted(empty)))

# Pin shapes
# The router writes the block's pins on datatype 16 only. A copy on the
# drawing datatype 20 keeps the parent's wires from stopping short of them.
copied = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype != 16:
        continue
    drawing = result.layer(info.layer, 20)
    shapes = result_top.shapes(index)
    result_top.shapes(drawing).insert(shapes)
    copied += shapes.size()
print(f"def_to_gds: {copied} pin shapes copied to datatype 20")

result.write(out_file)
print(f"def_to_gds: wrote {out_file}, {result.cells()} cells")
