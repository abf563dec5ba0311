#!/usr/bin/env python3
# Workload power at every corner, by supply

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUPPLY_OF_VOLTAGE = {"vdd": "VDD", "iovdd": "IOVDD"}
SUPPLIES = ["VDD", "IOVDD"]
PARTS = ["internal", "switching", "leakage"]
EDGE_ARC = re.compile(r'timing_type\s*:\s*"?(rising|falling)_edge"?')
TOLERANCE_PCT = 0.1
# Pad cells have no masters in the cell LEF that the layout reads; the timer
# needs none
KNOWN_WARNINGS = {"ORD-2056"}
PAD_TOLERANCE = 0.005
PAD_FLOOR_W = 1e-9


class PowerError(Exception):
    pass


def progress(message):
    print(f"power_corners: {message}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise PowerError(f"missing file {path}")
    return path


# Liberty reading

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([^\s(){};:,"]+)|([(){};:,]))')


def liberty_tokens(path):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise PowerError(f"{path}: unparsed text near {text[position:position + 60]!r}")
        quoted, word, mark = match.groups()
        tokens.append(quoted[1:-1] if quoted is not None else word if word is not None else mark)
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def one(self, kind, name):
        found = [group for group in self.groups if group.kind == kind and name in group.names]
        return found[0] if found else None


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(mark):
        nonlocal position
        if position >= len(tokens) or tokens[position] != mark:
            raise PowerError(f"{path}: expected {mark!r} at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position])
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
            else:
                raise PowerError(f"{path}: unparsed statement at {name!r}")
        position += 1

    if not tokens or tokens[0] != "library":
        raise PowerError(f"{path}: not a Liberty library")
    position = 1
    library = Group("library", arguments())
    expect("{")
    group_body(library)
    return library


def numbers(text, where):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise PowerError(f"{where}: unparsed numbers {text[:60]!r}")


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.names[0]) if group.names else None
        if group.names and group.names[0] != "scalar" and template is None:
            raise PowerError(f"{where}: no template {group.names[0]}")
        self.variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)] if template else [None, None]
        self.axes = []
        for axis in (1, 2):
            source = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            if source:
                self.axes.append(numbers(" ".join(source[0]), where))
        rows = group.complex.get("values")
        if not rows:
            raise PowerError(f"{where}: table without values")
        self.values = [numbers(row, where) for row in rows[0]]
        if len(self.axes) == 2:
            if len(self.values) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in self.values):
                raise PowerError(f"{where}: table size does not match its indices")
        elif len(self.axes) == 1:
            if len(self.values) == 1 and len(self.values[0]) == len(self.axes[0]):
                self.values = [[value] for value in self.values[0]]
            elif len(self.values) != len(self.axes[0]):
                raise PowerError(f"{where}: table size does not match its index")
        elif sum(len(row) for row in self.values) != 1:
            raise PowerError(f"{where}: table without indices")

    def lookup(self, slew, load):
        # Linear within the table and along the end segments beyond it, as
        # the timer reads a table
        def position(axis, value):
            if len(axis) == 1:
                return 0, 0.0
            index = 0
            while index < len(axis) - 2 and value >= axis[index + 1]:
                index += 1
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        arguments = []
        for variable in self.variables[:len(self.axes)]:
            if variable in ("input_transition_time", "input_net_transition"):
                arguments.append(slew)
            elif variable in ("total_output_net_capacitance",):
                arguments.append(load)
            else:
                raise PowerError(f"table variable {variable} is not read here")
        if not self.axes:
            return self.values[0][0]
        row, across = position(self.axes[0], arguments[0])
        if len(self.axes) == 1:
            first, second = self.values[row][0], self.values[min(row + 1, len(self.values) - 1)][0]
            return first + across * (second - first)
        column, down = position(self.axes[1], arguments[1])
        low = self.values[row]
        high = self.values[min(row + 1, len(self.values) - 1)]
        next_column = min(column + 1, len(low) - 1)
        at_low = low[column] + down * (low[next_column] - low[column])
        at_high = high[column] + down * (high[next_column] - high[column])
        return at_low + across * (at_high - at_low)


class PadLibrary:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.voltage = {values[0]: float(values[1]) for values in library.complex.get("voltage_map", [])}
        unit = library.complex.get("capacitive_load_unit", [[None, None]])[0]
        farads = {"pf": 1e-12, "ff": 1e-15}.get(str(unit[1]).lower())
        volts = {"1V": 1.0, "1mV": 1e-3}.get(library.attributes.get("voltage_unit"))
        if farads is None or volts is None:
            raise PowerError(f"{path}: unknown capacitance or voltage unit")
        self.energy_unit = float(unit[0]) * farads * volts * volts
        self.leakage_unit = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}.get(library.attributes.get("leakage_power_unit"))
        if self.leakage_unit is None:
            raise PowerError(f"{path}: unknown leakage power unit")
        self.templates = {group.names[0]: group for kind in ("power_lut_template", "lu_table_template")
                          for group in library.all(kind)}
        self.cells = {group.names[0]: group for group in library.all("cell")}

    def supply(self, cell, pg_pin, where):
        group = cell.one("pg_pin", pg_pin)
        voltage_name = group.attributes.get("voltage_name") if group else None
        if voltage_name not in SUPPLY_OF_VOLTAGE or voltage_name not in self.voltage:
            raise PowerError(f"{where}: supply pin {pg_pin} has no known voltage")
        return SUPPLY_OF_VOLTAGE[voltage_name], self.voltage[voltage_name]


# Boolean conditions of leakage groups, with the duty of independent pins
CONDITION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[!&|^*+()'10])")


def condition_duty(text, duty, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = CONDITION_TOKEN.match(text, position)
        if not match:
            raise PowerError(f"{where}: unparsed condition {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            other = exclusive()
            value = value + other - value * other
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            other = both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def both():
        value = single()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value = value * single()
        return value

    def single():
        token = take() if peek() is not None else None
        if token == "!":
            value = 1 - single()
        elif token == "(":
            value = either()
            if take() != ")":
                raise PowerError(f"{where}: unbalanced condition {text!r}")
        elif token in ("1", "0"):
            value = float(token)
        elif token and token in duty:
            value = duty[token]
        else:
            raise PowerError(f"{where}: condition {text!r} names {token!r}, which has no activity")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    value = either()
    if index != len(tokens):
        raise PowerError(f"{where}: unparsed condition {text!r}")
    return value


def pad_split(library, instance, cell_name, pins):
    """Watts of one pad by supply and part, from its Liberty tables and the timer's slews, loads and activity."""
    where = f"{library.path}: {cell_name}"
    cell = library.cells.get(cell_name)
    if cell is None:
        raise PowerError(f"{where}: no such cell")
    split = {(supply, part): 0.0 for supply in SUPPLIES for part in PARTS}
    for name, pin in pins.items():
        if pin["origin"] != "user":
            raise PowerError(f"{instance}/{name}: the pad pin has no activity from the workload ({pin['origin']})")
    duty = {name: pin["duty"] for name, pin in pins.items()}

    for group in cell.all("pin"):
        name = group.names[0]
        if name not in pins:
            raise PowerError(f"{instance}: pin {name} is missing from the timer's pad table")
        pin = pins[name]
        if group.attributes.get("direction") != "output":
            if group.all("internal_power"):
                raise PowerError(f"{where}: internal power on input pin {name} is not split here")
            continue

        # Internal power of each group at its own supply
        function = group.attributes.get("function", "").strip()
        senses = {timing.attributes.get("related_pin"): timing.attributes.get("timing_sense", "positive_unate")
                  for timing in group.all("timing")}
        for power in group.all("internal_power"):
            related = power.attributes.get("related_pin")
            pg_pin = power.attributes.get("related_pg_pin")
            if related not in pins or function != related:
                raise PowerError(f"{where}: internal power of {name} from {related} under function {function!r} is not split here")
            supply, _ = library.supply(cell, pg_pin, where)
            source = pins[related]
            energies = []
            for edge in ("rise", "fall"):
                tables = power.all(f"{edge}_power")
                if len(tables) != 1:
                    raise PowerError(f"{where}: {name} has {len(tables)} {edge}_power tables for {pg_pin}")
                source_edge = edge if senses.get(related) != "negative_unate" else {"rise": "fall", "fall": "rise"}[edge]
                table = Table(tables[0], library.templates, f"{where}/{name}/{pg_pin}/{edge}_power")
                energies.append(table.lookup(source[f"slew_{source_edge}"], pin["load"] / 1e-12))
            weight = 1.0 if source["density"] > 0 else 0.0
            split[(supply, "internal")] += weight * sum(energies) / 2 * library.energy_unit * pin["density"]

        # Switching of the load at the pin's own supply
        supply, volts = library.supply(cell, group.attributes.get("related_power_pin"), where)
        split[(supply, "switching")] += 0.5 * pin["load"] * volts * volts * pin["density"]

    # Leakage, by condition where the cell states one
    leakages = cell.all("leakage_power")
    conditional = [leakage for leakage in leakages if "when" in leakage.attributes]
    if "cell_leakage_power" in cell.attributes:
        raise PowerError(f"{where}: cell_leakage_power is not split here")
    for leakage in conditional or leakages:
        supply, _ = library.supply(cell, leakage.attributes.get("related_pg_pin"), where)
        value = numbers(leakage.attributes.get("value", ""), where)[0] * library.leakage_unit
        if "when" in leakage.attributes:
            value *= condition_duty(leakage.attributes["when"], duty, where)
        split[(supply, "leakage")] += value
    return split


# Inputs of one level at one corner

def signoff_libs(run):
    script = need(run / "power" / "power.tcl").read_text()
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', script, re.M)
    if not found or not spef:
        raise PowerError(f"{run}/power/power.tcl: no model list or parasitics")
    libs = [Path(path) for path in shlex.split(found.group(1))]
    corner = Path(spef.group(1)).stem
    return libs, corner


def edited(path):
    return EDGE_ARC.sub("timing_type : combinational", need(path).read_text())


def macro_source(cell, corner, config, lib_dirs, sram_suffix):
    for macro in config.get("macro", []):
        if macro.get("name") == cell and isinstance(macro.get("lib"), dict):
            key = {"slow": "slow", "typ": "typical", "fast": "fast"}[corner.split("_")[0]]
            return Path(macro["lib"][key])
    for folder in lib_dirs:
        path = Path(folder) / f"{cell}_{sram_suffix}.lib"
        if path.is_file():
            return path
    raise PowerError(f"no Liberty of {cell} at {corner} in {', '.join(map(str, lib_dirs))}")


def prepare(level, corner, arguments, work):
    run = level["run"]
    libs, typical = signoff_libs(run)
    level["typical"] = typical
    setting = arguments.corners[corner]
    macros = [path for path in libs if re.fullmatch(r"macro\d+\.lib", path.name)]
    if len(libs) - len(macros) != 2:
        raise PowerError(f"{run}/power/power.tcl: expected the cell and pad models ahead of the macros")

    # Cell and pad models; at the typical corner they must be sign-off's own
    io_lib = None
    for entry in level["config"].get("corner", []):
        if entry.get("name") == corner:
            io_lib = Path(os.path.expandvars(entry["extra_lib"][0]))
    if io_lib is None:
        raise PowerError(f"{level['config_path']}: no corner {corner}")
    models = [need(setting["cell_lib"]), need(io_lib)]
    if corner == typical and [path.resolve() for path in models] != [path.resolve() for path in libs[:2]]:
        raise PowerError(f"{run}: sign-off's power run read {libs[:2]}, not {models}")

    # Macro models, with clocked arcs made combinational as in sign-off's
    # power run, so that activity behind a macro's outputs is taken
    folder = work / level["name"] / corner
    folder.mkdir(parents=True, exist_ok=True)
    for index, copy in enumerate(macros):
        signoff_copy = need(run / "power" / copy.name)
        cell = re.search(r"\bcell\s*\(\s*\"?([\w$]+)", signoff_copy.read_text())
        if not cell:
            raise PowerError(f"{signoff_copy}: no cell")
        source = macro_source(cell.group(1), typical, level["config"], arguments.lib_dir, arguments.sram_suffix[typical])
        if edited(source) != signoff_copy.read_text():
            raise PowerError(f"{signoff_copy}: not made from {source}, so its other corners are unknown")
        if corner != typical:
            source = macro_source(cell.group(1), corner, level["config"], arguments.lib_dir, arguments.sram_suffix[corner])
        target = folder / f"macro{index}.lib"
        target.write_text(edited(source))
        models.append(target)

    return {
        "folder": folder,
        "io_lib": io_lib,
        "environment": {
            "POWER_OUT": str(folder.resolve()),
            "POWER_LIBS": " ".join(str(Path(path).resolve()) for path in models),
            "POWER_ODB": str(need(run / "layout" / "final.odb").resolve()),
            "POWER_SPEF": str(need(run / "parasitics" / f"{corner}.spef").resolve()),
            "POWER_PORTS": str(need(run / "power" / "ports.sdc").resolve()),
            "POWER_ACTIVITY": str(need(run / "activity" / "activity.tcl").resolve()),
        },
    }


def run_timer(job, timer, script):
    folder = job["folder"]
    log = folder / "power.log"
    command = [*shlex.split(timer), str(Path(script).resolve())]
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=folder, env={**os.environ, **job["environment"]},
                                stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "SCRIPT FINISHED" not in text or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise PowerError(f"the timer failed at {folder}, see {log}")
    for line, code in re.findall(r"^(\[WARNING (\S+)\].*)$", text, re.M):
        if code not in KNOWN_WARNINGS:
            raise PowerError(f"the timer warned at {folder}: {line}")
    counts = re.search(r"PINS (\d+) UNANNOTATED (\d+)", text)
    return int(counts.group(1)), int(counts.group(2))


def read_instances(folder):
    path = need(folder / "instances.tsv")
    rows = []
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], *[float(value) for value in fields[2:6]]))
        except (ValueError, IndexError):
            raise PowerError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def read_pads(folder):
    path = need(folder / "pads.tsv")
    pads = {}
    for number, line in enumerate(path.read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 10:
            raise PowerError(f"{path}:{number}: unparsed line {line[:80]!r}")
        try:
            pin = {"direction": fields[3], "density": float(fields[4]), "duty": float(fields[5]), "origin": fields[6],
                   "slew_rise": float(fields[7]), "slew_fall": float(fields[8]), "load": float(fields[9])}
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed line {line[:80]!r}")
        pads.setdefault((fields[0], fields[1]), {})[fields[2]] = pin
    return pads


def level_power(level, corner, job, pins, partitions):
    """Watts by supply and part for one level at one corner."""
    folder = job["folder"]
    rows = read_instances(folder)
    pins_of_pad = read_pads(folder)
    library = PadLibrary(job["io_lib"])
    pads = {(name, cell): pins_of_pad.get((name, cell), {}) for name, cell, *_ in rows if cell in library.cells}
    if pins_of_pad.keys() - pads.keys():
        raise PowerError(f"{folder}/pads.tsv names pads that the instance table lacks")
    total = {(supply, part): 0.0 for supply in SUPPLIES for part in PARTS}
    pad_total = {(supply, part): 0.0 for supply in SUPPLIES for part in PARTS}
    by_instance = {row[0]: row for row in rows}
    copies = 0

    # Pads, split by supply and held to the timer's own figure
    worst = 0.0
    for (instance, cell), pad_pins in pads.items():
        split = pad_split(library, instance, cell, pad_pins)
        timer = by_instance[instance][5]
        mine = sum(split.values())
        if abs(mine - timer) > PAD_TOLERANCE * abs(timer) + PAD_FLOOR_W:
            raise PowerError(f"{instance} ({cell}) at {corner}: {mine * 1e3:.5f} mW by supply, the timer gives {timer * 1e3:.5f} mW")
        worst = max(worst, abs(mine - timer) / timer if timer else 0.0)
        for key, watts in split.items():
            pad_total[key] += watts

    # Every other instance draws from the core supply
    for name, cell, internal, switching, leakage, watts in rows:
        if (name, cell) in pads:
            continue
        if cell in partitions:
            copies += 1
            for part in PARTS:
                total[("VDD", part)] += partitions[cell][corner][("VDD", part)]
            continue
        total[("VDD", "internal")] += internal
        total[("VDD", "switching")] += switching
        total[("VDD", "leakage")] += leakage
    for key, watts in pad_total.items():
        total[key] += watts

    message = f"{level['name']} at {corner}: {len(rows)} instances, {pins[0]} pins, {pins[1]} without activity"
    if pads:
        message += f", {len(pads)} pads within {100 * worst:.3f}% of the timer"
    if copies:
        message += f", {copies} partitions at their own figure"
    progress(message)
    return {"total": total, "pads": pad_total, "copies": copies}


def summary(power):
    total = power["total"]
    return {supply: sum(total[(supply, part)] for part in PARTS) for supply in SUPPLIES}


# Tables

HEADER = ["level", "corner", "VDD (mW)", "IOVDD (mW)", "total (mW)", "VDD leakage (uW)", "IOVDD leakage (uW)"]
PAD_HEADER = ["level", "corner", "pads on VDD (mW)", "pad drivers on IOVDD (mW)", "10 pF loads on IOVDD (mW)", "IOVDD leakage (uW)"]


def table_rows(results, levels, corners):
    rows = []
    for level in levels:
        for corner in corners:
            power = results[level["name"]][corner]
            supply = summary(power)
            rows.append([level["name"], corner, f"{supply['VDD'] * 1e3:.3f}", f"{supply['IOVDD'] * 1e3:.3f}",
                         f"{(supply['VDD'] + supply['IOVDD']) * 1e3:.3f}",
                         f"{power['total'][('VDD', 'leakage')] * 1e6:.2f}", f"{power['total'][('IOVDD', 'leakage')] * 1e6:.3f}"])
    return rows


def pad_rows(results, levels, corners):
    rows = []
    for level in levels:
        for corner in corners:
            pads = results[level["name"]][corner]["pads"]
            if not any(pads.values()):
                continue
            rows.append([level["name"], corner, f"{sum(pads[('VDD', part)] for part in PARTS) * 1e3:.3f}",
                         f"{pads[('IOVDD', 'internal')] * 1e3:.3f}", f"{pads[('IOVDD', 'switching')] * 1e3:.3f}",
                         f"{pads[('IOVDD', 'leakage')] * 1e6:.3f}"])
    return rows


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([*lines, rule])


def main():
    parser = argparse.ArgumentParser(description="Workload power of each level at every corner, by supply")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="ITEM",
                        help="NAME CONFIG RUN [PARTITION]: a level, its sign-off configuration and run folder, and the level of its partitions")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "CELL_LIB", "SRAM_SUFFIX"))
    parser.add_argument("--lib-dir", action="append", default=[], help="folders of the SRAM models, searched in order")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--script", default=Path(__file__).with_name("power_corners.tcl"), type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    arguments.corners = {corner: {"cell_lib": cell_lib} for corner, cell_lib, suffix in arguments.corner}
    arguments.sram_suffix = {corner: suffix for corner, cell_lib, suffix in arguments.corner}
    corners = [corner for corner, _, _ in arguments.corner]

    try:
        # Levels and their partitions
        levels = []
        for item in arguments.level:
            if len(item) not in (3, 4):
                raise PowerError(f"--level {' '.join(item)}: give NAME CONFIG RUN [PARTITION]")
            config = tomllib.loads(need(item[1]).read_text())
            run = Path(item[2])
            report = json.loads(need(run / "report.json").read_text())
            if "power_mw" not in report.get("figures", {}):
                raise PowerError(f"{run}/report.json: no power_mw")
            levels.append({"name": item[0], "config_path": item[1], "config": config, "run": run,
                           "partition": item[3] if len(item) == 4 else None, "top": report["top"],
                           "signoff_mw": report["figures"]["power_mw"]})
        names = {level["name"]: level for level in levels}
        for level in levels:
            if level["partition"] and level["partition"] not in names:
                raise PowerError(f"{level['name']}: partition level {level['partition']} is not given")

        # Timer runs, a few at a time, one thread each
        jobs = {(level["name"], corner): prepare(level, corner, arguments, arguments.out) for level in levels for corner in corners}
        for level in levels:
            if level["typical"] not in corners:
                raise PowerError(f"{level['name']}: sign-off's corner {level['typical']} is not among {', '.join(corners)}")
        progress(f"{len(jobs)} timer runs, {arguments.jobs} at a time")
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {key: pool.submit(run_timer, job, arguments.timer, arguments.script) for key, job in jobs.items()}
            pins = {key: future.result() for key, future in futures.items()}

        # Partitions first, then the levels that place them
        results = {}
        for level in sorted(levels, key=lambda level: level["partition"] is not None):
            partitions = {}
            if level["partition"]:
                partition = names[level["partition"]]
                partitions[partition["top"]] = {corner: results[partition["name"]][corner]["total"] for corner in corners}
            results[level["name"]] = {corner: level_power(level, corner, jobs[(level["name"], corner)],
                                                          pins[(level["name"], corner)], partitions) for corner in corners}
            if level["partition"] and not results[level["name"]][corners[0]]["copies"]:
                raise PowerError(f"{level['name']}: no instance of {names[level['partition']]['top']}")

        # Hold the typical corner to sign-off's own figure
        failed = []
        for level in levels:
            supply = summary(results[level["name"]][level["typical"]])
            mine = (supply["VDD"] + supply["IOVDD"]) * 1e3
            difference = 100 * (mine - level["signoff_mw"]) / level["signoff_mw"]
            verdict = "PASS" if abs(difference) <= TOLERANCE_PCT else "FAIL"
            progress(f"{verdict} {level['name']} at {level['typical']}: {mine:.3f} mW against sign-off's {level['signoff_mw']:.3f} mW "
                     f"({difference:+.4f}%, at most {TOLERANCE_PCT}%)")
            if verdict == "FAIL":
                failed.append(level["name"])

        # Write the tables
        rows = table_rows(results, levels, corners)
        pads = pad_rows(results, levels, corners)
        text = rst_table(HEADER, rows) + "\n\n" + rst_table(PAD_HEADER, pads) + "\n"
        (arguments.out / "power_corners.rst").write_text(text)
        with open(arguments.out / "power_corners.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "corner", "supply", *[f"{part}_mw" for part in PARTS], "pad_internal_mw", "pad_switching_mw"])
            for level in levels:
                for corner in corners:
                    power = results[level["name"]][corner]
                    for supply in SUPPLIES:
                        writer.writerow([level["name"], corner, supply,
                                         *[f"{power['total'][(supply, part)] * 1e3:.6f}" for part in PARTS],
                                         f"{power['pads'][(supply, 'internal')] * 1e3:.6f}",
                                         f"{power['pads'][(supply, 'switching')] * 1e3:.6f}"])
        print(text)
        if failed:
            print(f"FAIL power_corners: the typical figure of {', '.join(failed)} differs from sign-off's", file=sys.stderr)
            return 1
    except (PowerError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"FAIL power_corners: {error}", file=sys.stderr)
        return 1
    print(f"PASS power_corners: {len(levels)} levels at {len(corners)} corners, tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
