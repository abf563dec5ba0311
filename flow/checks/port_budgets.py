#!/usr/bin/env python3
# Partition port budgets from flat timing

import argparse
import os
import re
import sys


MODES = ("func", "shift")
CORNERS = ("slow", "fast")
COPIES = ("u_mod0", "u_mod1", "u_mod2", "u_mod3")

# The flat timing leaves out the clock pin and test_mode, which is a
# constant in both modes
SKIPPED = ("clk", "test_mode")

SLACK = r"(none|-?\d+\.\d+)"
ROW = re.compile(r"^(\S+)\s+(\w+)\s+(input|output)\s+(\d+)\s+" + SLACK + r"\s+" + SLACK + r"\s+(\d+)\s+(\d+)$")


class Failure(Exception):
    pass


def progress(text):
    print(f"port budgets: {text}", file=sys.stderr)


def lef_ports(path):
    """Return {port: direction} of the signal pins in the partition's LEF."""
    if not os.path.exists(path):
        raise Failure(f"missing partition LEF {path}")
    ports = {}
    pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                direction = None
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and len(words) >= 2 and words[0] == "USE":
                if words[1] == "SIGNAL" and pin not in SKIPPED:
                    ports[pin] = direction
                pin = None
    if not ports:
        raise Failure(f"no signal pins in {path}")
    return ports


def read_report(path, stage, mode, corner):
    """Return {(copy, port): row} from the partition port table of one report."""
    if not os.path.exists(path):
        raise Failure(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")

    # Check that the report is the one its name says
    heading = f"Flat timing, {stage} netlists, {mode} mode, {corner} corner"
    if lines[0].strip() != heading:
        raise Failure(f"{path}:1: expected '{heading}', found '{lines[0].strip()}'")

    # Find the table and its column heads
    starts = [number for number, line in enumerate(lines) if line.startswith("Partition ports:")]
    if len(starts) != 1:
        raise Failure(f"{path}: {len(starts)} partition port tables, expected 1")
    number = starts[0] + 1
    while number < len(lines) and not lines[number].startswith("instance"):
        number += 1
    if number == len(lines) or lines[number].split() != ["instance", "port", "dir", "bits", "setup", "hold", "untimed", "open"]:
        raise Failure(f"{path}:{number + 1}: partition port table has no column heads")

    # Read the rows up to the blank line that ends the table
    rows = {}
    for number in range(number + 1, len(lines)):
        line = lines[number].strip()
        if not line:
            break
        match = ROW.match(line)
        if not match:
            raise Failure(f"{path}:{number + 1}: cannot parse '{line}'")
        copy, port, direction, bits, setup, hold, untimed, unconnected = match.groups()
        if (copy, port) in rows:
            raise Failure(f"{path}:{number + 1}: {copy} {port} given twice")
        rows[(copy, port)] = {
            "direction": direction,
            "bits": int(bits),
            "setup": None if setup == "none" else float(setup),
            "hold": None if hold == "none" else float(hold),
            "open": int(unconnected),
        }
    return rows


def check(rows, path, ports, copies):
    """Fail on a copy or port that is missing, unknown or of the wrong direction."""
    problems = []
    found_copies = {copy for copy, port in rows}
    found_ports = {port for copy, port in rows}
    for copy in copies:
        if copy not in found_copies:
            problems.append(f"{path}: no rows for {copy}")
            continue
        for port, direction in sorted(ports.items()):
            row = rows.get((copy, port))
            if port not in found_ports:
                if copy == copies[0]:
                    problems.append(f"{path}: no rows for {port} in any copy")
            elif row is None:
                problems.append(f"{path}: no row for {copy} {port}")
            elif row["direction"] != direction:
                problems.append(f"{path}: {copy} {port} is an {row['direction']} in the report, an {direction} in the LEF")
    for copy, port in sorted(rows):
        if copy not in copies or port not in ports:
            problems.append(f"{path}: unexpected row {copy} {port}")
    if problems:
        raise Failure("\n".join(problems))


def cell(row, key):
    if row[key] is not None:
        return f"{row[key]:.3f}"
    if row["open"] == row["bits"]:
        return "open"
    return "none"


def table(title, reports, ports, copies):
    columns = ["placement", "port", "dir"]
    for mode in MODES:
        for corner in CORNERS:
            columns += [f"{mode} setup, {corner}", f"{mode} hold, {corner}"]
    lines = [
        f".. list-table:: {title}",
        "   :header-rows: 1",
        "   :widths: " + " ".join(["10", "12", "6"] + ["9"] * (len(columns) - 3)),
        "",
    ]
    lines.append(f"   * - {columns[0]}")
    lines += [f"     - {column}" for column in columns[1:]]

    # Order the rows by placement, inputs ahead of outputs
    order = sorted(ports, key=lambda port: (ports[port] != "input", port))
    for copy in copies:
        for port in order:
            lines.append(f"   * - ``{copy}``")
            lines.append(f"     - ``{port}``")
            lines.append(f"     - {'in' if ports[port] == 'input' else 'out'}")
            for mode in MODES:
                for corner in CORNERS:
                    row = reports[(mode, corner)][(copy, port)]
                    lines.append(f"     - {cell(row, 'setup')}")
                    lines.append(f"     - {cell(row, 'hold')}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the partition port slack of one flat timing run as an RST table.")
    parser.add_argument("--reports", default="build/checks/flat", help="folder of the flat timing reports")
    parser.add_argument("--stage", default="final", help="netlist stage in the report names (final or placed)")
    parser.add_argument("--lef", default="build/modulator/views/modulator.lef", help="partition LEF that gives the ports")
    parser.add_argument("--copies", default=",".join(COPIES), help="partition copies, comma separated")
    parser.add_argument("--title", default="Worst slack (ns) at the partition ports, flat timing of both levels")
    parser.add_argument("--output", help="file to write, standard output if not given")
    args = parser.parse_args()
    copies = args.copies.split(",")

    try:
        # Take the ports from the partition's abstract
        ports = lef_ports(args.lef)
        progress(f"{len(ports)} ports from {args.lef}, {len(copies)} copies")

        # Read and check every mode and corner
        reports = {}
        problems = []
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.reports, f"flat_{args.stage}_{mode}_{corner}.txt")
                progress(f"reading {path}")
                try:
                    rows = read_report(path, args.stage, mode, corner)
                    check(rows, path, ports, copies)
                    reports[(mode, corner)] = rows
                except Failure as failure:
                    problems.append(str(failure))
        if problems:
            raise Failure("\n".join(problems))
    except Failure as failure:
        for line in str(failure).split("\n"):
            progress(f"FAIL {line}")
        if args.output and os.path.exists(args.output):
            os.remove(args.output)
        return 1

    # Write the table
    text = table(args.title, reports, ports, copies)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        progress(f"{len(copies) * len(ports)} rows written to {args.output}")
    else:
        sys.stdout.write(text)
        progress(f"{len(copies) * len(ports)} rows written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
