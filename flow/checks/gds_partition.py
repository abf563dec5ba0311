#!/usr/bin/env python3
"""Partition inside the chip GDS"""

# Sign-off reads the partition as a black box at the chip, so nothing there
# holds the partition cell that the GDS merge placed to the partition's own
# signed-off GDS. This check compares the two, flat, layer by layer.

import argparse
import sys

import klayout.db as db


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def shapes(cell, index):
    # Collect shape by shape, since a region built from the iterator of a
    # cell below the top counts every placement of it
    region = db.Region()
    if index is None:
        return region
    found = cell.begin_shapes_rec(index)
    found.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    while not found.at_end():
        region.insert(found.shape().polygon.transformed(found.trans()))
        found.next()
    return region


def labels(cell, index):
    found = set()
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", required=True, help="chip GDS")
    parser.add_argument("--partition", required=True, help="signed-off partition GDS")
    parser.add_argument("--cell", required=True, help="partition cell name")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read both layouts
    print(f"== gds partition: reading {args.partition} and {args.chip}", flush=True)
    partition = db.Layout()
    partition.read(args.partition)
    chip = db.Layout()
    chip.read(args.chip)
    own = partition.cell(args.cell)
    placed = chip.cell(args.cell)
    lines = [f"chip {args.chip}", f"partition {args.partition}", f"cell {args.cell}"]
    failed = []
    if own is None or placed is None:
        failed.append(f"cell {args.cell} missing from {'the partition' if own is None else 'the chip'} GDS")
        own = placed = None

    # Count the placements in the chip
    if placed is not None:
        count = sum(1 for _ in placed.each_parent_inst())
        lines.append(f"placements {count}")
        if count == 0:
            failed.append("the chip GDS does not place the partition")

    # Compare every layer and its labels
    if own is not None:
        own_layers = layer_map(partition)
        chip_layers = layer_map(chip)
        compared = 0
        for key in sorted(set(own_layers) | set(chip_layers)):
            expected = shapes(own, own_layers.get(key))
            found = shapes(placed, chip_layers.get(key))
            own_labels = labels(own, own_layers.get(key))
            chip_labels = labels(placed, chip_layers.get(key))
            if expected.is_empty() and found.is_empty() and not own_labels and not chip_labels:
                continue
            compared += 1
            difference = expected ^ found
            label_difference = len(own_labels ^ chip_labels)
            state = "same" if difference.is_empty() and label_difference == 0 else "DIFFERS"
            lines.append(f"layer {key[0]}/{key[1]}: {expected.count()} and {found.count()} shapes, "
                         f"xor {difference.area() / 1e6:.4f} um2, {len(own_labels)} and {len(chip_labels)} labels, "
                         f"{label_difference} labels differ: {state}")
            if state != "same":
                failed.append(f"layer {key[0]}/{key[1]} differs")
        if compared == 0:
            failed.append("no layer was compared")
        lines.append(f"layers compared {compared}")

    verdict = "FAIL" if failed else "PASS"
    lines += [f"failed: {item}" for item in failed]
    lines.append(f"check-gds-partition: {verdict}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
