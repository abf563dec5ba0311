#!/usr/bin/env python3
"""Hand-off views: parasitics, pad table and manifest"""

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

    args = parser.parse_args()
    if args.command == "parasitics":
        return parasitics(args)
    if args.command == "pads":
        return pads(args)
    return collect(args)


if __name__ == "__main__":
    sys.exit(main())
