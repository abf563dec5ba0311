#!/usr/bin/env python3
# Harz-TSP chip GDS

import argparse
import os
import re
import sys
import tempfile
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# Metal fill: layer, fill size x and y, gap between fills and spacing to the
# layer's own shapes, in microns. Metal1 to Metal5 take a second, smaller
# square where the first does not fit. Metal4 and Metal5 are filled more
# thinly, since their straps already take much of the die.
METALS = {
    "Metal1": (8, 4.0, 4.0, 1.2, 0.45),
    "Metal2": (10, 4.0, 4.0, 1.2, 0.45),
    "Metal3": (30, 4.0, 4.0, 1.2, 0.45),
    "Metal4": (50, 3.0, 3.0, 1.5, 0.45),
    "Metal5": (67, 3.0, 3.0, 1.5, 0.45),
    "TopMetal1": (126, 5.0, 10.0, 3.1, 3.1),
    "TopMetal2": (134, 5.0, 10.0, 3.1, 3.1),
}
SMALL = (1.2, 0.6)

# The kit's least space between fills of one layer, in microns
FILL_SPACING = {1: 1.0, 5: 0.8, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0}

# Device fill, outside every cell: an Activ square with a GatPoly bar above
# it, 1.2 um apart, on a 5.85 x 10.2 um pitch. It gives about 39% Activ and
# 24% GatPoly where it fits, which the core alone leaves short of the kit's
# global minimums of 35% and 15%.
ACTIV = (0.0, 0.0, 4.8, 4.8)
GATPOLY = (0.0, 6.0, 4.8, 9.0)
DEVICE_PITCH = (5.85, 10.2)
DEVICE_SPACING = 1.2

ACTIV_LAYERS = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)]
NWELL = (31, 0)
TRANS = (26, 0)
NO_FILL = (160, 0)
SEAL = (39, 0)
SEAL_MARGIN = 10.0
TILE = 200.0
GRID = 0.005
WINDOW = 4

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


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes(number, datatype, box):
    found = db.Region(top.begin_shapes_rec_overlapping(layer(number, datatype), box))
    found.merge()
    return found


# Fill cells
fill_cells = {}
small_cells = {}
for name, (number, width, height, gap, spacing) in METALS.items():
    cell = layout.create_cell(f"fill_{name}")
    cell.shapes(layer(number, 22)).insert(db.Box(0, 0, um(width), um(height)))
    fill_cells[name] = cell
    if number < 100:
        cell = layout.create_cell(f"fill_{name}_small")
        cell.shapes(layer(number, 22)).insert(db.Box(0, 0, um(SMALL[0]), um(SMALL[0])))
        small_cells[name] = cell
device_cell = layout.create_cell("fill_device")
device_cell.shapes(layer(1, 22)).insert(db.Box(*[um(value) for value in ACTIV]))
device_cell.shapes(layer(5, 22)).insert(db.Box(*[um(value) for value in GATPOLY]))

# Keep device fill out of every cell but the bond pads, and metal fill out
# of the SRAMs. A bond pad holds no device layer, and the kit's own filler
# fills under it; without that room the chip stays under the kit's global
# GatPoly density, because the pad cells carry almost none. Inside a
# partition only its own cells count, so that the gaps round its SRAMs take
# device fill too.
cell_outlines = db.Region()
sram_outlines = db.Region()
for instance in top.each_inst():
    if instance.cell.name == "sealring" or instance.cell.name.startswith("bondpad"):
        continue
    if instance.cell.name == "modulator" and partition:
        for child in instance.cell.each_inst():
            cell_outlines.insert(child.bbox().transformed(instance.cplx_trans))
    else:
        cell_outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        sram_outlines.insert(instance.bbox())
cell_outlines.merge()
sram_outlines.merge()
seal_box = db.Region(seal_cell.begin_shapes_rec(layer(*SEAL))).bbox()
inner = seal_box.enlarged(-um(SEAL_MARGIN), -um(SEAL_MARGIN))
tiles = []
for x in range(inner.left, inner.right, um(TILE)):
    for y in range(inner.bottom, inner.top, um(TILE)):
        tiles.append(db.Box(x, y, min(x + um(TILE), inner.right), min(y + um(TILE), inner.top)))


DENSITY = {"Activ": 1, "GatPoly": 5, **{name: values[0] for name, values in METALS.items()}}


def grid(part, room, cell, width, height, gap_x, gap_y):
    """Fill the room with the cell on grids of the given gaps, each placed to
    suit its polygon, and then fill what is left, kept the gaps away from the
    fills already placed."""
    for _ in range(3):
        left = db.Region()
        part.fill_region(room, cell.cell_index(), db.Box(0, 0, um(width), um(height)),
                         db.Vector(um(width + gap_x), 0), db.Vector(0, um(height + gap_y)), None,
                         left, db.Vector(um(gap_x), um(gap_y)), None)
        placed = db.Region()
        for instance in part.each_inst():
            if instance.cell_index == cell.cell_index():
                placed.insert(instance.bbox())
        room = left - placed.sized(um(gap_x), um(gap_y))
        if room.is_empty():
            break


def drop_close(part, number, spacing):
    """Remove the fills of one layer that come closer to another fill than
    its rule allows, one of each pair. Grids of neighbouring gaps can meet at
    the corners of the gaps."""
    fills = db.Region(part.begin_shapes_rec(layer(number, 22)))
    pairs = fills.space_check(um(spacing))
    if pairs.is_empty():
        return
    for close in fills.interacting(pairs.second_edges()).each():
        box = close.bbox()
        for instance in list(part.each_overlapping_inst(box)):
            if instance.is_regular_array():
                instance.explode()
        for instance in list(part.each_overlapping_inst(box)):
            if instance.bbox().contains(box.p1) and instance.bbox().contains(box.p2):
                instance.delete()


def snap(part):
    """Move every fill down to the manufacturing grid of 5 nm. Fills of one
    grid move alike, and every gap keeps a few nm over its rule for this."""
    step = um(GRID)
    for instance in part.each_inst():
        trans = instance.trans
        x = trans.disp.x // step * step
        y = trans.disp.y // step * step
        instance.trans = db.Trans(trans.rot, trans.is_mirror(), x, y)


def inside(tile, gap):
    """The tile less half a gap at its edges, so that fills of neighbouring
    tiles keep the whole gap between them."""
    return db.Region(tile.enlarged(-um(gap / 2), -um(gap / 2)))


def fill_tile(number):
    """Fill one tile into a cell of its own, write that cell to a file and
    return the file with the area of each filled layer in the tile."""
    tile = tiles[number]
    reach = tile.enlarged(um(20.0), um(20.0))
    part = layout.create_cell(f"fill_part_{number}")
    blocked = shapes(*TRANS, reach).sized(um(5.0)) + shapes(*NO_FILL, reach) + sram_outlines
    for name, (metal, width, height, gap, spacing) in METALS.items():
        taken = blocked + (shapes(metal, 0, reach) + shapes(metal, 2, reach)).sized(um(spacing))
        grid(part, inside(tile, gap) - taken, fill_cells[name], width, height, gap, gap)
        if name in small_cells:
            taken += db.Region(part.begin_shapes_rec(layer(metal, 22))).sized(um(SMALL[1]))
            grid(part, inside(tile, SMALL[1]) - taken, small_cells[name], SMALL[0], SMALL[0], SMALL[1], SMALL[1])
    free = inside(tile, DEVICE_SPACING) - cell_outlines.sized(um(0.2)) - blocked
    if not free.is_empty():
        devices = db.Region()
        for number_datatype in ACTIV_LAYERS:
            devices += shapes(*number_datatype, reach)
        room = free - devices.sized(um(DEVICE_SPACING)) - shapes(*NWELL, reach).sized(um(DEVICE_SPACING))
        width, height = GATPOLY[2], GATPOLY[3]
        grid(part, room, device_cell, width, height, DEVICE_PITCH[0] - width, DEVICE_PITCH[1] - height)
    snap(part)
    for number, spacing in FILL_SPACING.items():
        drop_close(part, number, spacing)
    area = db.Region(tile)
    covered = {}
    for name, number_of_layer in DENSITY.items():
        with_fill = shapes(number_of_layer, 0, tile) + db.Region(part.begin_shapes_rec(layer(number_of_layer, 22)))
        covered[name] = (with_fill & area).area()
    handle, path = tempfile.mkstemp(suffix=".gds", dir=parts_folder)
    os.close(handle)
    save = db.SaveLayoutOptions()
    save.clear_cells()
    save.add_cell(part.cell_index())
    layout.write(path, save)
    return path, covered


if args.no_fill:
    note("fill left out")
else:
    # Fill the tiles side by side; each worker starts from a copy of the
    # merged layout
    parts_folder = tempfile.mkdtemp(prefix="fill_", dir=os.path.dirname(os.path.abspath(args.output)))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(fill_tile, range(len(tiles)), chunksize=4))
    note(f"filled {len(tiles)} tiles of {TILE:.0f} um on {args.jobs} workers")
    die_area = top.bbox().area()
    columns = sorted({tile.left for tile in tiles})
    rows = sorted({tile.bottom for tile in tiles})
    by_place = {(columns.index(tile.left), rows.index(tile.bottom)): number for number, tile in enumerate(tiles)}
    for name in DENSITY:
        covered = sum(result[1][name] for result in results)
        windows = []
        for ix in range(len(columns) - WINDOW + 1):
            for iy in range(len(rows) - WINDOW + 1):
                numbers = [by_place[ix + dx, iy + dy] for dx in range(WINDOW) for dy in range(WINDOW)]
                windows.append(sum(results[n][1][name] for n in numbers) / sum(tiles[n].area() for n in numbers))
        print(f"gds: {name} density {100.0 * covered / die_area:.1f}% with fill, "
              f"{100.0 * min(windows):.1f} to {100.0 * max(windows):.1f}% in windows of {WINDOW * TILE:.0f} um", flush=True)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path, _ in results:
        layout.read(path, merge)
        os.remove(path)
    os.rmdir(parts_folder)
    for number in range(len(tiles)):
        part = layout.cell(f"fill_part_{number}")
        if part is not None and not part.is_empty():
            top.insert(db.CellInstArray(part.cell_index(), db.Trans()))
    note("placed the fill")

# Write the top cell's tree
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(args.output, save)
note(f"wrote {args.output}")
