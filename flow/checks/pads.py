#!/usr/bin/env python3
"""Output pads simulated at the board's load"""

import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import string
import subprocess
import sys
from pathlib import Path

PAD_CELL = "sg13g2_IOPadOut16mA"
CORNERS = ("slow", "typ", "fast")
BUDGET_CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# Process corner of each Liberty corner: core and I/O transistors, resistors, diodes
PROCESS = {
    "slow": {"mos": "mos_ss", "res": "res_wcs", "dio": "dio_ss"},
    "typ": {"mos": "mos_tt", "res": "res_typ", "dio": "dio_tt"},
    "fast": {"mos": "mos_ff", "res": "res_bcs", "dio": "dio_ff"},
}

# Output ports that each mode's constraints time: the functional mode leaves
# the scan outputs untimed and shift leaves spi_miso untimed
TIMED_PORTS = {
    "func": lambda port: port.startswith(("dac_i[", "dac_q[")) or port == "spi_miso",
    "shift": lambda port: port != "spi_miso",
}

# Figures that every simulation measures: delays and slews in ns, peak
# supply currents in mA
MEASUREMENTS = ("rise_delay", "fall_delay", "rise_slew", "fall_slew", "rise_iovdd_peak", "fall_iovss_peak")
SIDES = ("bottom", "right", "top", "left")

# Delays that each budget is timed with, and must hold with
DELAYS = {"tables": "Liberty tables", "simulation": "simulated pad delays"}

# Errors by which ngspice tells that a model, netlist or include was not loaded
LOAD_ERRORS = re.compile(r"could not find|unable to find|unknown subckt|unknown model|no such file|"
                         r"error on line|cannot open|can't open|not found", re.IGNORECASE)


def fail(text):
    print(f"check-pads: FAIL {text}")
    sys.exit(1)


# Liberty reading

def block(text, header):
    start = text.find(header)
    if start < 0:
        return None
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def attribute(text, name):
    found = re.search(rf"\b{name}\s*:\s*([^;]+);", text)
    return found.group(1).strip().strip('"') if found else None


def read_liberty(path):
    text = Path(path).read_text()
    library = {"path": path}
    for name in ("input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                 "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                 "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library",
                 "nom_temperature"):
        value = attribute(text, name)
        if value is None:
            fail(f"{path} states no {name}")
        library[name] = float(value)
    for supply in ("vdd", "iovdd"):
        found = re.search(rf"voltage_map\s*\(\s*{supply}\s*,\s*([-\d.eE+]+)\s*\)", text)
        if not found:
            fail(f"{path} gives no voltage for {supply}")
        library[supply] = float(found.group(1))
    cell = block(text, f"cell ({PAD_CELL})")
    pin = block(cell or "", "pin (pad)")
    timing = block(pin or "", "timing ()")
    if not timing or 'related_pin : "c2p"' not in timing:
        fail(f"{path} has no c2p to pad arc of {PAD_CELL}")
    library["max_capacitance"] = float(attribute(pin, "max_capacitance"))
    for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        body = block(timing, f"{table} (")
        slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
        loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", body).group(1))
        values = numbers(re.search(r"values\s*\((.*?)\);", body, re.S).group(1).replace("\\", " "))
        if len(values) != len(slews) * len(loads):
            fail(f"{path}: {table} of {PAD_CELL} holds {len(values)} values for {len(slews)} x {len(loads)}")
        rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
        library[table] = (slews, loads, rows)
    return library


def segment(axis, value):
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            return index
    return len(axis) - 2


def lookup(table, slew, load):
    # Interpolate between the two nearest points of each axis, and extrapolate
    # from the end segment beyond it, as the timer does
    slews, loads, rows = table
    i = segment(slews, slew)
    j = segment(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j]
            + (1 - x) * y * rows[i][j + 1] + x * y * rows[i + 1][j + 1])


def table_figures(library, rise_slew, fall_slew, load):
    return {"rise_delay": lookup(library["cell_rise"], rise_slew, load),
            "fall_delay": lookup(library["cell_fall"], fall_slew, load),
            "rise_slew": lookup(library["rise_transition"], rise_slew, load),
            "fall_slew": lookup(library["fall_transition"], fall_slew, load)}


# Timing sessions

def run_timing(args, label, stage, database, corner, mode, out, report="", delays=""):
    top, partition, top_parasitics, partition_parasitics, format_pin = database["files"]
    spef = args.spef[corner]
    environment = dict(os.environ,
                       PADS_STAGE=stage, PADS_LABEL=label, PADS_OUT=str(out), PADS_REPORT=str(report),
                       PADS_DELAYS=str(delays), FORMAT_PIN=format_pin if mode == "func" else "",
                       TOP_NETLIST=top, PARTITION_NETLIST=partition,
                       TOP_SPEF=f"{top_parasitics}/{spef}.spef", PARTITION_SPEF=f"{partition_parasitics}/{spef}.spef",
                       SDC_FILE=args.sdc[mode], LEF_FILES=" ".join(args.lefs), LIB_FILES=" ".join(args.libs[corner]))
    log = args.work / "logs" / f"{label}.log"
    command = args.timing.format(log=log) + f" {args.timing_script}"
    result = subprocess.run(command, shell=True, env=environment, stdout=subprocess.DEVNULL)
    text = log.read_text() if log.exists() else ""
    for line in text.splitlines():
        if line.startswith("pads: FAIL"):
            print(f"  {label}: {line}")
    if result.returncode != 0 or not Path(out).exists():
        fail(f"timing session {label} did not finish (log {log})")


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# Pad ring

def read_pad_order(path):
    # Number the pads counterclockwise from the left end of the bottom side.
    # The layout settings list bottom and top from left to right, and left
    # and right from bottom to top.
    text = Path(path).read_text()
    order = {}
    first = {"bottom": 1, "right": 21, "top": 60, "left": 80}
    step = {"bottom": 1, "right": 1, "top": -1, "left": -1}
    for side in SIDES:
        found = re.search(rf"^set pads_{side}\s*\{{([^}}]*)\}}", text, re.M)
        if not found:
            fail(f"{path} gives no pad order for the {side} side")
        names = []
        for item in found.group(1).split():
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                indices = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                names += [f"{bus.group(1)}[{index}]" for index in indices]
            else:
                names.append(item)
        for position, name in enumerate(names):
            order.setdefault(name, []).append({"side": side, "position": position,
                                               "number": first[side] + step[side] * position})
    return order


def supply_pairs(order):
    # Pair each side's IOVDD and IOVSS pads in their order along the side
    pairs = {}
    for side in SIDES:
        power = sorted((place for place in order.get("iovdd", []) if place["side"] == side),
                       key=lambda place: place["position"])
        ground = sorted((place for place in order.get("iovss", []) if place["side"] == side),
                        key=lambda place: place["position"])
        if len(power) != len(ground):
            fail(f"the {side} side has {len(power)} IOVDD and {len(ground)} IOVSS pads")
        pairs[side] = [{"name": f"{vdd['number']}/{vss['number']}",
                        "position": (vdd["position"] + vss["position"]) / 2} for vdd, vss in zip(power, ground)]
    return pairs


# Simulation

def prepare_models(args):
    # Copy the kit's diode library and drop the soft breakdown of the antenna
    # diode model darea. ngspice applies its breakdown voltage limiting to every
    # reverse bias where BV < 10 NBV Vt (11.64 V < 12.6 V here), so the pad's
    # gate and pad protection diodes near 0 V stop the transient with a time
    # step too small. The soft breakdown carries under 50 nA at 3.6 V.
    folder = args.work.resolve() / "models"
    folder.mkdir(parents=True, exist_ok=True)
    corner_lib = (args.models / "cornerDIO.lib").read_text()
    for include in re.findall(r'\.include\s+"?([^"\s]+)"?', corner_lib):
        shutil.copy(args.models / include, folder / include)
        corner_lib = re.sub(rf'(\.include\s+)"?{re.escape(include)}"?', rf'\1"{folder / include}"', corner_lib)
    (folder / "cornerDIO.lib").write_text(corner_lib)
    diodes = (folder / "diodes.lib").read_text()
    changed, count = re.subn(r"(\.MODEL darea D \(.*?)\s+nbv\s*=\s*[-\d.eE+]+", r"\1", diodes)
    if count != 1:
        fail(f"the diode model darea in {args.models / 'diodes.lib'} has no single nbv to drop")
    (folder / "diodes.lib").write_text(changed)
    return folder / "cornerDIO.lib"


def deck_values(args, library, corner, load, rise_slew, fall_slew, diode_lib):
    derate = library["slew_derate_from_library"]
    rise_span = (library["slew_upper_threshold_pct_rise"] - library["slew_lower_threshold_pct_rise"]) / 100
    fall_span = (library["slew_upper_threshold_pct_fall"] - library["slew_lower_threshold_pct_fall"]) / 100
    rise_ramp = rise_slew * derate / rise_span
    fall_ramp = fall_slew * derate / fall_span
    vdd = library["vdd"]
    iovdd = library["iovdd"]
    return dict(PROCESS[corner], corner=corner, load_pf=f"{load:g}", models=args.models, diode_lib=diode_lib,
                netlist=args.netlist, temperature=f"{library['nom_temperature']:g}", vdd=f"{vdd:g}",
                iovdd=f"{iovdd:g}", rise_start="1", rise_end=f"{1 + rise_ramp:.6f}", fall_start="16",
                fall_end=f"{16 + fall_ramp:.6f}", step="5", stop="32",
                input_rise=f"{vdd * library['input_threshold_pct_rise'] / 100:g}",
                input_fall=f"{vdd * library['input_threshold_pct_fall'] / 100:g}",
                output_rise=f"{iovdd * library['output_threshold_pct_rise'] / 100:g}",
                output_fall=f"{iovdd * library['output_threshold_pct_fall'] / 100:g}",
                slew_low_rise=f"{iovdd * library['slew_lower_threshold_pct_rise'] / 100:g}",
                slew_high_rise=f"{iovdd * library['slew_upper_threshold_pct_rise'] / 100:g}",
                slew_low_fall=f"{iovdd * library['slew_lower_threshold_pct_fall'] / 100:g}",
                slew_high_fall=f"{iovdd * library['slew_upper_threshold_pct_fall'] / 100:g}")


def simulate(job):
    folder, deck, derate = job["folder"], job["deck"], job["derate"]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "deck.sp").write_text(deck)
    shutil.copy(job["spiceinit"], folder / ".spiceinit")
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    result = subprocess.run([job["ngspice"], "-b", "deck.sp"], cwd=folder, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    text = re.sub(r"Reference value\s*:\s*\S+", "", result.stdout)
    (folder / "ngspice.log").write_text(text)
    problems = [line.strip() for line in text.splitlines() if LOAD_ERRORS.search(line)]
    figures = {}
    for name in MEASUREMENTS:
        found = re.search(rf"^{name}\s*=\s*([-+\d.eE]+)", text, re.M)
        if not found:
            continue
        value = float(found.group(1))
        if name.endswith("peak"):
            figures[name] = value * 1e3
        elif name.endswith("slew"):
            figures[name] = value * 1e9 / derate
        else:
            figures[name] = value * 1e9
    return {"problems": problems, "figures": figures, "log": folder / "ngspice.log"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--liberty", nargs=3, required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True)
    parser.add_argument("--spiceinit", type=Path, required=True)
    parser.add_argument("--deck", type=Path, required=True)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--board-load", type=float, default=10.0)
    parser.add_argument("--table-load", type=float, default=2.1)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--database", action="append", required=True, metavar="NAME,TOP,PARTITION,TOP_SPEF_DIR,PARTITION_SPEF_DIR,FORMAT_PIN")
    parser.add_argument("--spef", nargs=3, required=True, metavar="CORNER=NAME")
    parser.add_argument("--sdc", nargs=2, required=True, metavar="MODE=FILE")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--timing", required=True)
    parser.add_argument("--timing-script", type=Path, required=True)
    parser.add_argument("--pad-order", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    args.spef = dict(item.split("=", 1) for item in args.spef)
    args.sdc = dict(item.split("=", 1) for item in args.sdc)
    libs = {}
    for group in args.libs:
        corner, first = group[0].split("=", 1)
        libs[corner] = [first] + group[1:]
    args.libs = libs
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "logs").mkdir(exist_ok=True)

    # Check the inputs
    ngspice = shutil.which(args.ngspice)
    if not ngspice:
        fail(f"ngspice ({args.ngspice}) is not on the path")
    for path in [args.netlist, args.spiceinit, args.deck, args.models / "cornerMOSlv.lib", args.pad_order]:
        if not Path(path).exists():
            fail(f"missing {path}")
    liberty = {}
    for item in args.liberty:
        corner, path = item.split("=", 1)
        if not Path(path).exists():
            fail(f"missing {path}")
        liberty[corner] = read_liberty(path)
    databases = []
    for spec in args.database:
        fields = spec.split(",")
        if len(fields) != 6:
            fail(f"database {spec} needs six fields")
        databases.append({"name": fields[0], "files": fields[1:]})
    pad_order = read_pad_order(args.pad_order)
    pairs = supply_pairs(pad_order)
    print(f"check-pads: {PAD_CELL} with ngspice {ngspice}")
    for corner in CORNERS:
        library = liberty[corner]
        print(f"check-pads: {corner}: VDD {library['vdd']:g} V, IOVDD {library['iovdd']:g} V, "
              f"{library['nom_temperature']:g} C, {PROCESS[corner]['mos']}, max_capacitance "
              f"{library['max_capacitance']:.3f} pF")

    # Read the input slew of every pad in each database and corner
    slews = {}
    for database in databases:
        for corner in CORNERS:
            label = f"{database['name']}_{corner}_slews"
            out = args.work / f"{label}.tsv"
            print(f"check-pads: timing {label}")
            run_timing(args, label, "slews", database, corner, "func", out)
            rows = read_tsv(out)
            if not rows:
                fail(f"no output pads in {out}")
            slews[database["name"], corner] = rows

    # Place every output pad on its side and with the nearest I/O supply pair there
    places = {}
    for rows in slews.values():
        for row in rows:
            found = pad_order.get(row["port"], [])
            if len(found) != 1:
                fail(f"{args.pad_order} places output {row['port']} {len(found)} times")
            side = found[0]["side"]
            if not pairs[side]:
                fail(f"output {row['port']} is on the {side} side, which has no I/O supply pair")
            pair = min(pairs[side], key=lambda pair: abs(pair["position"] - found[0]["position"]))
            places[row["port"]] = {"side": side, "number": found[0]["number"], "pair": pair["name"]}

    # Simulate every pad at the board load, and three input slews at the table load
    diode_lib = prepare_models(args)
    template = string.Template(args.deck.read_text())
    jobs = {}

    def add_job(corner, load, rise_slew, fall_slew):
        key = (corner, load, round(rise_slew, 3), round(fall_slew, 3))
        if key not in jobs:
            library = liberty[corner]
            values = deck_values(args, library, corner, load, key[2], key[3], diode_lib)
            try:
                deck = template.substitute(values)
            except (KeyError, ValueError) as error:
                fail(f"deck {args.deck} needs {error}")
            folder = args.work.resolve() / "spice" / f"{corner}_{load:g}pF_{key[2]:.3f}_{key[3]:.3f}"
            jobs[key] = {"folder": folder, "deck": deck, "derate": library["slew_derate_from_library"],
                         "spiceinit": args.spiceinit, "ngspice": ngspice}
        return key

    pad_jobs = {}
    for database in databases:
        for corner in CORNERS:
            for row in slews[database["name"], corner]:
                pad_jobs[database["name"], corner, row["instance"]] = add_job(
                    corner, args.board_load, float(row["slew_rise"]), float(row["slew_fall"]))
    table_jobs = {}
    for corner in CORNERS:
        rows = sorted(slews[databases[0]["name"], corner], key=lambda row: float(row["slew_rise"]))
        picks = [rows[0], rows[len(rows) // 2], rows[-1]]
        table_jobs[corner] = [(row, add_job(corner, args.table_load, float(row["slew_rise"]), float(row["slew_fall"])))
                              for row in picks]
    print(f"check-pads: {len(jobs)} simulations, {args.jobs} at a time")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulate, job): key for key, job in jobs.items()}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            results[futures[future]] = future.result()
            if done % 20 == 0 or done == len(jobs):
                print(f"check-pads: {done} of {len(jobs)} simulations done")

    failures = []
    for key, result in results.items():
        missing = [name for name in MEASUREMENTS if name not in result["figures"]]
        drawn = [name for name in MEASUREMENTS if name.endswith("peak") and result["figures"].get(name, 1) <= 0]
        if result["problems"]:
            failures.append(f"ngspice did not load the deck in {result['log'].parent}: {result['problems'][0]}")
        elif missing:
            failures.append(f"measurement {', '.join(missing)} missing in {result['log']}")
        elif drawn:
            failures.append(f"no supply current ({', '.join(drawn)}) in {result['log']}")
    if failures:
        for line in failures[:10]:
            print(f"check-pads: FAIL {line}")
        fail(f"{len(failures)} of {len(results)} simulations without all {len(MEASUREMENTS)} measurements")

    # Compare with the tables at the table load
    report = []
    table_rows = []
    table_failed = []
    for corner in CORNERS:
        library = liberty[corner]
        for row, key in table_jobs[corner]:
            rise_slew, fall_slew = key[2], key[3]
            table = table_figures(library, rise_slew, fall_slew, args.table_load)
            simulated = results[key]["figures"]
            for name in ("rise_delay", "fall_delay", "rise_slew", "fall_slew"):
                difference = simulated[name] / table[name] - 1
                within = abs(difference) <= args.tolerance
                table_rows.append([corner, f"{rise_slew:.3f} / {fall_slew:.3f}", name.replace("_", " "),
                                   f"{table[name]:.3f}", f"{simulated[name]:.3f}", f"{100 * difference:+.1f}%",
                                   "yes" if within else "NO"])
                if not within:
                    table_failed.append(f"{corner} {name} at {rise_slew:.3f} ns: {simulated[name]:.3f} ns against "
                                        f"{table[name]:.3f} ns in the table")
    print(f"check-pads: {args.table_load:g} pF against the tables, tolerance {100 * args.tolerance:.0f}%")
    for line in table_rows:
        print("  " + "  ".join(line))

    # Compare with the tables at the board load and write the delays to annotate
    board_rows = []
    for database in databases:
        for corner in CORNERS:
            library = liberty[corner]
            delays = args.work / f"delays_{database['name']}_{corner}.tsv"
            with open(delays, "w") as handle:
                handle.write("instance\trise\tfall\n")
                for row in slews[database["name"], corner]:
                    key = pad_jobs[database["name"], corner, row["instance"]]
                    simulated = results[key]["figures"]
                    table = table_figures(library, float(row["slew_rise"]), float(row["slew_fall"]), args.board_load)
                    handle.write(f"{row['instance']}\t{simulated['rise_delay']:.4f}\t{simulated['fall_delay']:.4f}\n")
                    for edge in ("rise", "fall"):
                        if abs(float(row[f"table_{edge}"]) - table[f"{edge}_delay"]) > 0.005:
                            table_failed.append(f"{database['name']} {corner} {row['port']}: the timer's {edge} delay "
                                                f"{float(row[f'table_{edge}']):.3f} ns is not the table's "
                                                f"{table[f'{edge}_delay']:.3f} ns")
                    if database is databases[0]:
                        board_rows.append([corner, row["port"], f"{float(row['slew_rise']):.3f}",
                                           f"{table['rise_delay']:.3f}", f"{float(row['table_rise']):.3f}",
                                           f"{simulated['rise_delay']:.3f}",
                                           f"{table['fall_delay']:.3f}", f"{float(row['table_fall']):.3f}",
                                           f"{simulated['fall_delay']:.3f}",
                                           f"{table['rise_slew']:.3f}", f"{simulated['rise_slew']:.3f}",
                                           f"{table['fall_slew']:.3f}", f"{simulated['fall_slew']:.3f}"])

    # Sum up the differences at the board load by corner
    spread_rows = []
    for corner in CORNERS:
        rows = [row for row in board_rows if row[0] == corner]
        line = [corner, str(len(rows))]
        for table_column, simulated_column in ((3, 5), (6, 8), (9, 10), (11, 12)):
            differences = [100 * (float(row[simulated_column]) / float(row[table_column]) - 1) for row in rows]
            line.append(f"{min(differences):+.1f}% to {max(differences):+.1f}%")
        spread_rows.append(line)

    # Peak supply currents of every pad at the board load, and summed by side
    # and by supply pair for all outputs of a side switching on one edge
    current_rows = []
    sum_rows = []
    for database in databases:
        for corner in CORNERS:
            pads = []
            for row in slews[database["name"], corner]:
                simulated = results[pad_jobs[database["name"], corner, row["instance"]]]["figures"]
                pads.append((places[row["port"]], row["port"], simulated))
            if database is databases[0]:
                for place, port, simulated in sorted(pads, key=lambda pad: pad[0]["number"]):
                    current_rows.append([corner, str(place["number"]), port, place["side"], place["pair"],
                                         f"{simulated['rise_slew']:.3f}", f"{simulated['rise_iovdd_peak']:.1f}",
                                         f"{simulated['fall_slew']:.3f}", f"{simulated['fall_iovss_peak']:.1f}"])
            for side in SIDES:
                groups = [pair["name"] for pair in pairs[side]]
                if len(groups) > 1:
                    groups.append(None)
                for group in groups:
                    members = [simulated for place, port, simulated in pads
                               if place["side"] == side and group in (None, place["pair"])]
                    line = [database["name"], corner, side, group or "side", str(len(members)),
                            f"{sum(pad['rise_iovdd_peak'] for pad in members):.1f}",
                            f"{sum(pad['fall_iovss_peak'] for pad in members):.1f}"]
                    for name in ("rise_slew", "fall_slew"):
                        values = [pad[name] for pad in members]
                        line.append(f"{min(values):.2f} to {max(values):.2f}" if values else "")
                    sum_rows.append(line)
    print("check-pads: peak IOVDD current on the rising edge and IOVSS current on the falling edge (mA),")
    print("check-pads: summed over the outputs of each side and supply pair, with their 10% to 90% times (ns)")
    for line in sum_rows:
        print("  " + "  ".join(line))

    # Judge the budgets at the pins with the tables and with the simulated delays
    slack_rows = []
    budget_failed = []
    for database in databases:
        for mode in MODES:
            for corner in BUDGET_CORNERS:
                label = f"{database['name']}_{mode}_{corner}"
                print(f"check-pads: timing {label}")
                out = args.work / f"{label}_slacks.tsv"
                run_timing(args, label, "budgets", database, corner, mode, out, args.work / f"{label}_paths.txt",
                           args.work / f"delays_{database['name']}_{corner}.tsv")
                rows = read_tsv(out)
                slack_rows.extend(rows)
                timed = {(row["port"], row["delays"], row["case"]) for row in rows}
                cases = ["all"]
                if mode == "func" and database["files"][4]:
                    cases += ["format_0", "format_1"]
                for row in slews[database["name"], corner]:
                    if not TIMED_PORTS[mode](row["port"]):
                        continue
                    for delays in ("tables", "simulation"):
                        for case in cases:
                            if (row["port"], delays, case) not in timed:
                                budget_failed.append(f"{label}: no slack with the {DELAYS[delays]} at "
                                                     f"{row['port']} ({case})")
    groups = {}
    for row in slack_rows:
        group = re.sub(r"\[\d+\]$", "", row["port"])
        key = (row["run"], row["case"], group)
        entry = groups.setdefault(key, {"ports": set()})
        entry["ports"].add(row["port"])
        for check in ("setup", "hold"):
            value = float(row[check]) if row[check] not in ("", "INF") else 1e30
            slot = f"{row['delays']}_{check}"
            if value < entry.get(slot, (1e30, ""))[0]:
                entry[slot] = (value, row["port"])
    budget_rows = []
    for (run, case, group), entry in sorted(groups.items()):
        line = [run, case, group, str(len(entry["ports"]))]
        for check in ("setup", "hold"):
            worst = {delays: entry.get(f"{delays}_{check}", (None, "")) for delays in DELAYS}
            line += [f"{worst[delays][0]:.3f}" if worst[delays][0] is not None else "" for delays in DELAYS]
            failing = [delays for delays in DELAYS if worst[delays][0] is None or worst[delays][0] < 0]
            if failing:
                port = worst[failing[0]][1] or group
                texts = [f"{'no slack' if worst[delays][0] is None else f'{worst[delays][0]:.3f} ns'} with the "
                         f"{DELAYS[delays]}" for delays in DELAYS]
                budget_failed.append(f"{run} {case} {check} at {port}: {', '.join(texts)}")
        budget_rows.append(line)
    if not budget_rows:
        budget_failed.append("no output budget was reported")
    print("check-pads: worst slack (ns) at the pins, tables and simulated pad delays")
    for line in budget_rows:
        print("  " + "  ".join(line))

    # Write the report
    def table(header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
        return lines + [rule, ""]

    report += ["Output pads at the board load", "=============================", "",
               f"{PAD_CELL} from {args.netlist}, kit models from {args.models}, ngspice {ngspice}.",
               "The load is a lumped capacitor at the pad. The plan gives no package parasitics, so none is",
               "simulated. Thresholds and supplies come from each corner's Liberty file.", ""]
    report += table(["corner", "Liberty", "VDD", "IOVDD", "temp", "process", "max_capacitance (pF)"],
                    [[corner, Path(liberty[corner]["path"]).name, f"{liberty[corner]['vdd']:g}",
                      f"{liberty[corner]['iovdd']:g}", f"{liberty[corner]['nom_temperature']:g}",
                      PROCESS[corner]["mos"], f"{liberty[corner]['max_capacitance']:.3f}"] for corner in CORNERS])
    report += [f"At {args.table_load:g} pF against the tables (tolerance {100 * args.tolerance:.0f}%)",
               "-" * 40, ""]
    report += table(["corner", "input slew r/f (ns)", "figure", "table (ns)", "ngspice (ns)", "difference",
                     "within"], table_rows)
    report += [f"At {args.board_load:g} pF, {databases[0]['name']} pads (ns)", "-" * 30, "",
               "The first table gives ngspice against the tables by corner. In the second the table delays are",
               "interpolated here and also read from the timer, and the two must agree.", ""]
    report += table(["corner", "pads", "rise delay", "fall delay", "rise slew", "fall slew"], spread_rows)
    report += table(["corner", "port", "slew in", "rise table", "timer", "ngspice", "fall table", "timer", "ngspice",
                     "rise slew table", "ngspice", "fall slew table", "ngspice"], board_rows)
    report += [f"Peak supply currents at {args.board_load:g} pF", "-" * 30, "",
               "Each pad's peak current drawn from IOVDD while its output rises and sunk into IOVSS while it falls,",
               "with ideal supplies, and the output's 10% to 90% time. A sum assumes that every output of the side",
               "or of the supply pair switches the same way on one edge. Each output is counted with the nearest",
               "IOVDD and IOVSS pair on its own side (pad numbers). These figures are not judged.", ""]
    report += table(["database", "corner", "side", "pair", "outputs", "IOVDD rising (mA)", "IOVSS falling (mA)",
                     "rise time (ns)", "fall time (ns)"], sum_rows)
    report += [f"{databases[0]['name']} pads", ""]
    report += table(["corner", "pad", "port", "side", "pair", "rise time (ns)", "IOVDD (mA)", "fall time (ns)",
                     "IOVSS (mA)"], current_rows)
    report += ["Worst slack at the pins (ns)", "-" * 28, "",
               "A budget must hold both with the Liberty tables and with the simulated pad delays.", ""]
    report += table(["run", "case", "ports", "count", "setup tables", "setup ngspice", "hold tables",
                     "hold ngspice"], budget_rows)
    verdicts = ([f"FAIL table load: {line}" for line in table_failed]
                + [f"FAIL budget: {line}" for line in budget_failed])
    report += verdicts or ["PASS"]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    print(f"check-pads: report {args.report}")
    for line in verdicts:
        print(f"check-pads: {line}")
    if verdicts:
        print("check-pads: FAIL")
        sys.exit(1)
    print("check-pads: PASS")


if __name__ == "__main__":
    main()
