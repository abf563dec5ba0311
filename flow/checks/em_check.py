#!/usr/bin/env python3
# DC current density of the supply grid

import argparse
import collections
import csv
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10.0
TOLERANCE = 0.002
VIA_REACH = 5.0


class ReadError(Exception):
    pass


def read_macro(tokens):
    """Class, size and pin rectangles of one macro, from the tokens inside it."""
    size = (0.0, 0.0)
    kind = "CORE"
    pins = collections.defaultdict(list)
    polygons = set()
    at = 0
    while at < len(tokens):
        if tokens[at] == "SIZE":
            size = (float(tokens[at + 1]), float(tokens[at + 3]))
            at += 4
        elif tokens[at] == "CLASS":
            kind = tokens[at + 1]
            at += 2
        elif tokens[at] in ("PIN", "OBS"):
            name = tokens[at + 1] if tokens[at] == "PIN" else None
            at += 2 if name else 1
            layer = None
            while at < len(tokens) and not (tokens[at] == "END" and (name is None or tokens[at + 1] == name)):
                if tokens[at] == "LAYER":
                    layer = tokens[at + 1]
                    at += 2
                elif tokens[at] == "RECT" and name is not None:
                    values = tokens[at + 1:at + 6]
                    if values[0] == "MASK":
                        values = tokens[at + 3:at + 8]
                    numbers = [float(value) for value in values[:4]]
                    pins[name].append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                    at += 5
                else:
                    if tokens[at] == "POLYGON" and name is not None:
                        polygons.add(name)
                    at += 1
            at += 2 if name else 1
        else:
            at += 1
    return {"class": kind, "size": size, "pins": dict(pins), "polygons": polygons}


def read_lef(paths):
    """Layers in order with their types and limits, fixed vias and macros."""
    layers = collections.OrderedDict()
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            tokens = re.findall(r";|[^\s;]+", re.sub(r"#.*", "", handle.read()))
        at = 0
        while at < len(tokens):
            keyword = tokens[at].upper()
            if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                at = tokens.index("END", at)
                at += 2
                continue
            if keyword not in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
                try:
                    at = tokens.index(";", at) + 1
                except ValueError:
                    at = len(tokens)
                continue
            name = tokens[at + 1]
            at += 2
            if keyword == "MACRO":
                start = at
                while not (tokens[at] == "END" and tokens[at + 1] == name):
                    at += 1
                macros[name] = read_macro([token for token in tokens[start:at] if token != ";"])
                at += 2
                continue
            statements = []
            words = []
            while at < len(tokens) and not (tokens[at] == "END" and at + 1 < len(tokens) and tokens[at + 1] == name):
                if tokens[at] == ";":
                    statements.append(words)
                    words = []
                else:
                    words.append(tokens[at])
                at += 1
            at += 2
            if keyword == "LAYER":
                layer = layers.setdefault(name, {"type": None, "limit": None})
                for words in statements:
                    head = words[0].upper()
                    if head == "TYPE":
                        layer["type"] = words[1].upper()
                    elif head == "DCCURRENTDENSITY" and len(words) == 3 and words[1].upper() == "AVERAGE":
                        layer["limit"] = float(words[2])
            elif keyword == "VIA":
                via = {"layers": {}}
                current = None
                for words in statements:
                    if words[0].upper() == "DEFAULT":
                        words = words[1:]
                    if not words:
                        continue
                    if words[0].upper() == "LAYER":
                        current = words[1]
                        via["layers"].setdefault(current, [])
                    elif words[0].upper() == "RECT" and current is not None:
                        via["layers"][current].append(tuple(float(value) for value in words[-4:]))
                vias[name] = via
    return layers, vias, macros


def def_tokens(text):
    text = re.sub(r"(?m)#.*$", "", text)
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def generated_via(fields, unit):
    """Metal rectangles and cut count of a via that DEF describes by its rule."""
    cut_width, cut_height = [value / unit for value in fields["CUTSIZE"]]
    space_x, space_y = [value / unit for value in fields["CUTSPACING"]]
    rows, columns = [int(value) for value in fields.get("ROWCOL", [1, 1])]
    bottom_x, bottom_y, top_x, top_y = [value / unit for value in fields["ENCLOSURE"]]
    origin_x, origin_y = [value / unit for value in fields.get("ORIGIN", [0, 0])]
    offsets = [value / unit for value in fields.get("OFFSET", [0, 0, 0, 0])]
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    bottom, cut, top = fields["LAYERS"]

    def box(extra_x, extra_y, shift_x, shift_y):
        x = origin_x + shift_x
        y = origin_y + shift_y
        return (x - width / 2 - extra_x, y - height / 2 - extra_y, x + width / 2 + extra_x, y + height / 2 + extra_y)
    return {"layers": {bottom: [box(bottom_x, bottom_y, offsets[0], offsets[1])],
                       top: [box(top_x, top_y, offsets[2], offsets[3])],
                       cut: [box(0, 0, 0, 0)]},
            "cuts": rows * columns}


def place(box, origin, orient, size):
    """A macro rectangle in the layout, for a DEF placement."""
    width, height = size
    corners = [(box[0], box[1]), (box[2], box[3])]
    moved = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
        moved.append((origin[0] + x, origin[1] + y))
    return (min(moved[0][0], moved[1][0]), min(moved[0][1], moved[1][1]),
            max(moved[0][0], moved[1][0]), max(moved[0][1], moved[1][1]))


def read_pin(tokens, unit):
    """Placed shapes of one DEF pin, from the tokens after its name."""
    ports = [{"shapes": [], "place": None}]
    polygon = False
    at = 0
    while at < len(tokens):
        if tokens[at] != "+":
            at += 1
            continue
        key = tokens[at + 1]
        if key == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            at += 2
        elif key == "LAYER":
            close = tokens.index(")", tokens.index(")", at) + 1)
            numbers = [float(value) / unit for value in tokens[at + 3:close] if re.match(r"^-?[\d.]+$", value)]
            ports[-1]["shapes"].append((tokens[at + 2], tuple(numbers[-4:])))
            at = close + 1
        elif key == "POLYGON":
            polygon = True
            at += 2
        elif key in ("PLACED", "FIXED", "COVER"):
            origin = (float(tokens[at + 3]) / unit, float(tokens[at + 4]) / unit)
            ports[-1]["place"] = (origin, tokens[at + 6])
            at += 7
        else:
            at += 2

    # Shapes of an unplaced port are left out, and no row can then match them
    shapes = []
    for port in ports:
        if port["place"] is None:
            continue
        origin, orient = port["place"]
        shapes += [(layer, place(box, origin, orient, (0.0, 0.0))) for layer, box in port["shapes"]]
    return shapes, polygon


def read_def(path, fixed_vias, layers):
    with open(path) as handle:
        tokens = def_tokens(handle.read())
    unit = None
    vias = dict(fixed_vias)
    nets = {}
    components = {}
    pins = {}
    at = 0
    section = None
    while at < len(tokens):
        token = tokens[at]
        if token == "UNITS" and tokens[at + 1] == "DISTANCE":
            unit = float(tokens[at + 3])
            at += 4
            continue
        if token in ("VIAS", "SPECIALNETS", "COMPONENTS", "PINS") and section is None:
            section = token
            at = tokens.index(";", at) + 1
            continue
        if token == "END" and at + 1 < len(tokens) and tokens[at + 1] == section:
            section = None
            at += 2
            continue
        if section == "VIAS" and token == "-":
            end = tokens.index(";", at)
            name = tokens[at + 1]
            fields = {}
            rects = collections.defaultdict(list)
            index = at + 2
            while index < end:
                if tokens[index] == "+":
                    key = tokens[index + 1]
                    if key == "RECT":
                        numbers = [float(value) / unit for value in tokens[index + 3:index + 11] if value not in "()"]
                        rects[tokens[index + 2]].append(tuple(numbers))
                        index += 11
                        continue
                    if key == "POLYGON":
                        raise ReadError("%s: via %s is a polygon, which is not read" % (path, name))
                    values = []
                    index += 2
                    while index < end and tokens[index] != "+":
                        values.append(tokens[index])
                        index += 1
                    fields[key] = [value if key in ("LAYERS", "VIARULE", "PATTERN") else float(value) for value in values]
                    continue
                index += 1
            if "PATTERN" in fields:
                raise ReadError("%s: via %s has a cut pattern, which is not read" % (path, name))
            vias[name] = generated_via(fields, unit) if "CUTSIZE" in fields else {"layers": dict(rects)}
            at = end + 1
            continue
        if section == "COMPONENTS" and token == "-":
            end = tokens.index(";", at)
            words = tokens[at + 1:end]
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    origin = (float(words[index + 2]) / unit, float(words[index + 3]) / unit)
                    components[words[0]] = (words[1], origin, words[index + 5])
            at = end + 1
            continue
        if section == "PINS" and token == "-":
            end = tokens.index(";", at)
            pins[tokens[at + 1]] = read_pin(tokens[at + 2:end], unit)
            at = end + 1
            continue
        if section == "SPECIALNETS" and token == "-":
            end = tokens.index(";", at)
            name = tokens[at + 1]
            wires, placed, joins = read_special_net(tokens[at + 2:end], unit, path, name)
            net = nets.setdefault(name, {"wires": [], "vias": [], "joins": []})
            net["wires"] += wires
            net["vias"] += placed
            net["joins"] += joins
            at = end + 1
            continue
        at += 1
    if unit is None:
        raise ReadError("%s: no UNITS DISTANCE MICRONS" % path)

    # Count each via's cuts, and check that every placed via is known
    for name, via in vias.items():
        if "cuts" not in via:
            via["cuts"] = sum(len(rects) for layer, rects in via["layers"].items()
                              if layers.get(layer, {}).get("type") == "CUT")
    for name, net in nets.items():
        for via_name, _, _ in net["vias"]:
            if via_name not in vias:
                raise ReadError("%s: net %s uses via %s, which neither the DEF nor the LEF defines" % (path, name, via_name))
    return vias, nets, components, pins


def read_special_net(tokens, unit, path, net):
    wires = []
    placed = []
    joins = []
    layer = None
    width = 0.0
    shape = None
    point = None
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") or (token == "SHIELD" and at and tokens[at - 1] == "+"):
            if token == "SHIELD":
                at += 1
            layer = tokens[at + 1]
            width = float(tokens[at + 2]) / unit
            shape = None
            point = None
            at += 3
            continue
        if token == "(" and layer is None:
            close = tokens.index(")", at)
            if close - at == 3:
                joins.append((tokens[at + 1], tokens[at + 2]))
            at = close + 1
            continue
        if token == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            x = point[0] if values[0] == "*" else float(values[0]) / unit
            y = point[1] if values[1] == "*" else float(values[1]) / unit
            if point is not None and width > 0:
                half = width / 2
                if abs(y - point[1]) < 1e-9:
                    wires.append((layer, min(x, point[0]), y - half, max(x, point[0]), y + half, shape))
                elif abs(x - point[0]) < 1e-9:
                    wires.append((layer, x - half, min(y, point[1]), x + half, max(y, point[1]), shape))
                else:
                    raise ReadError("%s: net %s has a diagonal wire on %s" % (path, net, layer))
            point = (x, y)
            at = close + 1
            continue
        if token == "+":
            key = tokens[at + 1]
            if key == "RECT":
                numbers = [float(value) / unit for value in tokens[at + 3:at + 11] if value not in "()"]
                wires.append((tokens[at + 2], min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3]), shape))
                at += 11
                continue
            if key in ("POLYGON", "VIA"):
                raise ReadError("%s: net %s has a %s statement, which is not read" % (path, net, key))
            if key == "SHAPE":
                shape = tokens[at + 2]
            at += 2 if key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN") else 1
            continue
        if point is not None and layer is not None and token not in ("DO", "BY", "STEP") and not re.match(r"^-?\d", token):
            placed.append((token, point[0], point[1]))
            if at + 1 < len(tokens) and tokens[at + 1] == "DO":
                raise ReadError("%s: net %s has a via array (DO), which is not read" % (path, net))
        at += 1
    return wires, placed, joins


class Grid:
    """Rectangles by layer, found by the bucket of a point."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)
        self.items = []

    def add(self, layer, box, payload):
        index = len(self.items)
        self.items.append((layer, box, payload))
        for i in range(int(math.floor(box[0] / BUCKET)), int(math.floor(box[2] / BUCKET)) + 1):
            for j in range(int(math.floor(box[1] / BUCKET)), int(math.floor(box[3] / BUCKET)) + 1):
                self.buckets[(layer, i, j)].append(index)

    def near(self, layer, x, y, radius):
        seen = set()
        for i in range(int(math.floor((x - radius) / BUCKET)), int(math.floor((x + radius) / BUCKET)) + 1):
            for j in range(int(math.floor((y - radius) / BUCKET)), int(math.floor((y + radius) / BUCKET)) + 1):
                for index in self.buckets.get((layer, i, j), []):
                    if index in seen:
                        continue
                    seen.add(index)
                    _, box, payload = self.items[index]
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= radius:
                        yield box, payload, distance

    def at(self, layer, x, y):
        seen = set()
        for i in {int(math.floor((x - TOLERANCE) / BUCKET)), int(math.floor((x + TOLERANCE) / BUCKET))}:
            for j in {int(math.floor((y - TOLERANCE) / BUCKET)), int(math.floor((y + TOLERANCE) / BUCKET))}:
                for index in self.buckets.get((layer, i, j), []):
                    if index in seen:
                        continue
                    seen.add(index)
                    _, box, payload = self.items[index]
                    if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                        yield index, box, payload


def width_of(shapes, horizontal, vertical):
    """Width of a conductor made of shapes that hold a whole segment, and
    the narrowest of those shapes.

    Only shapes that run along the segment join the width, since a finger
    across a rail holds a segment as long as the finger is wide.
    """
    if not horizontal and not vertical:
        return max((min(box[2] - box[0], box[3] - box[1]), payload) for box, payload in shapes)
    along, across = ((0, 2), (1, 3)) if horizontal else ((1, 3), (0, 2))
    running = [(box, payload) for box, payload in shapes
               if box[along[1]] - box[along[0]] >= box[across[1]] - box[across[0]]]
    if not running:
        return min((box[across[1]] - box[across[0]], payload) for box, payload in shapes)
    narrowest = min((box[across[1]] - box[across[0]], payload) for box, payload in running)[1]
    return (max(box[across[1]] for box, _ in running) - min(box[across[0]] for box, _ in running), narrowest)


def pin_label(macro, master):
    kind = macro["class"]
    if kind == "PAD":
        return "pad pins"
    if kind == "COVER":
        return "bond pads"
    if kind == "BLOCK":
        return "%s pins" % master
    return "cell pins"


WIRE_LABELS = {"RING": "ring", "PADRING": "ring", "BLOCKRING": "ring", "STRIPE": "straps",
               "FOLLOWPIN": "rails", "DRCFILL": "fill", "COREWIRE": "wires", None: "wires"}


def index_net(net_name, net, layers, vias, macros, components, pins):
    """Every conductor of one net, by layer: its wires, via metal and the
    pins that it joins, each with a label that names the connection."""
    shapes = Grid()
    for layer, x0, y0, x1, y1, shape in net["wires"]:
        shapes.add(layer, (x0, y0, x1, y1), (WIRE_LABELS.get(shape, shape.lower()), ""))
    placed = Grid()
    for index, (via_name, x, y) in enumerate(net["vias"]):
        for layer, rects in vias[via_name]["layers"].items():
            for rect in rects:
                box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                placed.add(layer, box, index)
                if layers.get(layer, {}).get("type") == "ROUTING":
                    shapes.add(layer, box, ("via metal", via_name))

    # Expand the net's joins to placed pin shapes. A join to one instance or
    # to a port must find its geometry; a join to every instance's pin takes
    # the instances whose master has that pin.
    counts = collections.Counter()
    by_master = collections.defaultdict(list)
    for name, (master, origin, orient) in components.items():
        by_master[master].append(name)
    unknown = sorted(master for master in by_master if master not in macros)
    for instance, pin in net["joins"]:
        if instance == "PIN":
            if pin not in pins:
                raise ReadError("net %s joins port %s, which the DEF has no PINS entry for" % (net_name, pin))
            port_shapes, polygon = pins[pin]
            if polygon:
                raise ReadError("port %s has a polygon, which is not read" % pin)
            if not port_shapes:
                raise ReadError("port %s of net %s has no placed shape" % (pin, net_name))
            for layer, box in port_shapes:
                shapes.add(layer, box, ("ports", pin))
                counts["ports"] += 1
            continue
        if instance == "*":
            targets = [(name, master) for master in by_master if master in macros and pin in macros[master]["pins"]
                       for name in by_master[master]]
        elif instance not in components:
            raise ReadError("net %s joins %s/%s, which the DEF does not place" % (net_name, instance, pin))
        else:
            master = components[instance][0]
            if master not in macros:
                raise ReadError("net %s joins %s/%s, and no LEF defines its master %s" % (net_name, instance, pin, master))
            if pin not in macros[master]["pins"]:
                raise ReadError("net %s joins %s/%s, and %s has no pin %s" % (net_name, instance, pin, master, pin))
            targets = [(instance, master)]
        for name, master in targets:
            macro = macros[master]
            if pin in macro["polygons"]:
                raise ReadError("pin %s of %s has a polygon, which is not read" % (pin, master))
            _, origin, orient = components[name]
            label = pin_label(macro, master)
            for layer, *rect in macro["pins"][pin]:
                shapes.add(layer, place(rect, origin, orient, macro["size"]), (label, "%s/%s" % (name, pin)))
                counts[label] += 1
    print("em: %s: %d wires, %d vias, pin shapes: %s" % (net_name, len(net["wires"]), len(net["vias"]),
          ", ".join("%d %s" % (count, label) for label, count in sorted(counts.items())) or "none"), flush=True)
    if unknown:
        print("em: %s: no LEF defines %s; their pins are not read" % (net_name, " ".join(unknown)), flush=True)
    return shapes, placed


def via_label(shapes, x, y, cut, order):
    """Name a via by the macro or pad pin that it lands on, if any."""
    below = order[order.index(cut) - 1]
    above = order[order.index(cut) + 1]
    for layer in (below, above):
        for _, _, (label, detail) in shapes.at(layer, x, y):
            if label.endswith("pins") and label != "cell pins":
                return "joins to %s" % label
    return "vias"


def check_net(current_path, net_name, layers, vias, net, shapes, placed, verdicts, key_prefix):
    order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]

    # Read the solver's currents, one resistor a row
    segment_worst = {}
    via_current = collections.defaultdict(float)
    unmatched = collections.defaultdict(list)
    layer_rows = collections.Counter()
    label_worst = {}
    rows = 0
    with open(current_path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header is None or [field.strip() for field in header] != HEADER:
        raise ReadError("%s: header %s is not the solver's current file" % (current_path, header))
    for number, row in enumerate(reader, start=2):
        if len(row) != 7:
            raise ReadError("%s line %d: %d fields" % (current_path, number, len(row)))
        try:
            first, second = row[0], row[3]
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            milliamperes = abs(float(row[6])) * 1e3
        except ValueError:
            raise ReadError("%s line %d: %s is not a number" % (current_path, number, ",".join(row)))
        for layer in (first, second):
            if layer not in layers:
                raise ReadError("%s line %d: layer %s is not in the technology LEF" % (current_path, number, layer))
        rows += 1
        where = "line %d, %.3f mA from (%.3f, %.3f) to (%.3f, %.3f)" % (number, milliamperes, x0, y0, x1, y1)

        if first == second:
            # Take the width across the shapes that hold the whole segment,
            # else that of the narrower end. The solver also joins the nodes
            # of one pin by slanted resistors, which are measured across
            # their longer direction.
            layer_rows[first] += 1
            horizontal = abs(x1 - x0) >= TOLERANCE and abs(x1 - x0) >= abs(y1 - y0)
            vertical = abs(y1 - y0) >= TOLERANCE and abs(y1 - y0) > abs(x1 - x0)
            start = {index: (box, payload) for index, box, payload in shapes.at(first, x0, y0)}
            end = {index: (box, payload) for index, box, payload in shapes.at(first, x1, y1)}
            common = [start[index] for index in start if index in end]
            if common:
                width, (label, detail) = width_of(common, horizontal, vertical)
            elif start and end:
                width, (label, detail) = min(width_of(list(start.values()), horizontal, vertical),
                                             width_of(list(end.values()), horizontal, vertical))
            else:
                unmatched[first].append(where)
                continue
            density = milliamperes / width
            text = "%.3f mA over %.3f um of %s%s from (%.3f, %.3f) to (%.3f, %.3f)" % (
                milliamperes, width, label, " " + detail if detail else "", x0, y0, x1, y1)
            if first not in segment_worst or density > segment_worst[first][0]:
                segment_worst[first] = (density, text)
            limit = layers[first]["limit"]
            if limit:
                share = density / limit
                if label not in label_worst or share > label_worst[label][0]:
                    label_worst[label] = (share, first, text)
        else:
            low, high = sorted((first, second), key=order.index)
            between = order[order.index(low) + 1:order.index(high)]
            if len(between) != 1 or layers[between[0]]["type"] != "CUT":
                raise ReadError("%s line %d: %s and %s are not neighbouring metals" % (current_path, number, first, second))
            cut = between[0]
            layer_rows[cut] += 1

            # The solver joins nodes near a via, not always on it: take the
            # via of this cut layer nearest to both nodes
            reach = {index: distance for _, index, distance in placed.near(first, x0, y0, VIA_REACH)
                     if cut in vias[net["vias"][index][0]]["layers"]}
            best = None
            for _, index, distance in placed.near(second, x1, y1, VIA_REACH):
                if index in reach and (best is None or reach[index] + distance < best[0]):
                    best = (reach[index] + distance, index)
            if best is None:
                unmatched[cut].append(where)
                continue
            via_current[(cut, best[1])] += milliamperes
    if rows == 0:
        raise ReadError("%s holds no resistor" % current_path)

    # Share each via's current among its cuts. The kit's LEF gives a cut
    # layer's limit for one cut.
    via_worst = {}
    for (cut, index), milliamperes in via_current.items():
        via_name, x, y = net["vias"][index]
        cuts = vias[via_name]["cuts"]
        if cuts == 0:
            raise ReadError("via %s has no cut" % via_name)
        label = via_label(shapes, x, y, cut, order)
        density = milliamperes / cuts
        text = "%.3f mA through %d cuts of %s at (%.3f, %.3f), %s" % (milliamperes, cuts, via_name, x, y, label)
        if cut not in via_worst or density > via_worst[cut][0]:
            via_worst[cut] = (density, text)
        limit = layers[cut]["limit"]
        if limit:
            share = density / limit
            if label not in label_worst or share > label_worst[label][0]:
                label_worst[label] = (share, cut, text)

    # Judge each layer against its limit. A row that no shape of the net
    # holds fails its layer, because its width or cut count is unknown.
    print("em: %s, %d resistors" % (current_path, rows), flush=True)
    for layer in order:
        found = segment_worst.get(layer) or via_worst.get(layer)
        if found is None and not unmatched[layer]:
            continue
        limit = layers[layer]["limit"]
        routing = layers[layer]["type"] == "ROUTING"
        key = "%s_%s_%s" % (key_prefix, net_name, layer)
        if limit is None:
            verdicts.item(key, False, "the technology LEF gives %s no DCCURRENTDENSITY" % layer)
            continue
        parts = []
        passed = True
        if found is not None:
            density, text = found
            passed = density <= limit
            parts.append("%.4f %s of %.4f (%.0f%%), %s" % (density, "mA/um" if routing else "mA a cut", limit,
                                                          100 * density / limit, text))
        if unmatched[layer]:
            passed = False
            parts.append("%d of %d rows match no %s of %s, such as %s" % (
                len(unmatched[layer]), layer_rows[layer], "shape" if routing else "via", net_name, unmatched[layer][0]))
        verdicts.item(key, passed, "; ".join(parts))

    # Name the worst figure of each kind of connection
    for label, (share, layer, text) in sorted(label_worst.items(), key=lambda item: -item[1][0]):
        print("em: %s %s: %.0f%% of the %s limit, %s" % (net_name, label, 100 * share, layer, text), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LEVEL=FOLDER of a sign-off run")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell and macro LEFs")
    options = parser.parse_args()
    verdicts = pending.Verdicts("current density")

    try:
        layers, fixed_vias, macros = read_lef(options.lef)
    except (OSError, ValueError, IndexError) as error:
        verdicts.item("em_technology", False, "cannot read %s: %s" % (" ".join(options.lef), error))
        return verdicts.finish()
    limits = ["%s %g" % (name, layer["limit"]) for name, layer in layers.items() if layer["limit"] is not None]
    if not limits:
        verdicts.item("em_technology", False, "no DCCURRENTDENSITY in %s" % " ".join(options.lef))
        return verdicts.finish()
    print("em: limits from %s: %s" % (options.lef[0], ", ".join(limits)), flush=True)

    for run in options.run:
        level, _, folder = run.partition("=")
        key_prefix = "em_%s" % level
        currents = sorted(glob.glob(os.path.join(folder, "ir", "*.current.csv")))
        layout = os.path.join(folder, "layout", "final.def")
        if not currents:
            verdicts.item(key_prefix, False, "no ir/NET.current.csv in %s; the sign-off run of %s is missing" % (folder, level))
            continue
        if not os.path.exists(layout):
            verdicts.item(key_prefix, False, "missing %s" % layout)
            continue
        print("em: %s layout %s" % (level, layout), flush=True)
        try:
            vias, nets, components, pins = read_def(layout, fixed_vias, layers)
        except (OSError, ReadError, ValueError, IndexError, KeyError) as error:
            verdicts.item(key_prefix, False, "cannot read %s: %s" % (layout, error))
            continue
        for path in currents:
            net_name = os.path.basename(path)[:-len(".current.csv")]
            if net_name not in nets:
                verdicts.item("%s_%s" % (key_prefix, net_name), False, "%s has no special net %s" % (layout, net_name))
                continue
            try:
                shapes, placed = index_net(net_name, nets[net_name], layers, vias, macros, components, pins)
                check_net(path, net_name, layers, vias, nets[net_name], shapes, placed, verdicts, key_prefix)
            except (OSError, ReadError, ValueError) as error:
                verdicts.item("%s_%s" % (key_prefix, net_name), False, str(error))
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
