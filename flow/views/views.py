#!/usr/bin/env python3
"""Hand-off views: parasitics, pad table, corner order of timing models and manifest"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

EXTRACTION_NEEDED = 3


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_file(source, target):
    if not target.exists():
        return False
    original = source.stat()
    copy = target.stat()
    return original.st_size == copy.st_size and original.st_mtime_ns == copy.st_mtime_ns


def refresh(source, target):
    """Copy source to target unless an equal copy is there already."""
    if same_file(source, target):
        return False
    target.parent.mkdir(parents=True, exist_ok=True)
    temporary = target.with_name(target.name + ".part")
    shutil.copy2(source, temporary)
    os.replace(temporary, target)
    return True


def signoff_layouts(folder):
    """Checksums of the layouts that a sign-off run read."""
    report = folder / "report.json"
    if not report.exists():
        return set()
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except (ValueError, AttributeError):
        return set()
    return set(inputs.values())


def parasitics(args):
    layout = Path(args.layout)
    prefix = Path(args.out)
    corners = dict(item.split("=", 1) for item in args.corner)
    targets = {corner: prefix.with_name(f"{prefix.name}_{corner}.spef") for corner in corners}
    extracted = Path(args.extracted)
    origin = extracted.with_suffix(".parasitics")
    extracted_from = extracted.with_name(extracted.name + ".layout")

    # Drop stale views when the layout is gone
    if not layout.exists():
        for target in list(targets.values()) + [origin]:
            target.unlink(missing_ok=True)
        print(f"views: {layout} is missing, so {prefix.parent.name} has no parasitics")
        return 0

    checksum = sha256(layout)
    if args.accept:
        extracted_from.write_text(checksum + "\n")

    # Take the sign-off run's parasitics when that run read this very layout
    folder = Path(args.signoff)
    runs = {corner: folder / "parasitics" / f"{name}.spef" for corner, name in corners.items()}
    if checksum in signoff_layouts(folder) and all(path.exists() for path in runs.values()):
        sources = {corner: (path, f"sign-off run {folder}") for corner, path in runs.items()}
    elif extracted.exists() and extracted_from.exists() and extracted_from.read_text().strip() == checksum:
        sources = {corner: (extracted, "extracted from the routed layout, nominal rules") for corner in corners}
    else:
        print(f"views: no sign-off run read {layout}, so its parasitics are extracted")
        return EXTRACTION_NEEDED

    # Copy each corner and note where it came from
    lines = []
    for corner, (source, note) in sources.items():
        if refresh(source, targets[corner]):
            print(f"views: {targets[corner]} from {source}")
        lines.append(f"{corner} {source} ({note})")
    text = "\n".join(lines) + "\n"
    if not origin.exists() or origin.read_text() != text:
        origin.write_text(text)
    return 0


def pad_order(settings):
    """Pad names counterclockwise from the left end of the bottom side."""
    text = Path(settings).read_text()
    sides = {}
    for side in ("bottom", "right", "top", "left"):
        found = re.search(r"^set pads_%s \{([^}]*)\}" % side, text, re.MULTILINE)
        names = []
        for item in found.group(1).split():
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = -1 if first > last else 1
                names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(item)
        sides[side] = names
    return ([("bottom", name) for name in sides["bottom"]] + [("right", name) for name in sides["right"]]
            + [("top", name) for name in reversed(sides["top"])] + [("left", name) for name in reversed(sides["left"])])


def pads(args):
    text = Path(args.layout).read_text()
    unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                             text, re.MULTILINE).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]

    # Bond pads: every placed port of a chip pin, supplies with one port a pad
    found = []
    for pin in section.split("\n    - ")[1:]:
        name = pin.split()[0].replace("\\", "")
        for x, y in re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin):
            x, y = int(x), int(y)
            gaps = {"bottom": y - die[1], "right": die[2] - x, "top": die[3] - y, "left": x - die[0]}
            side = min(gaps, key=gaps.get)
            along = {"bottom": x, "right": y, "top": -x, "left": -y}[side]
            found.append((("bottom", "right", "top", "left").index(side), along, side, name, x, y))
    found.sort()

    # Hold the layout to the pad order of the settings
    expected = pad_order(args.settings)
    lines = ["number  side    name           x (um)    y (um)"]
    errors = []
    for number, (_, _, side, name, x, y) in enumerate(found, 1):
        if number <= len(expected) and expected[number - 1] != (side, name.lower()):
            errors.append(f"pad {number}: {side} {name} in the layout, {' '.join(expected[number - 1])} in the settings")
        lines.append(f"{number:<6}  {side:<6}  {name:<13}  {x / unit:8.1f}  {y / unit:8.1f}")
    if len(found) != len(expected):
        errors.append(f"{len(found)} bond pads in the layout, {len(expected)} in the settings")
    for error in errors:
        print(f"views: {error}")
    if errors:
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"views: {len(found)} pads in {args.out}")
    return 0


def collect(args):
    root = Path(args.root)
    rows = []
    missing = []
    for level, kind, source, name in args.view:
        source = Path(source)
        target = root / level / name
        note = str(source)

        # Views written in place, and where the parasitics came from
        if source == target:
            note = "make views"
            origin = root / "work" / f"{level}.parasitics"
            if kind == "spef" and origin.exists():
                corner = target.stem.rsplit("_", 1)[1]
                for line in origin.read_text().splitlines():
                    if line.startswith(corner + " "):
                        note = line.split(" ", 1)[1]
        elif source.exists():
            if refresh(source, target):
                print(f"views: {target} from {source}")
        else:
            target.unlink(missing_ok=True)

        if not target.exists():
            missing.append((level, kind, name, note))
            rows.append((level, kind, f"{level}/{name}", "-", "missing", note))
            continue
        rows.append((level, kind, f"{level}/{name}", str(target.stat().st_size), sha256(target), note))

    # Write the manifest
    header = ("level", "view", "file", "bytes", "sha256", "source")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row[:5], widths)) + "  " + row[5])
    manifest = Path(args.manifest)
    manifest.parent.mkdir(parents=True, exist_ok=True)
    manifest.write_text("\n".join(line.rstrip() for line in lines) + "\n")

    print(f"views: {len(rows) - len(missing)} of {len(rows)} views in {root}, manifest {manifest}")
    for level, kind, name, note in missing:
        print(f"views: missing {level} {kind} {name} ({note})")
    return 1 if missing else 0


# Arcs whose tables are delays, which grow from the fast corner to the slow
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational",
              "max_clock_tree_path", "min_clock_tree_path"}


def liberty_numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", text)]


def liberty_arcs(path):
    """Delay tables of a timing model.

    Returns {(pin, related pin, type, sense, early, table): (axes, values)},
    where axes are the index lists of the table's template (or its own)."""
    templates = {}
    arcs = {}
    template = pin = timing = table = None
    depth = 0
    pin_depth = timing_depth = table_depth = template_depth = None
    pending = ""
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if pending:
            pending += text
            if ");" not in text:
                continue
            text, pending = pending, ""
        elif re.match(r"(values|index_[12])\s*\(", text) and ");" not in text:
            pending = text
            continue
        found = re.match(r'(lu_table_template|pin)\s*\(\s*"?([^"\)]+)"?\s*\)\s*\{', text)
        if found and found.group(1) == "lu_table_template":
            template, template_depth = {"axes": {}}, depth
            templates[found.group(2)] = template
        elif found:
            pin, pin_depth = found.group(2), depth
        elif template is not None and re.match(r"index_[12]\s*\(", text):
            template["axes"][text[6]] = liberty_numbers(text.split("(", 1)[1])
        elif re.match(r"timing\s*\(\s*\)\s*\{", text) and pin is not None:
            timing = {"related": None, "type": "combinational", "sense": None, "early": False}
            timing_depth = depth
        elif timing is not None and table is None and re.match(r"(cell_rise|cell_fall)\s*\(", text):
            name, _, rest = text.partition("(")
            table = {"name": name.strip(), "template": rest.split(")")[0].strip(), "axes": {}}
            table_depth = depth
        elif timing is not None and table is None and ":" in text:
            attribute, value = (part.strip(' ";') for part in text.split(":", 1))
            if attribute == "related_pin":
                timing["related"] = value
            elif attribute == "timing_type":
                timing["type"] = value
            elif attribute == "timing_sense":
                timing["sense"] = value
            elif attribute == "sdf_cond":
                timing["early"] = True
        elif table is not None and re.match(r"index_[12]\s*\(", text):
            table["axes"][text[6]] = liberty_numbers(text.split("(", 1)[1])
        elif table is not None and text.startswith("values"):
            table["values"] = liberty_numbers(text.split("(", 1)[1])
        depth += text.count("{") - text.count("}")
        if template is not None and depth <= template_depth:
            template = None
        if table is not None and depth <= table_depth:
            if timing["type"] in DELAY_ARCS:
                own = templates.get(table["template"], {"axes": {}})["axes"]
                axes = [table["axes"].get(axis, own.get(axis)) for axis in "12"]
                axes = [axis for axis in axes if axis]
                size = 1
                for axis in axes:
                    size *= len(axis)
                if "values" not in table or len(table["values"]) != size:
                    raise ValueError(f"{path}: pin {pin}, table {table['name']} does not fit its template")
                key = (pin, timing["related"], timing["type"], timing["sense"], timing["early"], table["name"])
                if key in arcs:
                    raise ValueError(f"{path}: arc {key} given twice")
                arcs[key] = (axes, table["values"])
            table = None
        if timing is not None and depth <= timing_depth:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if pending:
        raise ValueError(f"{path}: unterminated table")
    return arcs


def interpolate(axes, values, point):
    """The table's value at the point, linear along each axis."""
    def along(axis, x):
        if len(axis) == 1:
            return [(0, 1.0)]
        upper = next((i for i in range(1, len(axis)) if axis[i] >= x), len(axis) - 1)
        low, high = axis[upper - 1], axis[upper]
        share = (x - low) / (high - low) if high != low else 0.0
        return [(upper - 1, 1.0 - share), (upper, share)]
    if len(axes) == 1:
        return sum(weight * values[i] for i, weight in along(axes[0], point[0]))
    columns = len(axes[1])
    return sum(wi * wj * values[i * columns + j]
               for i, wi in along(axes[0], point[0]) for j, wj in along(axes[1], point[1]))


def corners(args):
    """Every delay of the models grows from one corner to the next slower one,
    each table read at the same transition and load in every corner: the
    largest of the corners' first index values."""
    order = [item.split("=", 1) for item in args.view]
    models = {}
    for name, path in order:
        try:
            models[name] = liberty_arcs(path)
        except (OSError, ValueError) as error:
            print(f"views: FAIL, {error}")
            return 1
    failures = []
    first = order[0][0]
    for name, _ in order[1:]:
        if set(models[name]) != set(models[first]):
            failures.append(f"{name} and {first} have different arcs "
                            f"({len(set(models[name]) ^ set(models[first]))} differ)")
    keys = sorted(set.intersection(*(set(models[name]) for name, _ in order)), key=str)
    clock_to_output = [key for key in keys if key[2] in {"rising_edge", "falling_edge"}]
    if not clock_to_output:
        failures.append(f"no clock-to-output arc in every model")
    for key in keys:
        tables = [models[name][key] for name, _ in order]
        if len({len(axes) for axes, _ in tables}) != 1:
            failures.append(f"{key}: tables of different dimensions")
            continue
        point = [max(axes[dimension][0] for axes, _ in tables) for dimension in range(len(tables[0][0]))]
        delays = [interpolate(axes, values, point) for axes, values in tables]
        for (faster, _), (slower, _), low, high in zip(order, order[1:], delays, delays[1:]):
            if low >= high:
                failures.append(f"{key[0]} from {key[1]} {key[2]}{' early' if key[4] else ''} {key[5]}: "
                                f"{faster} {low:.4f} ns not below {slower} {high:.4f} ns")
    names = " < ".join(name for name, _ in order)
    for failure in failures[:20]:
        print(f"views: {failure}")
    if failures:
        print(f"views: FAIL, {len(failures)} faults among {len(keys)} delay tables ({names})")
        return 1
    print(f"views: {len(keys)} delay tables ({len(clock_to_output)} clock to output) in corner order, {names}")
    return 0

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    spef = commands.add_parser("parasitics", help="take one level's parasitics for each corner")
    spef.add_argument("--layout", required=True, help="routed DEF of the level")
    spef.add_argument("--signoff", required=True, help="sign-off run folder of the level")
    spef.add_argument("--extracted", required=True,
                      help="SPEF that make views extracts when no run fits; its notes go beside it")
    spef.add_argument("--out", required=True, help="view prefix, such as build/views/modulator/modulator")
    spef.add_argument("--corner", action="append", required=True, help="view corner=sign-off corner")
    spef.add_argument("--accept", action="store_true", help="record the extracted SPEF as this layout's")

    table = commands.add_parser("pads", help="list the chip's bond pads in order with their centres")
    table.add_argument("--layout", required=True, help="routed DEF of the chip")
    table.add_argument("--settings", required=True, help="floorplan settings with the pad order")
    table.add_argument("--out", required=True)

    manifest = commands.add_parser("collect", help="copy the views and write the manifest")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--manifest", required=True)
    manifest.add_argument("--view", nargs=4, action="append", required=True,
                          metavar=("LEVEL", "VIEW", "SOURCE", "NAME"))

    order = commands.add_parser("corners", help="check that every delay of a timing model grows toward the slow corner")
    order.add_argument("--view", action="append", required=True, metavar="CORNER=LIB",
                       help="the models from the fastest corner to the slowest")

    args = parser.parse_args()
    if args.command == "corners":
        return corners(args)
    if args.command == "parasitics":
        return parasitics(args)
    if args.command == "pads":
        return pads(args)
    return collect(args)


if __name__ == "__main__":
    sys.exit(main())
