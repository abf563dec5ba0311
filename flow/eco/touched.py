#!/usr/bin/env python3
# Instances and nets that the change touched, per lane

import argparse
import math
import re
from collections import defaultdict

FILL = re.compile(r"^sg13g2_(fill|decap)_")
LANE_NAME = re.compile(r"^(?:eco_lane|spare_lane|g_lane\\?\[)(\d+)")

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="signed-off database, without extension")
parser.add_argument("--final", required=True, help="changed database, without extension")
parser.add_argument("--edits", required=True, help="edit list of the change")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_def(path):
    """Cells with master and place, and each net's pins and wiring."""
    cells, nets = {}, {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            head = line.split()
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
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if match:
                    cells[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
            else:
                match = re.match(r"-\s+(\S+)(.*?)(\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD).*)?;$", text)
                if match:
                    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))))
                    wiring = " ".join((match.group(3) or "").split())
                    nets[match.group(1)] = (pins, wiring)
    return cells, nets


start_cells, start_nets = read_def(f"{args.start}.def")
final_cells, final_nets = read_def(f"{args.final}.def")

# Spares that the change took keep their place, and flops their new names
renamed = {}
with open(args.edits) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "spare" and words[2] != words[3]:
            renamed[words[3]] = words[2]

# Ramp shaper centre of each lane, for what carries no lane in its name
centres = defaultdict(list)
for name, (master, place, orient) in start_cells.items():
    match = re.match(r"^g_lane\\\[(\d+)\\\]\.u_lane\.u_ramp\.", name)
    if match:
        centres[int(match.group(1))].append(place)
centres = {lane: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
           for lane, points in centres.items()}


def lane_of(name, place):
    match = LANE_NAME.match(name)
    if match:
        return int(match.group(1))
    return min(centres, key=lambda lane: math.hypot(place[0] - centres[lane][0], place[1] - centres[lane][1]))


def pins_of(nets):
    """Each cell pin's net."""
    pins = {}
    for net, (members, _) in nets.items():
        for cell, pin in members:
            pins[(cell, pin)] = net
    return pins


start_pins = pins_of(start_nets)
final_pins = pins_of(final_nets)
cell_pins = defaultdict(dict)
for (cell, pin), net in final_pins.items():
    cell_pins[cell][pin] = net
start_cell_pins = defaultdict(dict)
for (cell, pin), net in start_pins.items():
    start_cell_pins[renamed.get(cell, cell)][pin] = net

# Sort each cell into added, removed, resized, moved and reconnected
rows = defaultdict(lambda: defaultdict(list))
spare_names = set(renamed.values())
for name, (master, place, orient) in final_cells.items():
    if FILL.match(master):
        continue
    before = renamed.get(name, name)
    lane = lane_of(name, place)
    if before not in start_cells:
        kind = "added" if name.startswith("eco_lane") else "buffer added"
        rows[lane][kind].append(f"{name} {master}")
        continue
    start_master, start_place, start_orient = start_cells[before]
    if start_master != master:
        rows[lane]["resized"].append(f"{name} {start_master} {master}")
    if (start_place, start_orient) != (place, orient):
        rows[lane]["moved"].append(name)
    if name in renamed:
        rows[lane]["spare taken"].append(f"{before} as {name}")
    elif before.startswith("spare_lane") and cell_pins[name] != start_cell_pins[before]:
        rows[lane]["spare taken"].append(name)
    elif cell_pins[name] != start_cell_pins[before] and start_master == master:
        rows[lane]["reconnected"].append(name)
for name, (master, place, orient) in start_cells.items():
    if FILL.match(master) or name in final_cells or name in spare_names:
        continue
    rows[lane_of(name, place)]["removed"].append(f"{name} {master}")

# Sort each net into rerouted, new and removed
for name, (pins, wiring) in final_nets.items():
    if name in ("VDD", "VSS"):
        continue
    place = next((final_cells[cell][1] for cell, _ in pins if cell in final_cells), (0, 0))
    lane = lane_of(name, place)
    if name not in start_nets:
        rows[lane]["net added"].append(name)
    elif start_nets[name][1] != wiring:
        rows[lane]["net rerouted"].append(name)
for name, (pins, wiring) in start_nets.items():
    if name not in final_nets:
        place = next((start_cells[cell][1] for cell, _ in pins if cell in start_cells), (0, 0))
        rows[lane_of(name, place)]["net removed"].append(name)

kinds = ["added", "buffer added", "spare taken", "removed", "resized", "moved", "reconnected", "net added", "net rerouted", "net removed"]
with open(args.out, "w") as out:
    out.write(f"{'lane':<6}" + "".join(f"{kind:>14}" for kind in kinds) + "\n")
    for lane in sorted(rows):
        out.write(f"{lane:<6}" + "".join(f"{len(rows[lane][kind]):>14}" for kind in kinds) + "\n")
    out.write(f"{'all':<6}" + "".join(f"{sum(len(rows[lane][kind]) for lane in rows):>14}" for kind in kinds) + "\n")
    for lane in sorted(rows):
        for kind in kinds:
            for item in sorted(rows[lane][kind]):
                out.write(f"\nlane {lane} {kind}: {item}")
    out.write("\n")
with open(args.out) as summary:
    for number, line in enumerate(summary):
        if number > len(rows) + 1:
            break
        print(f"touched: {line.rstrip()}")
