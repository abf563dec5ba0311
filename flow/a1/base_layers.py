#!/usr/bin/env python3
# Base layers of two chip GDS files, compared by a hierarchical XOR

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

# Metal and via layers of the kit (Metal1 to TopMetal2 with their vias),
# which a metal-only change may alter in every datatype
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="signed-off GDS")
parser.add_argument("--new", required=True, help="changed GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def layers_of(path):
    """Every layer and datatype that holds a shape."""
    layout = db.Layout()
    layout.read(path)
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.top_cell().bbox_per_layer(index).empty():
            found.add((info.layer, info.datatype))
    return found


# Collect the base layers of both files: a layer that only one of them holds
# is a difference too, and the XOR then shows all of its shapes
layers = set()
for path in (args.old, args.new):
    print(f"base: reading the layers of {path}", flush=True)
    layers |= layers_of(path)
base = sorted(layer for layer in layers if layer[0] not in METAL_LAYERS)
print(f"base: {len(base)} base layers, {len(layers) - len(base)} metal and via layers left out", flush=True)

# XOR the base layers hierarchically. Each file is read through a layer map
# that holds the base layers alone.
with tempfile.TemporaryDirectory() as work:
    mapping = os.path.join(work, "base.map")
    with open(mapping, "w") as handle:
        for number, datatype in base:
            handle.write(f"{number}/{datatype}\n")
    command = ["strmxor", "-u", "-l", f"-n={args.threads}", f"-ta={args.top}", f"-tb={args.top}",
               f"--a-layer-map-file={mapping}", "-as", f"--b-layer-map-file={mapping}", "-bs",
               args.old, args.new]
    print("base: " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr

# strmxor ends with a table of the layers that differ, and exits 1 when any do
differing = re.findall(r"^\s*(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*$", output, re.M)
with open(args.report, "w") as out:
    out.write(f"base layers of {args.new} against {args.old}\n")
    out.write(f"{len(base)} layers compared: {' '.join(f'{n}/{d}' for n, d in base)}\n\n")
    out.write(output)
if result.returncode not in (0, 1):
    print(output[-2000:])
    sys.exit(f"base: FAIL, strmxor ended with {result.returncode}")
if result.returncode != 0 or differing:
    print(output[-2000:])
    sys.exit(f"base: FAIL, the base layers differ, see {args.report}")
print(f"base: PASS, {len(base)} base layers identical")
