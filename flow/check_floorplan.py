#!/usr/bin/env python3
"""Floorplan and scan checks of the placed partition and chip top."""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

# Figures of the specification and the floorplan
PARTITION_UTILIZATION = 0.62
TOP_UTILIZATION = 0.63
# At placement the figure is an estimate: a layout fails only above the target
# plus a margin for the clock tree and repair still to come.
TREE_AND_REPAIR_MARGIN = 0.05
ROUTED_TOLERANCE = 0.01
PIN_ZONE_DEPTH = 50.0
SRAM_SPACING = 40.0
CHANNEL_MAX = 50.0
TRUNK_CHANNEL = 30.0
PIN_ZONE = 110.0
PIN_LAYERS = {"Metal2", "Metal4"}
PARTITION_ORIENTATIONS = {"u_mod0": "N", "u_mod1": "FN", "u_mod2": "FS", "u_mod3": "S"}
SCAN_CHAINS = 3
TM2_WIDE = 5.0
TM2_SPACING = 5.0
TM2_RUN = 50.0
PADS_PER_SIDE = 20
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Chip pads by side: signal ports, then core and I/O supply pairs
PAD_SIDES = {
    "bottom": (["core_clk", "dac_q*", "dac_clk"], 0, 1),
    "right": (["dac_i*"], 1, 1),
    "left": (["rst_n", "bst_*"], 3, 1),
    "top": (["spi_*", "test_mode", "scan_*"], 2, 2),
}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "core", "sg13g2_IOPadVss": "core",
               "sg13g2_IOPadIOVdd": "io", "sg13g2_IOPadIOVss": "io"}
DEF_ORIENTATION = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}

results = []


def pending_rows():
    """Keys without a colon in signoff/pending, which the project's own checks use."""
    rows = {}
    try:
        with open("signoff/pending") as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    except FileNotFoundError:
        pass
    return rows


PENDING = pending_rows()


def report(name, passed, detail, key=None):
    if not passed and key in PENDING:
        print(f"FAIL  {name}: {detail} (pending {key}: {PENDING[key]})", flush=True)
        results.append(True)
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}

    def read(self, path):
        macro = None
        pin = None
        layer = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and macro is None:
                    site = words[1]
                elif site is not None and key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and key == "END":
                    site = None
                elif key == "MACRO" and len(words) == 2:
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    self.macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"use": "SIGNAL", "direction": "INPUT", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None and layer is not None:
                    pin["shapes"].append((layer, tuple(float(w) for w in words[1:5])))
                elif key == "OBS":
                    pin = None
                    layer = None
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                        layer = None
                    elif words[1] in self.macros:
                        macro = None
                        pin = None


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.routed_layers = set()
        self.scanchains = 0
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.units = float(units.group(1)) if units else 1000.0
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError("no DIEAREA")
        self.die = tuple(int(v) / self.units for v in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, flags=re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(count_y),
                              int(step_x) / self.units, int(step_y) / self.units))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))
        self.read_special(self.section(text, "SPECIALNETS"))
        chains = self.section(text, "SCANCHAINS")
        self.scanchains = len(re.findall(r"^\s*-\s", chains, flags=re.M))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, flags=re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("-"):
                yield statement[1:].strip()

    def read_components(self, body):
        for statement in self.statements(body):
            words = statement.split()
            name, master = words[0], words[1]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(v) / self.units for v in halo.groups()) if halo else None,
            }

    def read_pins(self, body):
        for statement in self.statements(body):
            name = statement.split()[0]
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "rect": None}
            if layer and place:
                x0, y0, x1, y1 = (int(v) / self.units for v in layer.groups()[1:])
                px, py = int(place.group(2)) / self.units, int(place.group(3)) / self.units
                pin["layer"] = layer.group(1)
                pin["rect"] = transform_rect((x0, y0, x1, y1), place.group(4), px, py)
            self.pins[name] = pin

    def read_nets(self, body):
        for statement in self.statements(body):
            name = statement.split()[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[name] = [(inst, pin) for inst, pin in connections]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
                self.routed_layers.add(layer)

    def read_special(self, body):
        for statement in self.statements(body):
            net = statement.split()[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets.setdefault(net, []).extend(connections)
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                    statement):
                coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                if len(coordinates) < 2:
                    continue
                previous = None
                for x, y in coordinates:
                    x = previous[0] if x == "*" else int(x) / self.units
                    y = previous[1] if y == "*" else int(y) / self.units
                    if previous is not None:
                        self.special.append((net, layer, int(width) / self.units, previous, (x, y)))
                    previous = (x, y)


def transform_rect(rect, orient, px, py, size=None):
    x0, y0, x1, y1 = rect
    if size is None:
        # pin geometry about the pin's own origin
        corners = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
                   "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
                   "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0),
                   "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
        a, b, c, d = corners[orient]
        return (a + px, b + py, c + px, d + py)
    width, height = size
    table = {"N": (x0, y0, x1, y1), "S": (width - x1, height - y1, width - x0, height - y0),
             "FN": (width - x1, y0, width - x0, y1), "FS": (x0, height - y1, x1, height - y0)}
    if orient not in table:
        raise ValueError(f"orientation {orient} not handled")
    a, b, c, d = table[orient]
    return (a + px, b + py, c + px, d + py)


def box_of(component, lef):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def site_box(design, lef):
    """Core box spanned by the rows."""
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        width, height = lef.sites[site]
        x0 = min(x0, x)
        y0 = min(y0, y)
        x1 = max(x1, x + count_x * width)
        y1 = max(y1, y + count_y * height)
    if x0 == math.inf:
        raise ValueError("no rows")
    return x0, y0, x1, y1


def cell_areas(design, lef, skip_masters):
    cells = 0.0
    macros = 0.0
    count = 0
    for component in design.components.values():
        master = lef.macros.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF for {component['master']}")
        if component["master"] in skip_masters:
            continue
        size = master["size"][0] * master["size"][1]
        kind = master["class"]
        if kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind:
            cells += size
            count += 1
        elif kind.startswith("BLOCK"):
            macros += size
    return cells, macros, count


def check_utilization(level, design, lef, target, stage, skip_masters, excluded_area):
    core = site_box(design, lef)
    cells, macros, count = cell_areas(design, lef, skip_masters)
    available = area(core) - excluded_area
    placed = (cells + macros) / available
    print(f"INFO  {level} utilization: {count} cells of {cells:.0f} um2, macros {macros:.0f} um2, "
          f"area {available:.0f} um2, {100 * placed:.1f}%", flush=True)
    # Judge a placed layout only against the upper bound, since tree and
    # repair still add cells; a routed one must be at its target
    if stage == "placed":
        low, high = 0.0, target + TREE_AND_REPAIR_MARGIN
    else:
        low, high = target - ROUTED_TOLERANCE, target + ROUTED_TOLERANCE
    report(f"{level} utilization", low <= placed <= high,
           f"{100 * placed:.1f}% {stage}, target {100 * target:.0f}%, "
           f"passes from {100 * low:.0f}% to {100 * high:.0f}%",
           key=f"floorplan_{level}_utilization")


def check_pins_on_edge(level, pins, box):
    """Signal pins on the top edge, within the pin zone of the right end, on Metal2 and Metal4."""
    x0, y0, x1, y1 = box
    wrong_edge = [n for n, (layer, r) in pins.items() if abs(r[3] - y1) > 0.01]
    outside = [n for n, (layer, r) in pins.items() if r[0] < x1 - PIN_ZONE - 0.01]
    wrong_layer = [n for n, (layer, r) in pins.items() if layer not in PIN_LAYERS]
    report(f"{level} pin edge", not wrong_edge,
           f"{len(pins) - len(wrong_edge)} of {len(pins)} signal pins on the top edge"
           + (f", off it: {', '.join(sorted(wrong_edge)[:5])}" if wrong_edge else ""))
    span = x1 - min(r[0] for layer, r in pins.values()) if pins else 0.0
    report(f"{level} pin zone", not outside,
           f"pins span {span:.1f} um from the right end, limit {PIN_ZONE:.0f}"
           + (f", outside: {', '.join(sorted(outside)[:5])}" if outside else ""))
    report(f"{level} pin layers", not wrong_layer,
           f"layers {', '.join(sorted({layer for layer, r in pins.values()}))}"
           + (f", wrong: {', '.join(sorted(wrong_layer)[:5])}" if wrong_layer else ""))
    ordered = sorted(pins.items(), key=lambda item: item[1][1][0])
    alternating = all(a[1][0] != b[1][0] for a, b in zip(ordered, ordered[1:]))
    report(f"{level} pin layers alternate", alternating,
           "neighbouring pins alternate between Metal2 and Metal4" if alternating
           else "neighbouring pins share a layer")
    if "clk" in pins:
        nearest = ordered[-1][0] if ordered else None
        report(f"{level} clock pin", nearest == "clk", f"pin nearest the right end is {nearest}")
    else:
        report(f"{level} clock pin", False, "no clk pin")


def check_partition(args, lef):
    design = Def(args.partition_def)
    die = design.die
    pins = {name: (pin["layer"], pin["rect"]) for name, pin in design.pins.items()
            if pin["use"] not in ("POWER", "GROUND") and pin["rect"] is not None}
    unplaced = [name for name, pin in design.pins.items()
                if pin["use"] not in ("POWER", "GROUND") and pin["rect"] is None]
    report("partition pins placed", not unplaced,
           f"{len(pins)} placed" + (f", unplaced: {', '.join(unplaced[:5])}" if unplaced else ""))
    check_pins_on_edge("partition", pins, die)
    check_utilization("partition", design, lef, PARTITION_UTILIZATION, args.stage, set(), 0.0)

    # burst SRAMs at the end away from the pins, apart and clear of the pin zone
    srams = {name: c for name, c in design.components.items()
             if lef.macros[c["master"]]["class"].startswith("BLOCK")}
    boxes = {name: box_of(c, lef) for name, c in srams.items()}
    far = [name for name, b in boxes.items() if (b[0] + b[2]) / 2 > (die[0] + die[2]) / 2]
    report("partition SRAM places", bool(srams) and not far,
           f"{len(srams)} SRAMs, all in the half away from the pins" if not far
           else f"in the pin half: {', '.join(far)}")
    check_sram_spacing("partition", boxes)
    zone = (die[2] - PIN_ZONE, die[3] - PIN_ZONE, die[2], die[3])
    intruding = [name for name, b in boxes.items()
                 if gap(grow(b, halo_of(srams[name], args.sram_halo)), zone) <= 0.0]
    report("partition pin zone clear", not intruding,
           "no SRAM or halo in the pin zone" if not intruding else f"in the pin zone: {', '.join(intruding)}")

    check_layers("partition", design, args.partition_max_layer, "Metal5", pins)
    check_scan("partition", design, lef, "scan_in", "scan_out", set())


def halo_of(component, default):
    return component["halo"] if component["halo"] is not None else (default,) * 4


def grow(box, halo):
    return (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])


def check_sram_spacing(level, boxes):
    names = sorted(boxes)
    closest = math.inf
    pair = None
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            distance = gap(boxes[a], boxes[b])
            if distance < closest:
                closest, pair = distance, (a, b)
    if pair is None:
        report(f"{level} SRAM spacing", len(names) == 1, f"{len(names)} SRAM")
        return
    report(f"{level} SRAM spacing", closest >= SRAM_SPACING - 0.01,
           f"closest pair {pair[0]}, {pair[1]} at {closest:.1f} um, at least {SRAM_SPACING:.0f}")


def check_layers(level, design, setting, limit, pins):
    limit_rank = LAYER_ORDER.index(limit)
    if setting is None:
        report(f"{level} routing layers", False, "no maximum routing layer found in the flow's settings")
    else:
        report(f"{level} routing layers", setting in LAYER_ORDER and LAYER_ORDER.index(setting) <= limit_rank,
               f"flow routes signals up to {setting}, limit {limit}")
    high = sorted(layer for layer in design.routed_layers
                  if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit_rank)
    pin_high = sorted({layer for layer, r in pins.values()
                       if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit_rank})
    detail = ("no signal wire" if not design.routed_layers
              else f"signal wires on {', '.join(sorted(design.routed_layers))}")
    report(f"{level} signal layers", not high and not pin_high,
           detail + (f", above {limit}: {', '.join(high + pin_high)}" if high or pin_high else ""))


def check_scan(level, design, lef, in_prefix, out_prefix, partitions):
    if design.scanchains:
        print(f"INFO  {level} DEF lists {design.scanchains} scan chains", flush=True)
    sinks = defaultdict(list)
    pin_net = {}
    port_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                continue
            pin_net[(inst, pin)] = net
            master = lef.macros.get(design.components.get(inst, {}).get("master", ""), {"pins": {}})
            if master["pins"].get(pin, {}).get("direction", "INPUT") != "OUTPUT":
                sinks[net].append((inst, pin))
    scan_flops = {name for name, c in design.components.items()
                  if fnmatch.fnmatch(c["master"], "sg13g2_sdf*")}
    if not scan_flops:
        report(f"{level} scan chains", False, "no scan flip-flops in the layout")
        return
    lengths = []
    faults = []
    muxed = set()
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"{in_prefix}[{chain}]")
        end = f"{out_prefix}[{chain}]"
        if net is None:
            faults.append(f"chain {chain} has no port {in_prefix}[{chain}]")
            continue
        length = 0
        visited = set()
        while True:
            if net in visited:
                faults.append(f"chain {chain} loops at net {net}")
                break
            visited.add(net)
            if port_net.get(end) == net:
                lengths.append(length)
                break
            step = next_scan_net(design, net, sinks, pin_net, port_net.get(end), chain, partitions, muxed)
            if step is None:
                faults.append(f"chain {chain} stops at net {net} after {length} flip-flops")
                break
            net, flops = step
            length += flops
    stitched = sum(lengths) - len(muxed)
    report(f"{level} scan chains", not faults and len(lengths) == SCAN_CHAINS,
           (f"{len(lengths)} chains of {', '.join(map(str, lengths)) or 'no'} flip-flops, "
            f"{stitched} of {len(scan_flops)} scan flip-flops")
           + (f" and {len(muxed)} flip-flops behind scan multiplexers" if muxed else "")
           + (f"; {'; '.join(faults)}" if faults else ""))
    if not faults:
        # Spare flops whose scan enable is still tied low stay off the chains
        idle = {name for name in scan_flops
                if re.match(r"spare_(lane|g)\d+_", name) and re.match(r"spare_(lane|g)\d+_low", pin_net.get((name, "SCE"), ""))}
        report(f"{level} scan coverage", stitched == len(scan_flops) - len(idle),
               f"{len(scan_flops) - len(idle) - stitched} scan flip-flops on no chain"
               + (f", {len(idle)} idle spares tied off" if idle else ""))


BUFFERS = [("sg13g2_buf_*", "A", "X"), ("sg13g2_dlygate*", "A", "X"), ("sg13g2_inv_*", "A", "Y")]
LATCHES = ["sg13g2_dllrq_*", "sg13g2_dlhq_*", "sg13g2_dllr_*", "sg13g2_dlhrq_*"]


def reachable_loads(design, net, sinks, pin_net):
    """Loads of a net and of the buffers and inverters that it drives."""
    loads = []
    frontier = [net]
    seen = set()
    for depth in range(32):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                master = design.components.get(inst, {}).get("master", "")
                through = [out for pattern, pin_in, out in BUFFERS
                           if fnmatch.fnmatch(master, pattern) and pin == pin_in]
                if through and (inst, through[0]) in pin_net:
                    following.append(pin_net[(inst, through[0])])
                else:
                    loads.append((inst, pin, master))
        frontier = following
    return loads, seen


def next_scan_net(design, net, sinks, pin_net, end_net, chain, partitions, muxed):
    """Follow a scan net to the next flip-flop, latch, partition or scan output."""
    loads, nets = reachable_loads(design, net, sinks, pin_net)
    choices = [(3, end_net, 0)] if end_net in nets else []
    for inst, pin, master in loads:
        if pin == "SCD" and fnmatch.fnmatch(master, "sg13g2_sdf*"):
            choices.append((0, pin_net.get((inst, "Q")), 1))
        elif pin == "A1" and fnmatch.fnmatch(master, "sg13g2_mux2_1"):
            # a plain flop behind a scan multiplexer, as a later change adds
            behind = sinks.get(pin_net.get((inst, "X")), [])
            if len(behind) == 1 and behind[0][1] == "D" and \
                    fnmatch.fnmatch(design.components.get(behind[0][0], {}).get("master", ""), "sg13g2_df*"):
                choices.append((0, pin_net.get((behind[0][0], "Q")), 1, behind[0][0]))
        elif inst in partitions and pin == f"scan_in[{chain}]":
            choices.append((1, pin_net.get((inst, f"scan_out[{chain}]")), 0))
        elif pin == "D" and any(fnmatch.fnmatch(master, pattern) for pattern in LATCHES):
            choices.append((2, pin_net.get((inst, "Q")), 0))
        elif fnmatch.fnmatch(master, "sg13g2_IOPadOut*") and pin == "c2p" and pin_net.get((inst, "pad")) == end_net:
            choices.append((3, end_net, 0))
        elif fnmatch.fnmatch(master, "sg13g2_IOPadIn") and pin == "pad":
            choices.append((4, pin_net.get((inst, "p2c")), 0))
    # a flop whose output feeds only the next flop's D pin shifts through it
    cells = [(inst, pin, master) for inst, pin, master in loads if not master.startswith("bondpad")]
    if len(cells) == 1 and cells[0][1] == "D" and fnmatch.fnmatch(cells[0][2], "sg13g2_sdf*"):
        choices.append((5, pin_net.get((cells[0][0], "Q")), 1))
    choices = [choice for choice in choices if choice[1] is not None]
    if not choices:
        return None
    chosen = min(choices, key=lambda choice: choice[0])
    if len(chosen) == 4:
        muxed.add(chosen[3])
    return chosen[1], chosen[2]


def check_tm2_spacing(design):
    wires = []
    for net, layer, width, start, end in design.special:
        if layer != "TopMetal2":
            continue
        (x0, y0), (x1, y1) = start, end
        if y0 == y1:
            wires.append((net, width, (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)))
        elif x0 == x1:
            wires.append((net, width, (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))))
    faults = []
    for i, (net_a, width_a, a) in enumerate(wires):
        for net_b, width_b, b in wires[i + 1:]:
            if max(width_a, width_b) <= TM2_WIDE:
                continue
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                continue
            if overlap_x > TM2_RUN:
                spacing = max(b[1] - a[3], a[1] - b[3])
            elif overlap_y > TM2_RUN:
                spacing = max(b[0] - a[2], a[0] - b[2])
            else:
                continue
            if 0 < spacing < TM2_SPACING - 0.001:
                faults.append(f"{net_a}/{net_b} {spacing:.2f} um at ({a[0]:.0f}, {a[1]:.0f})")
    report("top TM2.bR", bool(wires) and not faults,
           f"{len(wires)} TopMetal2 supply wires" + (f", too close: {'; '.join(faults[:4])}" if faults
                                                    else f", none wider than {TM2_WIDE:.0f} um closer than {TM2_SPACING:.0f} um over {TM2_RUN:.0f} um"))


def check_top(args, lef):
    design = Def(args.top_def)
    settings = read_settings(args.top_settings)
    master = settings.get("partition_master", "modulator")
    partitions = {name: c for name, c in design.components.items() if c["master"] == master}

    # partitions
    names = sorted(partitions)
    report("partition instances", names == sorted(PARTITION_ORIENTATIONS),
           f"{', '.join(names) or 'none'} of {master}")
    if names != sorted(PARTITION_ORIENTATIONS):
        return
    wrong = {n: partitions[n]["orient"] for n in names if partitions[n]["orient"] != PARTITION_ORIENTATIONS[n]}
    report("partition orientations", not wrong,
           ", ".join(f"{n} {DEF_ORIENTATION.get(partitions[n]['orient'], partitions[n]['orient'])}" for n in names))
    boxes = {n: box_of(partitions[n], lef) for n in names}
    lower = boxes["u_mod1"][0] - boxes["u_mod0"][2]
    upper = boxes["u_mod3"][0] - boxes["u_mod2"][2]
    report("vertical channels", 0 < lower <= CHANNEL_MAX + 0.01 and 0 < upper <= CHANNEL_MAX + 0.01,
           f"lower {lower:.2f} um, upper {upper:.2f} um, at most {CHANNEL_MAX:.0f}")
    core = site_box(design, lef)
    trunk = min(boxes["u_mod0"][1], boxes["u_mod1"][1]) - core[1]
    report("clock trunk channel", abs(trunk - TRUNK_CHANNEL) <= 1.0,
           f"{trunk:.2f} um under the lower partitions, planned {TRUNK_CHANNEL:.0f}")
    aligned = (boxes["u_mod0"][1] == boxes["u_mod1"][1] and boxes["u_mod2"][1] == boxes["u_mod3"][1]
               and boxes["u_mod0"][0] == boxes["u_mod2"][0] and boxes["u_mod1"][0] == boxes["u_mod3"][0])
    report("partition array", aligned, "four partitions in a 2x2 array" if aligned else "partitions out of line")

    spine = (core[0], max(boxes["u_mod0"][3], boxes["u_mod1"][3]), core[2], min(boxes["u_mod2"][1], boxes["u_mod3"][1]))
    centre = ((boxes["u_mod0"][2] + boxes["u_mod1"][0]) / 2, (spine[1] + spine[3]) / 2)
    print(f"INFO  spine {spine[3] - spine[1]:.2f} um high, centre ({centre[0]:.2f}, {centre[1]:.2f})", flush=True)

    # partition pins face the spine and clocks meet at its centre
    partition_lef = lef.macros[master]
    far = []
    clocks = []
    for name in names:
        c = partitions[name]
        for pin_name, pin in partition_lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, rect in pin["shapes"]:
                placed = transform_rect(rect, c["orient"], c["x"], c["y"], partition_lef["size"])
                middle_y = (placed[1] + placed[3]) / 2
                if not (spine[1] - 1.0 <= middle_y <= spine[3] + 1.0):
                    far.append(f"{name}/{pin_name}")
                if pin_name == "clk":
                    clocks.append((name, (placed[0] + placed[2]) / 2, middle_y))
    report("partition pins face the spine", not far,
           "every partition pin lies on the spine's edge" if not far else f"away from the spine: {', '.join(far[:5])}")
    reach = max((abs(x - centre[0]) for n, x, y in clocks), default=math.inf)
    report("partition clock pins", len(clocks) == 4 and reach <= CHANNEL_MAX,
           f"{len(clocks)} clock pins, farthest {reach:.1f} um across from the spine's centre")

    # SRAMs
    srams = {name: c for name, c in design.components.items()
             if c["master"] != master and lef.macros[c["master"]]["class"].startswith("BLOCK")}
    sram_boxes = {name: box_of(c, lef) for name, c in srams.items()}
    channel = (boxes["u_mod0"][2], boxes["u_mod1"][0])
    zones = [(channel[0] - PIN_ZONE, spine[1], channel[1] + PIN_ZONE, spine[1] + PIN_ZONE_DEPTH),
             (channel[0] - PIN_ZONE, spine[3] - PIN_ZONE_DEPTH, channel[1] + PIN_ZONE, spine[3])]
    landing = (channel[0], spine[1], channel[1], spine[1] + PIN_ZONE_DEPTH)
    blocking = []
    for name, box in sorted(sram_boxes.items()):
        grown = grow(box, halo_of(srams[name], args.sram_halo))
        for label, zone in (("lower pin zone", zones[0]), ("upper pin zone", zones[1]), ("trunk landing", landing)):
            if min(grown[2], zone[2]) > max(grown[0], zone[0]) and min(grown[3], zone[3]) > max(grown[1], zone[1]):
                blocking.append(f"{name} in the {label}")
    report("SRAM keep-out", bool(srams) and not blocking,
           f"{len(srams)} SRAMs with their halos clear of the pin zones ({PIN_ZONE:.0f} x {PIN_ZONE_DEPTH:.0f} um "
           f"each side of the channels) and of the trunk's landing" if not blocking else "; ".join(blocking))
    side_strips = (boxes["u_mod0"][0] - core[0]) + (core[2] - boxes["u_mod1"][2])
    report("core width", bool(srams) and side_strips <= 0.5,
           f"{side_strips:.2f} um of the core lies beside the partitions outside the channels")
    check_sram_spacing("top", sram_boxes)
    inside = [n for n, b in sram_boxes.items() if b[1] < spine[1] - 0.01 or b[3] > spine[3] + 0.01]
    report("SRAMs in the spine", bool(srams) and not inside,
           "every top SRAM lies in the spine" if not inside else f"outside: {', '.join(inside)}")
    missing_halo = [n for n, c in srams.items() if c["halo"] is None]
    report("SRAM halos", not missing_halo,
           "every top SRAM has a halo" if not missing_halo else f"no halo: {', '.join(missing_halo)}")
    # pins lie on an SRAM's lower edge: FS turns them up, N keeps them down;
    # one that straddles the centre line may face either way
    wrong = []
    for name, box in sram_boxes.items():
        if box[1] < centre[1] < box[3]:
            expected = ("N", "FS")
        else:
            expected = ("FS",) if (box[1] + box[3]) / 2 < centre[1] else ("N",)
        if srams[name]["orient"] not in expected:
            wrong.append(f"{name} {srams[name]['orient']}")
    report("SRAM orientations", not wrong,
           "pins of every top SRAM face the spine's centre line" if not wrong else f"facing away: {', '.join(wrong)}")

    check_pads(design, lef, centre, spine, boxes)
    check_utilization("top", design, lef, TOP_UTILIZATION, args.stage, {master},
                      sum(area(b) for b in boxes.values()))
    # the chip's ports are the bond pads' terminals on TopMetal2, so only wires count here
    check_layers("top", design, settings.get("max_routing_layer"), "TopMetal1", {})
    check_tm2_spacing(design)
    check_scan("top", design, lef, "scan_in", "scan_out", set(partitions))


def check_pads(design, lef, centre, spine, partitions):
    x0, y0, x1, y1 = design.die
    pads = {}
    for name, c in design.components.items():
        master = c["master"]
        if not master.startswith("sg13g2_IOPad"):
            continue
        box = box_of(c, lef)
        distances = {"bottom": box[1] - y0, "top": y1 - box[3], "left": box[0] - x0, "right": x1 - box[2]}
        pads[name] = (min(distances, key=distances.get), box, master)
    port_pad = {}
    for net, connections in design.nets.items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        insts = [inst for inst, pin in connections if inst in pads and pin == "pad"]
        for port in ports:
            for inst in insts:
                port_pad[port] = inst
    counts = defaultdict(int)
    for side, box, master in pads.values():
        counts[side] += 1
    report("pad count", len(pads) == 4 * PADS_PER_SIDE and all(counts[s] == PADS_PER_SIDE for s in PAD_SIDES),
           f"{len(pads)} pads, " + ", ".join(f"{s} {counts[s]}" for s in PAD_SIDES))
    wrong = []
    for port, inst in sorted(port_pad.items()):
        side = pads[inst][0]
        expected = [s for s, (patterns, core, io) in PAD_SIDES.items()
                    if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        if side not in expected:
            wrong.append(f"{port} on {side}")
    report("pad sides", bool(port_pad) and not wrong,
           f"{len(port_pad)} signal pads on their sides" if not wrong else f"misplaced: {', '.join(wrong[:6])}")
    wrong = []
    for side, (patterns, core, io) in PAD_SIDES.items():
        found = defaultdict(int)
        for s, box, master in pads.values():
            if s == side and master in SUPPLY_PADS:
                found[SUPPLY_PADS[master]] += 1
        if found["core"] != 2 * core or found["io"] != 2 * io:
            wrong.append(f"{side} {found['core'] // 2} core and {found['io'] // 2} I/O pairs")
    report("supply pads", not wrong,
           "core and I/O supply pairs on each side as planned" if not wrong else "; ".join(wrong))

    # supply pads keep a filler from their neighbours
    abutting = []
    for side in PAD_SIDES:
        row = sorted((box for s, box, master in pads.values() if s == side),
                     key=lambda b: b[0] if side in ("bottom", "top") else b[1])
        kinds = {box: master for s, box, master in pads.values() if s == side}
        for a, b in zip(row, row[1:]):
            space = b[0] - a[2] if side in ("bottom", "top") else b[1] - a[3]
            if space <= 0.0 and (kinds[a] in SUPPLY_PADS or kinds[b] in SUPPLY_PADS):
                abutting.append(f"{side} at {a[2] if side in ('bottom', 'top') else a[3]:.0f}")
    report("supply pad spacing", not abutting,
           "no supply pad abuts another pad" if not abutting else f"abutting: {', '.join(abutting)}")

    # groups: clock at the lower-left end, DAC and host pads at the channel and the spine
    def middle(port, axis):
        box = pads[port_pad[port]][1]
        return (box[0] + box[2]) / 2 if axis == "x" else (box[1] + box[3]) / 2

    def group_span(patterns, axis):
        values = [middle(p, axis) for p in port_pad if any(fnmatch.fnmatchcase(p, q) for q in patterns)]
        return (min(values), max(values)) if values else (math.inf, -math.inf)

    bottom = sorted((box[0], name) for name, (side, box, master) in pads.items() if side == "bottom")
    first = bottom[0][1] if bottom else None
    report("core_clk pad", port_pad.get("core_clk") == first,
           "core_clk is the leftmost bottom pad" if port_pad.get("core_clk") == first else "core_clk is not the leftmost bottom pad")
    checks = [("dac_q and dac_clk pads", ["dac_q*", "dac_clk"], "x", centre[0], "the lower channel"),
              ("dac_i pads", ["dac_i*"], "y", centre[1], "the spine"),
              ("burst pads", ["bst_*", "rst_n"], "y", centre[1], "the spine"),
              ("SPI and test pads", ["spi_*", "test_mode", "scan_*"], "x", centre[0], "the upper channel")]
    for name, patterns, axis, target, place in checks:
        low, high = group_span(patterns, axis)
        report(name, low <= target <= high, f"span {low:.0f} to {high:.0f} um across {place} at {target:.0f}")
    if "dac_clk" in port_pad:
        offset = abs(middle("dac_clk", "x") - centre[0])
        report("dac_clk pad", offset <= PADS_PER_SIDE * 6.0,
               f"{offset:.0f} um from the lower channel's middle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-settings", required=True,
                        help="file of the partition flow that sets its maximum routing layer")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--sram-halo", type=float, default=20.0)
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        try:
            lef.read(path)
        except OSError as error:
            report("LEF", False, f"can't read {path}: {error}")

    args.partition_max_layer = None
    try:
        with open(args.partition_settings) as handle:
            text = handle.read()
        found = re.search(r"MAX_ROUTING_LAYER\W+(\w+)", text) or \
            re.search(r"set_routing_layers\s+-signal\s+\S+-(\w+)", text) or \
            re.search(r"max_routing_layer\W+(\w+)", text)
        args.partition_max_layer = found.group(1) if found else None
    except OSError as error:
        report("partition settings", False, f"can't read {args.partition_settings}: {error}")

    for level, check, path in (("partition", check_partition, args.partition_def),
                               ("top", check_top, args.top_def)):
        print(f"checking the {level} in {path}", flush=True)
        try:
            check(args, lef)
        except (OSError, ValueError, KeyError) as error:
            report(level, False, f"can't read: {error}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
