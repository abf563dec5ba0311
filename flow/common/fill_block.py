#!/usr/bin/env python3
# Partition fill

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill  # noqa: E402

BOUNDARY = (189, 4)

started = time.time()


def note(text):
    print(f"fill_block: {text} ({time.time() - started:.0f} s)", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--metals", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1")
parser.add_argument("--edge", type=float, required=True)
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill_block: no cell {args.top} in {args.gds}")
boundary = db.Region(top.shapes(layout.layer(*BOUNDARY)))
if boundary.count() != 1:
    sys.exit(f"fill_block: {boundary.count()} outlines on {BOUNDARY[0]}/{BOUNDARY[1]} in {args.gds}, expected 1")
die = boundary.bbox()
note(f"read {args.gds}, outline {die.to_dtype(layout.dbu)}")

# Keep the metal fill out of the SRAMs, and off a band along the outline,
# where the chip's wires reach in to the pins. Device fill keeps out of
# every cell.
unit = layout.dbu
cell_outlines = db.Region()
sram_outlines = db.Region()
for instance in top.each_inst():
    cell_outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        sram_outlines.insert(instance.bbox())
cell_outlines.merge()
sram_outlines.merge()
edge = db.Region(die) - db.Region(die.enlarged(-int(round(args.edge / unit)), -int(round(args.edge / unit))))
metals = args.metals.split(",")

# Fill in the design's own cell, as shapes of it
job = fill.Fill(layout, top, die, metals, sram_outlines, cell_outlines, metal_blocked={name: edge for name in metals})
job.run(args.jobs, os.path.dirname(os.path.abspath(args.output)), flat=True)
counts = {name: db.Region(top.shapes(layout.layer(fill.METALS[name][0], fill.FILL_DATATYPE))).count() for name in metals}
note(f"filled {len(job.tiles)} tiles of {fill.TILE:.0f} um on {args.jobs} workers: "
     + ", ".join(f"{name} {count}" for name, count in counts.items()))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(args.output, save)
note(f"wrote {args.output}")
