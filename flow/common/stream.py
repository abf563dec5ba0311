# DEF to GDS stream
#
# Run as: klayout -zz -r stream.py -rd def_file=IN.def -rd gds_file=OUT.gds -rd top=NAME
#         -rd lyt=TECH.lyt -rd layer_map=LAYERS.map -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds"

import re
import sys

import pya

names = {"def_file": def_file, "out": gds_file, "top": top, "lyt": lyt, "map": layer_map}
lef_files = lefs.split()
cell_files = cells.split()

# Read the DEF with the kit's layer map. The LEF paths are given in full,
# because the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
options.lefdef_config.map_file = names["map"]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(names["def_file"], options)
top_cell = layout.cell(names["top"])
if top_cell is None:
    sys.exit(f"stream: no cell {names['top']} in {names['def_file']}")
print(f"stream: read {names['def_file']}")

# Replace the abstracts of the cells and macros with their layouts
drawn = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in drawn:
        cell.clear()
for path in cell_files:
    layout.read(path)
    print(f"stream: merged {path}")

# Stop on any placed macro of the LEFs that has no layout
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
missing = sorted(
    layout.cell(index).name
    for index in top_cell.each_child_cell()
    if layout.cell(index).name in macros and layout.cell(index).name not in drawn
)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Write the design's own cell tree
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(top_cell.cell_index())
layout.write(names["out"], save)
print(f"stream: wrote {names['out']}")
