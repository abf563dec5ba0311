#!/usr/bin/env python3
"""Abstract LEF of the modulator partition from its RTL ports and planned outline."""

import argparse
import math
import re
import sys

TRACK = 0.48
PIN_WIDTH = 0.20
PIN_DEPTH = 1.00
PIN_ZONE = 110.0
SUPPLY_WIDTH = 4.0
SUPPLY_SPACING = 4.0
SUPPLY_PITCH = 100.0
SIGNAL_LAYERS = ["Metal2", "Metal4"]
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Order from the right end of the top edge: clock nearest the end.
PIN_ORDER = ["clk", "rst_n", "ctx_load", "ctx_slot", "ctx_valid", "ctx_carrier", "ctx_data",
             "bw_valid", "bw_carrier", "bw_addr", "bw_data", "smp_valid", "smp_i", "smp_q",
             "test_mode", "scan_en", "scan_in", "scan_out"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def evaluate(expression, parameters):
    text = expression
    for name, value in parameters.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise ValueError(f"can't evaluate width expression '{expression}'")
    return int(eval(text))


def read_ports(path, module):
    with open(path) as handle:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{module}\b(.*?);", source, flags=re.S)
    if not match:
        raise ValueError(f"no module {module} in {path}")
    header = match.group(1)
    parameters = {}
    parameter_text = re.match(r"\s*#\s*\((.*?)\)\s*\(", header, flags=re.S)
    if parameter_text:
        for name, value in re.findall(r"(\w+)\s*=\s*([^,)]+)", parameter_text.group(1)):
            parameters[name] = evaluate(value, parameters)
        header = header[parameter_text.end() - 1:]
    for name, value in re.findall(r"localparam\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^;]+);", source):
        try:
            parameters.setdefault(name, evaluate(value, parameters))
        except ValueError:
            pass
    ports = []
    direction = None
    width = 1
    for declaration in header.strip().strip("()").split(","):
        words = declaration.strip()
        found = re.match(r"(input|output|inout)\b(.*)", words, flags=re.S)
        if found:
            direction = found.group(1)
            words = found.group(2)
            width = 1
            ranged = re.search(r"\[([^:\]]+):([^\]]+)\]", words)
            if ranged:
                msb = evaluate(ranged.group(1), parameters)
                lsb = evaluate(ranged.group(2), parameters)
                width = abs(msb - lsb) + 1
        name = re.findall(r"(\w+)\s*$", words)
        if direction is None or not name:
            raise ValueError(f"can't read port declaration '{declaration.strip()}'")
        ports.append((name[0], direction, width))
    return ports


def pin_sequence(ports):
    rank = {name: index for index, name in enumerate(PIN_ORDER)}
    ordered = sorted(ports, key=lambda port: rank.get(port[0], len(rank)))
    pins = []
    for name, direction, width in ordered:
        if width == 1:
            pins.append((name, direction))
        else:
            pins.extend((f"{name}[{bit}]", direction) for bit in range(width))
    return pins


def write_lef(out, module, width, height, pins):
    rect = lambda x0, y0, x1, y1: f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
    out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
    out.write(f"MACRO {module}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {module} 0 0 ;\n")
    out.write(f"  SIZE {width:.3f} BY {height:.3f} ;\n  SYMMETRY X Y ;\n")
    zone_start = width
    step = (PIN_ZONE - 2.0) / len(pins)
    for index, (name, direction) in enumerate(pins):
        x = math.floor((width - 1.0 - index * step) / TRACK) * TRACK
        layer = SIGNAL_LAYERS[index % 2]
        zone_start = min(zone_start, x - PIN_WIDTH)
        out.write(f"  PIN {name}\n    DIRECTION {direction.upper()} ;\n")
        out.write(f"    USE {'CLOCK' if name == 'clk' else 'SIGNAL'} ;\n    PORT\n      LAYER {layer} ;\n")
        out.write(rect(x - PIN_WIDTH / 2, height - PIN_DEPTH, x + PIN_WIDTH / 2, height))
        out.write(f"    END\n  END {name}\n")
    if width - zone_start > PIN_ZONE:
        raise ValueError(f"{len(pins)} pins need {width - zone_start:.1f} um of the top edge")
    stripes = {"VDD": [], "VSS": []}
    x = SUPPLY_PITCH / 2
    while x + 2 * SUPPLY_WIDTH + SUPPLY_SPACING < width:
        stripes["VDD"].append(x)
        stripes["VSS"].append(x + SUPPLY_WIDTH + SUPPLY_SPACING)
        x += SUPPLY_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        out.write(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n")
        for left in stripes[net]:
            out.write(f"    PORT\n      LAYER TopMetal1 ;\n")
            out.write(rect(left, 0, left + SUPPLY_WIDTH, height))
            out.write("    END\n")
        out.write(f"  END {net}\n")
    # Leave a band at the pin zone open on the pin layers so the top can reach the pins.
    band = height - PIN_DEPTH - 1.0
    out.write("  OBS\n")
    for layer in BLOCKED_LAYERS:
        out.write(f"    LAYER {layer} ;\n")
        if layer in SIGNAL_LAYERS:
            out.write(rect(0, 0, width, band))
            out.write(rect(0, band, zone_start - 1.0, height))
        else:
            out.write(rect(0, 0, width, height))
    out.write("    LAYER TopMetal1 ;\n")
    edges = sorted(left for lefts in stripes.values() for left in lefts)
    start = 0.0
    for left in edges:
        if left - 1.64 > start:
            out.write(rect(start, 0, left - 1.64, height))
        start = left + SUPPLY_WIDTH + 1.64
    out.write(rect(start, 0, width, height))
    out.write(f"  END\nEND {module}\n\nEND LIBRARY\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="partition top RTL file")
    parser.add_argument("--settings", required=True, help="top floorplan settings (Tcl)")
    parser.add_argument("--module", default="modulator")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    width = float(settings["planned_partition_width"])
    height = float(settings["planned_partition_height"])
    try:
        ports = read_ports(args.rtl, args.module)
    except (OSError, ValueError) as error:
        sys.exit(f"partition_abstract: {error}")
    pins = pin_sequence(ports)
    print(f"partition_abstract: {args.module} {width} x {height} um, {len(pins)} pins")
    with open(args.output, "w") as out:
        write_lef(out, args.module, width, height, pins)
    print(f"partition_abstract: wrote {args.output}")


if __name__ == "__main__":
    main()
