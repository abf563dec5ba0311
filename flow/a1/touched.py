#!/usr/bin/env python3
# Cells and nets that revision A1 touched on the chip top

import argparse
import re
from collections import defaultdict

FILL = re.compile(r"^sg13g2_(fill|decap)_")

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="signed-off DEF")
parser.add_argument("--final", required=True, help="A1 DEF")
parser.add_argument("--edits", required=True, help="edit list of the change")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_def(path):
    """Cells with master and place, and each net's pins and wiring."""
    units = 1000
    cells, nets = {}, {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            head = line.split()
            if head and head[0] == "UNITS":
                units = int(head[3])
            if head and head[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = head[0]
                continue
            if head and head[0] == "END":
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 text)
                if match:
                    place = (int(match.group(3)) / units, int(match.group(4)) / units)
                    cells[match.group(1)] = (match.group(2), place, match.group(5))
            else:
                match = re.match(r"-\s+(\S+)(.*?)(\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD).*)?;$", text)
                if match:
                    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))))
                    wiring = " ".join((match.group(3) or "").split())
                    nets[match.group(1)] = (pins, wiring)
    return cells, nets


print(f"touched: reading {args.start} and {args.final}", flush=True)
start_cells, start_nets = read_def(args.start)
final_cells, final_nets = read_def(args.final)

# Role of each spare that the edit took
roles = {}
with open(args.edits) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "spare":
            roles[words[2]] = words[1]


def pins_by_cell(nets):
    pins = defaultdict(dict)
    for net, (members, _) in nets.items():
        for cell, pin in members:
            pins[cell][pin] = net
    return pins


start_pins = pins_by_cell(start_nets)
final_pins = pins_by_cell(final_nets)

# Sort each cell into added, removed, resized, moved, spare taken and
# reconnected
rows = defaultdict(list)
for name, (master, place, orient) in final_cells.items():
    if FILL.match(master):
        continue
    if name not in start_cells:
        rows["added"].append(f"{name} {master}")
        continue
    start_master, start_place, start_orient = start_cells[name]
    if start_master != master:
        rows["resized"].append(f"{name} {start_master} {master}")
    if (start_place, start_orient) != (place, orient):
        rows["moved"].append(name)
    if final_pins[name] != start_pins[name]:
        if name.startswith("spare_"):
            role = roles.get(name, "not in the edit list")
            rows["spare taken"].append(f"{name} {master} at ({place[0]:.2f}, {place[1]:.2f}) um as {role}")
        else:
            changed = sorted(pin for pin in set(final_pins[name]) | set(start_pins[name])
                             if final_pins[name].get(pin) != start_pins[name].get(pin))
            rows["reconnected"].append(f"{name} {master} pins {' '.join(changed)}")
for name, (master, place, orient) in start_cells.items():
    if not FILL.match(master) and name not in final_cells:
        rows["removed"].append(f"{name} {master}")

# Sort each net into added, rerouted and removed
for name, (pins, wiring) in final_nets.items():
    if name not in start_nets:
        rows["net added"].append(name)
    elif start_nets[name][1] != wiring:
        rows["net rerouted"].append(name)
for name in start_nets:
    if name not in final_nets:
        rows["net removed"].append(name)

kinds = ["added", "removed", "resized", "moved", "spare taken", "reconnected", "net added", "net rerouted", "net removed"]
with open(args.out, "w") as out:
    out.write("".join(f"{kind:>14}" for kind in kinds) + "\n")
    out.write("".join(f"{len(rows[kind]):>14}" for kind in kinds) + "\n")
    for kind in kinds:
        for item in sorted(rows[kind]):
            out.write(f"\n{kind}: {item}")
    out.write("\n")
for kind in kinds:
    print(f"touched: {len(rows[kind])} {kind}")
print(f"touched: wrote {args.out}")
