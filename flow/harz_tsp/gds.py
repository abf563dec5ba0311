#!/usr/bin/env python3
# Harz-TSP chip GDS

import argparse
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import fill  # noqa: E402

SEAL = (39, 0)
SEAL_MARGIN = 10.0

# Layers that the partitions fill themselves
PARTITION_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

started = time.time()


def note(text):
    print(f"gds: {text} ({time.time() - started:.0f} s)", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[])
parser.add_argument("--partition", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--no-fill", action="store_true")
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# Read the routed DEF with the kit's layer map. The reader looks for LEFs
# with relative paths beside the DEF, so each path is made absolute.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = args.layer_map
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")
note(f"read {args.def_file}")

# Stop on any placed cell that no LEF defines, since the reader puts an empty
# stand-in there, placed without regard to its size
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = {layout.cell(index).name for index in top.each_child_cell()}
unknown = sorted(name for name in placed - macros if not name.startswith("VIA"))
if unknown:
    sys.exit(f"gds: {len(unknown)} placed cells have no LEF: {' '.join(unknown[:10])}")

# Replace the abstract of every placed cell, pad, SRAM and partition with the
# cell tree of its own layout. Each tree is copied on its own, because the
# kit's SRAMs and the partition hold inner cells of the same names but not
# the same shapes; a clash gets a new name in the copy.
partition = args.partition if os.path.exists(args.partition) else ""
libraries = []
for path in args.cells + ([partition] if partition else []):
    library = db.Layout()
    library.read(path)
    libraries.append((path, library))
    note(f"read {path}")
if not partition:
    note(f"no partition GDS at {args.partition}: the partitions stay as their abstracts")
missing = []
for name in sorted(placed - {cell for cell in placed if cell.startswith("VIA")}):
    source = next((library.cell(name) for _, library in libraries if library.has_cell(name)), None)
    if source is None:
        if name != "modulator" or partition:
            missing.append(name)
        continue
    target = layout.cell(name)
    target.clear()
    target.copy_tree(source)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
note(f"copied the layouts of {len(placed)} placed cells")

# Place the seal ring at the die's origin, in the top cell
seal_layout = db.Layout()
seal_layout.read(args.seal)
seal_cell = layout.create_cell("sealring")
seal_cell.copy_tree(seal_layout.top_cell())
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))
note(f"placed the seal ring of {args.seal}")

unit = layout.dbu


def um(value):
    return int(round(value / unit))


# Keep metal fill out of the SRAMs, and Metal1 to TopMetal1 and device fill out
# of the partitions, which carry their own. A bond pad holds no device
# layer, and the kit's own filler fills under it; without that room the chip
# stays under the kit's global GatPoly density, because the pad cells carry
# almost none.
cell_outlines = db.Region()
sram_outlines = db.Region()
partition_outlines = db.Region()
partitions = []
for instance in top.each_inst():
    if instance.cell.name == "sealring" or instance.cell.name.startswith("bondpad"):
        continue
    cell_outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        sram_outlines.insert(instance.bbox())
    if instance.cell.name == "modulator":
        partition_outlines.insert(instance.bbox())
        partitions.append(instance)
cell_outlines.merge()
sram_outlines.merge()
partition_outlines.merge()
seal_box = db.Region(seal_cell.begin_shapes_rec(layout.layer(*SEAL))).bbox()
inner = seal_box.enlarged(-um(SEAL_MARGIN), -um(SEAL_MARGIN))

if args.no_fill:
    note("fill left out")
else:
    job = fill.Fill(layout, top, inner, fill.METALS, sram_outlines, cell_outlines,
                    metal_blocked={name: partition_outlines for name in PARTITION_METALS})
    job.run(args.jobs, os.path.dirname(os.path.abspath(args.output)))
    note(f"filled {len(job.tiles)} tiles of {fill.TILE:.0f} um on {args.jobs} workers")

# Stop on a wire of the top that reaches into a partition closer to the
# partition's own fill than the fill keeps from its own wires
if partition:
    for name in PARTITION_METALS:
        number, *_rest, spacing = fill.METALS[name]
        wires = db.Region()
        reach = db.Region()
        for instance in partitions:
            box = instance.bbox()
            reach += db.Region(instance.cell.begin_shapes_rec(layout.layer(number, fill.FILL_DATATYPE))).transformed(
                instance.cplx_trans)
            for datatype in (0, 2):
                shapes = top.begin_shapes_rec_overlapping(layout.layer(number, datatype), box)
                shapes.unselect_cells([instance.cell.cell_index()])
                wires += db.Region(shapes) & db.Region(box)
        close = wires.sized(um(spacing)) & reach
        if not close.is_empty():
            box = close.bbox().to_dtype(unit)
            sys.exit(f"gds: {close.count()} top {name} shapes inside a partition come within {spacing} um of its fill, "
                     f"first near ({box.center().x:.2f}, {box.center().y:.2f})")
    note(f"top wires inside the partitions clear of their fill on {', '.join(PARTITION_METALS)}")

# Write the top cell's tree
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(args.output, save)
note(f"wrote {args.output}")
