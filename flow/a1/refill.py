#!/usr/bin/env python3
# Metal fill of the A1 chip GDS over the signed-off device fill

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import fill  # noqa: E402

SEAL = (39, 0)
SEAL_MARGIN = 10.0
PARTITION_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
DEVICE_FILL = [(1, fill.FILL_DATATYPE), (5, fill.FILL_DATATYPE)]

started = time.time()


def note(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="A1 chip GDS without fill")
parser.add_argument("--start-gds", required=True, help="signed-off chip GDS, whose device fill is kept")
parser.add_argument("--top", required=True)
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top} in {args.gds}")
note(f"read {args.gds}")

# Take the device fill of the signed-off GDS as it is. The fill script places
# device and metal fill together and drops a device square where metal fill
# crowds it, so filling anew would move base layers that a metal-only change
# must keep.
start = db.Layout()
start.read(args.start_gds)
start_top = start.cell(args.top)
device = layout.create_cell("fill_device_signed_off")
count = 0
for number, datatype in DEVICE_FILL:
    source = start.find_layer(number, datatype)
    if source is None:
        continue
    shapes = db.Region()
    for instance in start_top.each_inst():
        if instance.cell.name.startswith("fill_part_"):
            shapes += db.Region(instance.cell.begin_shapes_rec(source)).transformed(instance.cplx_trans)
    count += shapes.count()
    device.shapes(layout.layer(number, datatype)).insert(shapes)
top.insert(db.CellInstArray(device.cell_index(), db.Trans()))
note(f"kept {count} device fill shapes of {args.start_gds}")

# Keep metal fill out of the SRAMs, and Metal1 to TopMetal1 out of the
# partitions, which carry their own, as the chip GDS does
cell_outlines = db.Region()
sram_outlines = db.Region()
partition_outlines = db.Region()
seal_cell = None
for instance in top.each_inst():
    name = instance.cell.name
    if name == "sealring":
        seal_cell = instance.cell
        continue
    if name.startswith("bondpad") or name == device.name:
        continue
    cell_outlines.insert(instance.bbox())
    if name.startswith("RM_IHPSG13"):
        sram_outlines.insert(instance.bbox())
    if name == "modulator":
        partition_outlines.insert(instance.bbox())
if seal_cell is None:
    sys.exit(f"fill: no seal ring in {args.gds}")
cell_outlines.merge()
sram_outlines.merge()
partition_outlines.merge()
unit = layout.dbu
margin = int(round(SEAL_MARGIN / unit))
inner = db.Region(seal_cell.begin_shapes_rec(layout.layer(*SEAL))).bbox().enlarged(-margin, -margin)

# Fill the metals again
job = fill.Fill(layout, top, inner, fill.METALS, sram_outlines, cell_outlines,
                metal_blocked={name: partition_outlines for name in PARTITION_METALS}, device=False)
job.run(args.jobs, os.path.dirname(os.path.abspath(args.output)))
note(f"filled the metals in {len(job.tiles)} tiles of {fill.TILE:.0f} um on {args.jobs} workers")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(args.output, save)
note(f"wrote {args.output}")
