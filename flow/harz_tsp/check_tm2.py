#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

parser = argparse.ArgumentParser(
    description="Fail where two TopMetal2 lines, one of them wider than 5 um, run side by side "
                "for more than 50 um closer than 5 um (the kit's TM2.bR)")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell; default the layout's only top cell")
parser.add_argument("--report", help="file for the places that fail")
args = parser.parse_args()


def cannot(text):
    print(f"check_tm2: FAIL, cannot check: {text}")
    sys.exit(2)


# Read the layout and its TopMetal2 shapes, flattened and merged
if not os.path.isfile(args.gds):
    cannot(f"no file {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    cannot(f"{args.gds} does not read: {error}")
if args.top:
    top = layout.cell(args.top)
    if top is None:
        cannot(f"no cell {args.top} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot(f"{args.gds} has {len(tops)} top cells; name one with --top")
    top = tops[0]
index = layout.find_layer(*TOP_METAL2)
if index is None:
    cannot(f"no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]} in {args.gds}")
metal = db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    cannot(f"no TopMetal2 shape under {top.name}")
print(f"check_tm2: {metal.count()} TopMetal2 shapes in {top.name} of {args.gds}")

# Keep the parts of the lines that are wider than 5 um: shrinking by half
# that width removes every part of 5 um or less
unit = layout.dbu
half = int(round(WIDE_UM / 2 / unit))
wide = metal.sized(-half).sized(half) & metal
print(f"check_tm2: {wide.count()} shapes wider than {WIDE_UM:g} um")

# Find facing edges closer than 5 um over a common run of more than 50 um,
# between a wide line and the narrower rest of the layer, and between wide
# lines. The rest leaves the wide lines out, since their own edges would
# otherwise shield every neighbour from the check.
space = int(round(SPACE_UM / unit))
run = int(round(RUN_UM / unit)) + 1
narrow = metal - wide
pairs = wide.separation_check(narrow, space, False, db.Region.Projection, None, run, None)
pairs += wide.space_check(space, False, db.Region.Projection, None, run, None)
failures = []
for pair in pairs.each():
    first, second = pair.first, pair.second
    box = pair.bbox()
    failures.append((pair.distance() * unit, min(first.length(), second.length()) * unit,
                     box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))

# Report
if args.report:
    with open(args.report, "w") as handle:
        for gap, length, x0, y0, x1, y1 in failures:
            handle.write(f"{gap:.3f} um apart over {length:.1f} um at ({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f})\n")
for gap, length, x0, y0, x1, y1 in failures[:20]:
    print(f"check_tm2: {gap:.3f} um apart over {length:.1f} um at ({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f})")
if failures:
    print(f"check_tm2: FAIL, {len(failures)} places where a TopMetal2 line wider than {WIDE_UM:g} um runs "
          f"within {SPACE_UM:g} um of another for over {RUN_UM:g} um")
    sys.exit(1)
print(f"check_tm2: PASS, no TopMetal2 line wider than {WIDE_UM:g} um runs within {SPACE_UM:g} um "
      f"of another for over {RUN_UM:g} um")
