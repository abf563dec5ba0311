#!/usr/bin/env python3
# Power breakdown by unit and group

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = ["flip-flops", "clock tree", "logic", "SRAMs", "pads"]
FIGURE_OF_GROUP = {
    "flip-flops": "sequential_power_mw",
    "clock tree": "clock_power_mw",
    "logic": "combinational_power_mw",
    "SRAMs": "macro_power_mw",
    "pads": "pad_power_mw",
}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad_)")
KIT_CELL = re.compile(r"^sg13g2_")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([().,{}])|(\S))")
DECLARATION = re.compile(r"^(module|endmodule|input|output|inout|wire|supply0|supply1|tri|reg)\b")
TOLERANCE_MW = 0.002

PARTITION_FEED = "partition feed"
OWN = "own registers"
UNATTRIBUTED = "unattributed"


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    return path


def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        top = report["top"]
    except (ValueError, KeyError) as error:
        raise BreakdownError(f"{path}: not a sign-off report ({error})")
    missing = [key for key in ["power_mw", *FIGURE_OF_GROUP.values()] if key not in figures]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return top, figures


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != header:
                    raise BreakdownError(f"{path}:1: unexpected header {fields}")
                continue
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                total = float(fields[5])
                parts = [float(value) for value in fields[2:5]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()}")
            if abs(sum(parts) - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], total * 1e3))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_clock_groups(folder):
    # The timer's own grouping, written by the power check's clock script
    path = need(folder / "power" / "clocks.log")
    groups = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            fields = line.split(" ", 2)
            if len(fields) != 3 or fields[1] not in ("sequential", "clock"):
                raise BreakdownError(f"{path}:{number}: unparsed line: {line}")
            groups.setdefault(fields[2], fields[1])
        elif line == "SCRIPT FINISHED":
            finished = True
    if not finished:
        raise BreakdownError(f"{path}: the clock script did not finish")
    return groups


def parse_connections(text, where):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, mark, other = match.groups()
        if other is not None:
            raise BreakdownError(f"{where}: unparsed text near {text[max(0, match.start() - 40):match.end() + 40]!r}")
        if escaped is not None:
            tokens.append(("net", escaped[1:]))
        elif name is not None:
            tokens.append(("net", name))
        elif constant is not None:
            tokens.append(("constant", constant))
        else:
            tokens.append(("mark", mark))
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ("mark", "."):
            raise BreakdownError(f"{where}: expected a pin connection")
        pin = tokens[position + 1][1]
        if tokens[position + 2] != ("mark", "("):
            raise BreakdownError(f"{where}: expected '(' after pin {pin}")
        position += 3
        nets = []
        while tokens[position] != ("mark", ")"):
            kind, value = tokens[position]
            if kind == "net":
                nets.append(value)
            position += 1
        pins[pin] = nets
        position += 1
        if position < len(tokens) and tokens[position] == ("mark", ","):
            position += 1
    return pins


def read_netlist(folder):
    path = need(folder / "layout" / "final.v")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    instances = {}
    aliases = {}
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        if statement.startswith("assign "):
            left, equals, right = statement[len("assign "):].partition("=")
            if not equals:
                raise BreakdownError(f"{path}: unparsed statement: {statement[:80]}")
            aliases[left.strip().lstrip("\\").strip()] = right.strip().lstrip("\\").strip()
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise BreakdownError(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        instances[name.lstrip("\\")] = (cell, parse_connections(body, f"{path}: {name}"))
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances, aliases


def unit_of(name, cell, group, partitions):
    if cell in partitions:
        return name
    if PAD_CELL.match(cell) or name.startswith("u_pad_"):
        return "pads"
    # Cells that the flow adds at a level's root are named after a unit
    # (u_mod0_scan_en_delay12), so a unit needs a hierarchical name
    parts = name.split(".")
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    if parts[0].startswith("g_") and len(parts) > 1 and parts[1].startswith("u_"):
        inner = [parts[1]]
        if len(parts) > 3 and parts[2].startswith("u_"):
            inner.append(parts[2])
        return ".".join(inner)
    if group == "flip-flops":
        return OWN
    return None


def attribute(netlist, named, clock_cells):
    # Give each unnamed cell the units of the registers, macros and pads that
    # its outputs reach. A clock cell counts its sinks, so the tree is divided
    # by sink count; a logic cell shares by fanout, because counting paths
    # through reconverging logic grows without bound.
    instances, aliases = netlist

    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if KIT_CELL.match(cell) and pin in OUTPUT_PINS:
                    drivers[root(net)].append(name)
                else:
                    loads[root(net)].append(name)

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if KIT_CELL.match(cell) and pin in OUTPUT_PINS:
                    outputs[name].extend(loads[root(net)])
                else:
                    inputs[name].extend(drivers[root(net)])

    def spread(neighbours):
        result = {}
        opened = set()
        for start in instances:
            if start in named or start in result:
                continue
            stack = [start]
            while stack:
                name = stack[-1]
                if name in result:
                    stack.pop()
                    continue
                if name not in opened:
                    opened.add(name)
                    stack.extend(other for other in neighbours[name] if other not in named and other not in opened)
                    continue
                stack.pop()
                votes = Counter()
                for other in neighbours[name]:
                    if other in named:
                        votes[named[other]] += 1
                    elif result.get(other):
                        weight = result[other]
                        scale = 1.0 if other in clock_cells else 1.0 / sum(weight.values())
                        for unit, value in weight.items():
                            votes[unit] += value * scale
                result[name] = votes
        return result

    # Fall back on the sources where the outputs reach no unit
    forward = spread(outputs)
    backward = spread(inputs)
    shares = {}
    for name, votes in forward.items():
        if not votes:
            votes = backward[name]
        total = sum(votes.values())
        shares[name] = {unit: value / total for unit, value in votes.items()} if total else {}
    return shares


def breakdown(folder, partition_folder=None):
    top, figures = read_report(folder)
    progress(f"{folder}: {top}, {figures['power_mw']:.3f} mW in report.json")
    rows = read_instances(folder)
    clock_groups = read_clock_groups(folder)

    partitions = {}
    if partition_folder is not None:
        partition = breakdown(partition_folder)
        partitions[partition["top"]] = partition

    # Sort every instance into its group
    cells = {}
    for name, cell, power in rows:
        if cell in partitions:
            group = "partition"
        elif PAD_CELL.match(cell):
            group = "pads"
        elif not KIT_CELL.match(cell):
            group = "SRAMs"
        elif clock_groups.get(name) == "clock":
            group = "clock tree"
        elif clock_groups.get(name) == "sequential":
            group = "flip-flops"
        else:
            group = "logic"
        cells[name] = (cell, group, power)

    named = {}
    for name, (cell, group, power) in cells.items():
        unit = unit_of(name, cell, group, partitions)
        if unit is not None:
            named[name] = PARTITION_FEED if cell in partitions else unit
    progress(f"{len(named)} of {len(cells)} instances named by unit, reading the netlist for the rest")

    netlist = read_netlist(folder)
    # Fill and tap cells are not in the netlist. Missing cells that take power
    # mean that the netlist is another run's.
    absent = [name for name in cells if name not in netlist[0] and name not in named]
    absent_power = sum(cells[name][2] for name in absent)
    if absent_power > 0.01 * figures["power_mw"]:
        raise BreakdownError(f"{folder}/layout/final.v: {len(absent)} instances with {absent_power:.3f} mW are not in the netlist")
    clock_cells = {name for name, (cell, group, power) in cells.items() if group == "clock tree"}
    shares = attribute(netlist, named, clock_cells)

    # Add up by unit and group
    table = defaultdict(lambda: defaultdict(float))
    flops = Counter()
    by_connection = 0.0
    for name, (cell, group, power) in cells.items():
        if group == "partition":
            continue
        if name in named:
            table[named[name]][group] += power
            if group == "flip-flops":
                flops[named[name]] += 1
        elif shares.get(name):
            by_connection += power
            for unit, fraction in shares[name].items():
                table[unit][group] += power * fraction
        else:
            table[UNATTRIBUTED][group] += power
    for name, (cell, group, power) in cells.items():
        if group == "partition":
            partition = partitions[cell]
            for key in GROUPS:
                table[name][key] += partition["groups"][key]
            flops[name] += partition["flops"]

    # Hold the sums to the report's own figures
    groups = {key: sum(values[key] for values in table.values()) for key in GROUPS}
    level = {key: sum(power for cell, group, power in cells.values() if group == key) for key in GROUPS}
    partition_power = sum(partitions[cell]["total"] for cell, group, power in cells.values() if group == "partition")
    for key, figure in FIGURE_OF_GROUP.items():
        expected = figures[figure] - (partition_power if key == "SRAMs" else 0.0)
        if abs(level[key] - expected) > TOLERANCE_MW:
            raise BreakdownError(f"{folder}: {key} add up to {level[key]:.4f} mW, report.json gives {expected:.4f} mW")
    if abs(sum(level.values()) + partition_power - figures["power_mw"]) > TOLERANCE_MW:
        raise BreakdownError(f"{folder}: instances and partitions add up to {sum(level.values()) + partition_power:.4f} mW, "
                             f"report.json gives {figures['power_mw']:.4f} mW")
    progress(f"{top}: groups agree with report.json; {by_connection:.3f} mW of unnamed cells divided by connection, "
             f"{sum(table[UNATTRIBUTED].values()):.3f} mW unattributed")

    return {"top": top, "table": table, "unit_flops": flops, "flops": sum(flops.values()),
            "groups": groups, "total": sum(groups.values())}


def table_rows(result):
    table = result["table"]
    order = sorted(table, key=lambda unit: (unit == UNATTRIBUTED, -sum(table[unit].values())))
    rows = []
    for unit in order:
        values = [table[unit][key] for key in GROUPS]
        unit_total = sum(values)
        rows.append([unit, result["unit_flops"][unit], *values, unit_total, 100.0 * unit_total / result["total"]])
    rows.append(["total", result["flops"], *[result["groups"][key] for key in GROUPS], result["total"], 100.0])
    return rows


HEADER = ["unit", "flip-flops", "flip-flops (mW)", "clock tree (mW)", "logic (mW)", "SRAMs (mW)", "pads (mW)", "total (mW)", "share (%)"]


def write_csv(result, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "unit", "flip_flops", "flip_flop_mw", "clock_tree_mw", "logic_mw", "sram_mw", "pad_mw", "total_mw", "share_pct"])
        for row in table_rows(result):
            writer.writerow([result["top"], row[0], row[1], *[f"{value:.4f}" for value in row[2:8]], f"{row[8]:.2f}"])


def write_rst(result, path):
    lines = [".. list-table:: " + f"Power of {result['top']} by unit and group",
             "   :header-rows: 1",
             "   :stub-columns: 1",
             ""]
    for index, row in enumerate([HEADER, *table_rows(result)]):
        if index == 0:
            cells = row
        else:
            cells = [f"``{row[0]}``" if row[0] not in ("total", OWN, UNATTRIBUTED, PARTITION_FEED, "pads") else row[0],
                     f"{row[1]:,}", *[f"{value:.3f}" for value in row[2:8]], f"{row[8]:.1f}"]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power by unit and group from a sign-off run")
    parser.add_argument("folder", type=Path, help="sign-off output folder with report.json and power/")
    parser.add_argument("--partition", type=Path, help="the partitions' own sign-off folder, for a top level")
    parser.add_argument("--csv", help="CSV table to write")
    parser.add_argument("--rst", help="reStructuredText list-table to write")
    arguments = parser.parse_args()

    try:
        result = breakdown(arguments.folder, arguments.partition)
    except (BreakdownError, OSError) as error:
        print(f"FAIL power_breakdown: {error}", file=sys.stderr)
        return 1

    # Print and write the table
    for row in [HEADER, *table_rows(result)]:
        if isinstance(row[1], int):
            row = [row[0], f"{row[1]:,}", *[f"{value:.3f}" for value in row[2:8]], f"{row[8]:.1f}"]
        print(f"{row[0]:<24}" + "".join(f"{cell:>17}" for cell in row[1:]))
    if arguments.csv:
        write_csv(result, arguments.csv)
    if arguments.rst:
        write_rst(result, arguments.rst)
    print(f"PASS power_breakdown {result['top']}: {result['total']:.3f} mW, {result['flops']:,} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
