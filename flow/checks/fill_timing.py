#!/usr/bin/env python3
# Timing with the metal fill

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending  # noqa: E402

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22
BOUNDARY = (189, 4)
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
# Sign-off's spread of the kit's nominal extraction rules
C_SCALE = {"slow": "1.12", "fast": "0.88", "typ": "1"}
MODES = ("func", "shift")
HERE = os.path.dirname(os.path.abspath(__file__))
started = time.time()


class CheckError(Exception):
    pass


def note(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    return path


# Fill shapes of the GDS

def boxes(region):
    region = region.merged()
    for polygon in region.each():
        if polygon.is_box():
            yield polygon.bbox()
        else:
            for part in db.Region(polygon).decompose_trapezoids_to_region().each():
                yield part.bbox()


def write_fill(path, regions):
    counts = {}
    with open(path, "w") as file:
        for name, region in regions.items():
            count = 0
            for box in boxes(region):
                file.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
            counts[name] = count
    return counts


def fill_regions(cell, layout, names=METALS):
    regions = {}
    for name in names:
        index = layout.find_layer(METALS[name], FILL_DATATYPE)
        regions[name] = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
    return regions


def def_placements(path, master):
    found = {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, x, y, orient in pattern.findall(open(need(path, "top DEF")).read()):
        found[name] = (int(x), int(y), orient)
    if not found:
        raise CheckError(f"{path} places no {master}")
    return found


# Extraction and timing runs

def run(command, log, environment):
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=dict(os.environ, **environment)).returncode
    if status != 0:
        tail = open(log).read().splitlines()[-5:]
        raise CheckError(f"{shlex.join(command[-1:])} failed with {status}, see {log}: " + " | ".join(tail))
    return open(log).read()


def extract(args, odb, fill, spef):
    log = spef[:-5] + ".log"
    run(shlex.split(args.extractor) + [os.path.join(HERE, "fill_extract.tcl")], log,
        {"ODB": odb, "FILL": fill or "", "SPEF": spef, "RULES": args.rules})
    if not os.path.isfile(spef) or "*D_NET" not in open(spef).read():
        raise CheckError(f"extraction wrote no net to {spef}")
    return spef


def corner_spef(raw, corner, path):
    # Scale and name the parasitics as sign-off does for its corners
    text = open(raw).read().replace("*C_UNIT 1 PF", f"*C_UNIT {C_SCALE[corner]} PF", 1)
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    open(path, "w").write(text)
    return path


def spef_parts(path):
    text = open(path).read()
    start = text.index("*D_NET")
    head = text[:start]
    names = {value.replace("\\", ""): "*" + key for key, value in re.findall(r"^\*(\d+) (\S+)", head, re.M)}
    blocks = re.split(r"(?m)^(?=\*D_NET )", text[start:])
    nets = {block.split(None, 2)[1]: block for block in blocks if block.startswith("*D_NET ")}
    return head, names, nets


def clock_bare_spef(with_path, without_path, clock_nets, path):
    # Take the clock nets' parasitics from the extraction without fill
    head, names, nets = spef_parts(with_path)
    bare_head, bare_names, bare_nets = spef_parts(without_path)
    if names != bare_names:
        raise CheckError(f"{with_path} and {without_path} name their nets differently")
    swapped = 0
    for name in clock_nets:
        token = names.get(name)
        if token in nets:
            nets[token] = bare_nets[token]
            swapped += 1
    open(path, "w").write(head + "".join(nets.values()))
    return swapped, [name for name in clock_nets if names.get(name) not in nets]


def spef_body(path):
    return [line for line in open(path).read().splitlines() if not line.startswith("*DATE")]


def net_caps(path):
    text = open(path).read()
    scale = float(re.search(r"^\*C_UNIT (\S+) PF", text, re.M).group(1))
    names = dict(re.findall(r"^\*(\d+) (\S+)", text[:text.index("*D_NET")], re.M))
    caps = {}
    for name, total in re.findall(r"^\*D_NET (\S+) (\S+)", text, re.M):
        if name.startswith("*"):
            name = names[name[1:]]
        caps[name.replace("\\", "")] = float(total) * scale * 1000.0
    return caps


def timing(args, level, mode, corner, case, spefs, prefix, pinned=""):
    libs = args.libs_slow if corner == "slow" else args.libs_fast
    netlists = [args.partition_netlist] if level == "partition" else [args.partition_netlist, args.top_netlist]
    environment = {"FILL_MODE": mode, "FILL_CORNER": corner, "FILL_CASE": case, "REPORT_PREFIX": prefix,
                   "NETLISTS": " ".join(netlists), "SPEFS": " ".join(spefs), "TOP": args.top,
                   "SDC_FILE": args.sdc_func if mode == "func" else args.sdc_shift,
                   "LEF_FILES": args.lefs, "LIB_FILES": libs,
                   "CLOCK_NETS": prefix + "_clock_nets.txt" if case == "without" else "",
                   "REFERENCE_OUT": prefix + "_reference.txt" if case == "without" else "", "PINNED_REFERENCE": pinned,
                   "LIST_ENDS": str(MIXED_LIST_NS) if (case, corner) in (("clock_bare", "slow"), ("data_bare", "fast")) else ""}
    log = run(shlex.split(args.timer) + ["-log", prefix + ".log", os.path.join(HERE, "fill_timing.tcl")],
              prefix + ".out", environment)
    log = open(prefix + ".log").read()
    worst = re.search(rf"^fill: {case} {mode} {corner} (setup|hold) worst (\S+)", log, re.M)
    missed = re.search(rf"^fill: {case} unannotated loaded nets (\d+)", log, re.M)
    if not worst or not missed or f"fill: {case} done" not in log:
        raise CheckError(f"timing of {case} {mode} {corner} ended without its figures, see {prefix}.log")
    return {"check": worst.group(1), "worst": float(worst.group(2)), "missed": int(missed.group(1)), "prefix": prefix}


def worst_paths(path, count=10):
    rows = []
    for line in open(need(path, "path report")).read().splitlines():
        words = line.split()
        if len(words) >= 5 and words[-1] in ("(MET)", "(VIOLATED)"):
            rows.append((words[0], float(words[-2])))
    if not rows:
        raise CheckError(f"no path in {path}")
    return sorted(rows, key=lambda row: row[1])[:count]


def driver_slacks(path):
    found = {}
    for line in open(need(path, "driver slacks")).read().splitlines():
        words = line.split()
        if len(words) == 3:
            found[words[0]] = (words[1], float(words[2]))
    return found


# The check

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", choices=("partition", "chip"), required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-cell", default="modulator")
    parser.add_argument("--partition-odb", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-parasitics", required=True)
    parser.add_argument("--top-odb")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-def")
    parser.add_argument("--top-parasitics")
    parser.add_argument("--pad-spef")
    parser.add_argument("--signoff-report")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--libs-slow", required=True)
    parser.add_argument("--libs-fast", required=True)
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--extractor", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    chip = args.level == "chip"
    failures = []
    misses = []
    lines = []
    open_rows = pending.read()

    def verdict(passed, text):
        # A miss whose key, the configuration and the verdict's topic, is
        # in signoff/pending is listed there and does not fail the check
        key = f"fill-{args.name}-" + re.sub(r"\W+", "-", text.split(":")[0].strip()).strip("-")
        if passed:
            lines.append("PASS " + text)
        elif key in open_rows:
            lines.append(f"FAIL {text} (pending {key}: {open_rows[key]})")
            misses.append(key)
        else:
            lines.append(f"FAIL {text} (key {key})")
            failures.append(text)
        print(f"fill: {args.name} " + lines[-1], flush=True)

    # Read the fill of each level from the GDS that ships
    for path in [args.gds, args.partition_odb, args.partition_netlist, args.rules, args.sdc_func, args.sdc_shift]:
        need(path, "input")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    partition = layout.cell(args.partition_cell)
    if top is None or partition is None:
        raise CheckError(f"{args.gds} has no cell {args.top if top is None else args.partition_cell}")
    fills = {}
    partition_regions = fill_regions(partition, layout, [name for name in METALS if name != "TopMetal2"])
    fills["partition"] = (args.partition_odb, partition_regions)
    for name in partition_regions:
        fills[f"partition_{name}"] = (args.partition_odb, {name: partition_regions[name]})
    if chip:
        for path in [args.top_odb, args.top_netlist, args.top_def, args.pad_spef]:
            need(path, "input")
        top_regions = fill_regions(top, layout)
        fills["top"] = (args.top_odb, top_regions)
        for name in top_regions:
            fills[f"top_{name}"] = (args.top_odb, {name: top_regions[name]})

        # Carry the chip's TopMetal2 fill over each placement into the
        # partition's own coordinates
        outline = db.Region(partition.shapes(layout.layer(*BOUNDARY))).bbox()
        if outline.empty():
            raise CheckError(f"{args.partition_cell} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
        placements = def_placements(args.top_def, args.partition_cell)
        instances = [instance for instance in top.each_inst() if instance.cell.name == args.partition_cell]
        top_metal2 = top_regions["TopMetal2"]
        for name, (x, y, orient) in sorted(placements.items()):
            match = [instance for instance in instances
                     if (instance.cplx_trans * outline).left == x and (instance.cplx_trans * outline).bottom == y]
            if len(match) != 1:
                raise CheckError(f"{len(match)} GDS instances of {args.partition_cell} match {name} at ({x}, {y}) {orient}")
            transform = match[0].cplx_trans
            over = (top_metal2 & db.Region(transform * outline)).transformed(transform.inverted())
            fills[f"placement_{name}"] = (args.partition_odb, dict(partition_regions, TopMetal2=over))
        note(f"{args.name}: placements {', '.join(sorted(placements))}")

    shapes = {}
    for case, (odb, regions) in fills.items():
        shapes[case] = write_fill(os.path.join(args.work, f"{case}.fill"), regions)
    for case in ["partition"] + (["top"] + [case for case in fills if case.startswith("placement_")] if chip else []):
        note(f"{args.name}: {case} fill shapes " + ", ".join(f"{name} {count}" for name, count in shapes[case].items()))
        verdict(sum(shapes[case].values()) > 0, f"fill read: {sum(shapes[case].values())} shapes for {case}")

    # Extract each level without fill, with all of it, and with one layer at a time
    jobs = {"partition_base": (args.partition_odb, "")}
    if chip:
        jobs["top_base"] = (args.top_odb, "")
    for case, (odb, regions) in fills.items():
        if sum(shapes[case].values()):
            jobs[case] = (odb, os.path.join(args.work, f"{case}.fill"))
    raws = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(extract, args, odb, fill, os.path.join(args.work, f"{case}.raw.spef")): case
                   for case, (odb, fill) in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            raws[futures[future]] = future.result()
            note(f"{args.name}: extracted {futures[future]}")

    # The extraction without fill must give sign-off's own parasitics
    levels = [("partition", args.partition_parasitics)] + ([("top", args.top_parasitics)] if chip else [])
    for level, folder in levels:
        for corner in ("slow", "fast"):
            own = corner_spef(raws[f"{level}_base"], corner, os.path.join(args.work, f"{level}_base_{corner}.spef"))
            theirs = need(os.path.join(folder, f"{CORNERS[corner]}.spef"), "sign-off parasitics")
            verdict(spef_body(own) == spef_body(theirs),
                    f"extraction setup: {level} without fill equals sign-off's {CORNERS[corner]} parasitics")

    # Capacitance that the fill adds, by layer
    base = {level: net_caps(corner_spef(raws[f"{level}_base"], "typ", os.path.join(args.work, f"{level}_base_typ.spef")))
            for level, _ in levels}
    added = {}
    for case in raws:
        if case.endswith("_base"):
            continue
        level = "top" if case.startswith("top") else "partition"
        caps = net_caps(corner_spef(raws[case], "typ", os.path.join(args.work, f"{case}_typ.spef")))
        if set(caps) != set(base[level]):
            raise CheckError(f"{case}: the extraction with fill has other nets than without")
        added[case] = (sum(caps.values()) - sum(base[level].values()), caps)

    # Grounded fill can only add capacitance; the extractor's rounding of
    # small couplings to ground may take off a little, up to its threshold
    for case in ["partition"] + (["top"] + sorted(case for case in added if case.startswith("placement_")) if chip else []):
        level = "top" if case == "top" else "partition"
        losses = sorted((base[level][name] - value, name) for name, value in added[case][1].items() if value < base[level][name])
        largest = losses[-1] if losses else (0.0, "-")
        verdict(largest[0] <= COUPLING_THRESHOLD_FF,
                f"net capacitance: {len(losses)} nets of {case} lose capacitance with the fill, at most {largest[0]:.3f} fF "
                f"({largest[1]}), limit {COUPLING_THRESHOLD_FF} fF")
    cap_rows = []
    for level, _ in levels:
        total = sum(base[level].values())
        for name in METALS:
            case = f"{level}_{name}"
            if case not in fills:
                continue
            count = shapes[case][name]
            gain = added[case][0] if case in added else 0.0
            cap_rows.append((level, name, count, gain, 100.0 * gain / total))
            verdict(count > 0 and gain > 0, f"fill capacitance: {level} {name} {count} shapes add {gain:.1f} fF")
        whole = "partition" if level == "partition" else "top"
        cap_rows.append((level, "all", sum(shapes[whole].values()), added[whole][0], 100.0 * added[whole][0] / total))
    if chip:
        own = added["partition"][0]
        for case in sorted(case for case in added if case.startswith("placement_")):
            count = shapes[case]["TopMetal2"]
            gain = added[case][0] - own
            cap_rows.append((case[len("placement_"):], "TopMetal2 over it", count, gain,
                             100.0 * gain / sum(base["partition"].values())))
            verdict(count > 0 and gain > 0,
                    f"fill capacitance: TopMetal2 over {case[len('placement_'):]} {count} shapes add {gain:.1f} fF")

    # Time both cases in each mode, setup at the slow corner and hold at the fast
    def spefs(case, corner):
        if not chip:
            if case == "without":
                return ["-", os.path.join(args.partition_parasitics, f"{CORNERS[corner]}.spef")]
            return ["-", corner_spef(raws["partition"], corner, os.path.join(args.work, f"partition_{corner}.spef"))]
        if case == "without":
            listed = ["-", os.path.join(args.top_parasitics, f"{CORNERS[corner]}.spef"), "-", args.pad_spef]
            for name in sorted(placements):
                listed += [name, os.path.join(args.partition_parasitics, f"{CORNERS[corner]}.spef")]
            return listed
        listed = ["-", corner_spef(raws["top"], corner, os.path.join(args.work, f"top_{corner}.spef")), "-", args.pad_spef]
        for name in sorted(placements):
            listed += [name, corner_spef(raws[f"placement_{name}"], corner, os.path.join(args.work, f"placement_{name}_{corner}.spef"))]
        return listed

    # Write each corner's files once, ahead of the sessions that read them
    listed = {(case, corner): spefs(case, corner) for case in ("without", "with") for corner in ("slow", "fast")}
    def time_all(cases):
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
            futures = {pool.submit(timing, args, args.level, mode, corner, case, files,
                                   os.path.join(args.work, f"timing_{case}_{mode}_{corner}"), pinned): (mode, corner, case)
                       for (mode, corner, case), (files, pinned) in cases.items()}
            for future in concurrent.futures.as_completed(futures):
                runs[futures[future]] = future.result()
                note(f"{args.name}: timed {' '.join(futures[future])}")

    # Time without the fill first, which gives the clock nets and the
    # budgets' reference latency
    runs = {}
    time_all({(mode, corner, "without"): (listed[("without", corner)], "") for mode in MODES for corner in ("slow", "fast")})

    # Make the files with the clock nets bare, and with only the clock nets
    # filled. The fill on a capturing clock branch credits setup, and on a
    # launching one credits hold; each credit is left out in one of them.
    cases = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            clock_nets = [line.strip().replace("\\", "") for line in
                          open(need(runs[(mode, corner, "without")]["prefix"] + "_clock_nets.txt", "clock nets"))]
            if not clock_nets:
                raise CheckError(f"no clock net in {mode} mode")
            clock_bare, data_bare = [], []
            swapped = 0
            absent = None
            for (path, with_path), (_, without_path) in zip(pairs(listed[("with", corner)]), pairs(listed[("without", corner)])):
                if with_path == without_path:
                    clock_bare += [path, with_path]
                    data_bare += [path, with_path]
                    continue
                inner = [name[len(path) + 1:] for name in clock_nets if name.startswith(path + "/")] if path != "-" else \
                        [name for name in clock_nets if not re.match(r"u_mod\d/", name)] if chip else clock_nets
                stem = os.path.join(args.work, os.path.basename(with_path)[:-5])
                done, missing = clock_bare_spef(with_path, without_path, inner, f"{stem}_{mode}_clock_bare.spef")
                clock_bare_spef(without_path, with_path, inner, f"{stem}_{mode}_data_bare.spef")
                swapped += done
                prefix = "" if path == "-" else path + "/"
                found = {prefix + name for name in missing}
                absent = found if absent is None else absent | found
                clock_bare += [path, f"{stem}_{mode}_clock_bare.spef"]
                data_bare += [path, f"{stem}_{mode}_data_bare.spef"]
            # A clock net that its file of parasitics does not hold has no wire
            unfound = sorted(absent or [])
            verdict(swapped + len(unfound) == len(clock_nets) and swapped > 0,
                    f"clock nets: {swapped} of {len(clock_nets)} swapped, {mode} {corner}; without parasitics: "
                    + (", ".join(unfound[:6]) if unfound else "none"))

            # Hold the partition's port budgets at the reference latency
            # that the run without fill gave
            pinned = ""
            if not chip:
                reference = open(need(runs[(mode, corner, "without")]["prefix"] + "_reference.txt", "reference")).read().split()
                if len(reference) != 3:
                    raise CheckError(f"no budget reference pin in the {mode} {corner} run without fill")
                pinned = f"{reference[1]} {reference[2]}"
                cases[(mode, corner, "pinned")] = (listed[("without", corner)], pinned)
            cases[(mode, corner, "with")] = (listed[("with", corner)], pinned)
            cases[(mode, corner, "clock_bare")] = (clock_bare, pinned)
            cases[(mode, corner, "data_bare")] = (data_bare, pinned)
    time_all(cases)

    slack_rows = []
    mixed_rows = []
    for mode in MODES:
        for corner in ("slow", "fast"):
            without, with_fill = runs[(mode, corner, "without")], runs[(mode, corner, "with")]
            clock_bare, data_bare = runs[(mode, corner, "clock_bare")], runs[(mode, corner, "data_bare")]
            if not chip:
                pinned = runs[(mode, corner, "pinned")]
                verdict(abs(pinned["worst"] - without["worst"]) < 0.0005,
                        f"budget reference: {mode} {corner} without fill {pinned['worst']:.4f} ns with the reference held, "
                        f"{without['worst']:.4f} ns with it found")
            mixed = mixed_bound(runs, mode, corner, chip)
            verdict(with_fill["missed"] == without["missed"],
                    f"annotation: {mode} {corner} {with_fill['missed']} loaded nets without parasitics with fill, "
                    f"{without['missed']} without")
            if args.signoff_report:
                figure = f"{with_fill['check']}_slack_{mode}_{CORNERS[corner]}_ns"
                theirs = json.load(open(need(args.signoff_report, "sign-off report"))).get("figures", {}).get(figure)
                verdict(theirs is not None and abs(theirs - without["worst"]) < 0.0005,
                        f"timing setup: {mode} {corner} without fill {without['worst']:.4f} ns, sign-off's {figure} {theirs}")
            worst = min(with_fill["worst"], clock_bare["worst"], data_bare["worst"], mixed["bound"])
            slack_rows.append((mode, corner, with_fill["check"], without["worst"], with_fill["worst"], clock_bare["worst"],
                               data_bare["worst"], mixed["bound"]))
            verdict(worst >= 0,
                    f"{with_fill['check']} {mode} {corner}: {worst:.3f} ns with fill ({with_fill['worst']:.3f} on every net, "
                    f"{clock_bare['worst']:.3f} with bare clock nets, {data_bare['worst']:.3f} with bare data nets, "
                    f"{mixed['bound']:.3f} with the launching clock moved alone; {without['worst']:.3f} ns without)")
            mixed_rows.append((mode, corner, mixed))

    # Report the worst paths and the nets that lost most
    report = [f"Timing with metal fill, {args.name}", "", "Written by flow/checks/fill_timing.py (make check-fill-timing).",
              f"GDS {args.gds}, commit {commit()}", ""]
    report += ["Worst slack (ns) without the fill, with it on every net, on data nets alone (clocks bare), on clock",
               "nets alone (data bare), and bounded with the launching clock's shift alone (mixed)", "",
               f"{'mode':6} {'corner':6} {'check':6} {'without':>8} {'with':>8} {'clocks bare':>12} {'data bare':>10} "
               f"{'mixed':>8} {'worst':>8} {'change':>8}"]
    for mode, corner, check, without, with_fill, clock_bare, data_bare, mixed in slack_rows:
        worst = min(with_fill, clock_bare, data_bare, mixed)
        report.append(f"{mode:6} {corner:6} {check:6} {without:8.3f} {with_fill:8.3f} {clock_bare:12.3f} {data_bare:10.3f} "
                      f"{mixed:8.3f} {worst:8.3f} {worst - without:8.3f}")
    report += ["", "Mixed bound: the slack with the capturing clock at the other end, less the launching clock's shift", "",
               f"{'mode':6} {'corner':6} {'listed':>7} {'largest shift':>14} {'floor':>7} {'worst endpoint':60} {'bound':>7}"]
    for mode, corner, mixed in mixed_rows:
        report.append(f"{mode:6} {corner:6} {mixed['listed']:7d} {mixed['shift']:14.3f} {mixed['floor']:7.3f} "
                      f"{mixed['endpoint']:60} {mixed['bound']:7.3f}")
    report += ["", "Capacitance that the fill adds, typical extraction (fF)", "",
               f"{'level':10} {'fill layer':20} {'shapes':>8} {'added':>10} {'of total':>9}"]
    for level, name, count, gain, share in cap_rows:
        report.append(f"{level:10} {name:20} {count:8d} {gain:10.1f} {share:8.2f}%")
    for mode in MODES:
        without = worst_paths(runs[(mode, "slow", "without")]["prefix"] + "_paths.txt")
        with_fill = worst_paths(runs[(mode, "slow", "with")]["prefix"] + "_paths.txt")
        for case in ("without", "with"):
            report += ["", f"Ten worst setup endpoints {case} fill, {mode} mode, slow corner", "",
                       f"{'endpoint':90} {'slack ns':>8}"]
            for endpoint, slack in worst_paths(runs[(mode, "slow", case)]["prefix"] + "_paths.txt"):
                report.append(f"{endpoint:90} {slack:8.3f}")

        # Rank the drivers by the setup slack they lost, over all and near failing
        before = driver_slacks(runs[(mode, "slow", "without")]["prefix"] + "_drivers.txt")
        after = driver_slacks(runs[(mode, "slow", "with")]["prefix"] + "_drivers.txt")
        lost = sorted(((before[pin][1] - after[pin][1], pin, after[pin][0]) for pin in before if pin in after), reverse=True)
        for title, chosen in (("of all drivers", lost), ("of drivers within 1 ns of failing", [row for row in lost if before[row[1]][1] < 1.0])):
            report += ["", f"Drivers that lost most setup slack {title}, {mode} mode, slow corner", "",
                       f"{'driver pin':70} {'without':>8} {'with':>8} {'lost':>7} {'fill fF':>8} {'net fF':>8}"]
            for loss, pin, net in chosen[:10]:
                gain, total = net_gain(net, base, added, chip)
                report.append(f"{pin:70} {before[pin][1]:8.3f} {after[pin][1]:8.3f} {loss:7.3f} {gain:8.2f} {total:8.2f}")

        # List the nets that the fill loaded most, with their drivers' slack
        drivers = {after[pin][0].replace("\\", ""): pin for pin in after}
        gains = []
        for net in drivers:
            gain, total = net_gain(net, base, added, chip)
            if gain == gain:
                gains.append((gain, total, net))
        report += ["", f"Nets with the most capacitance from the fill, {mode} mode, slow corner", "",
                   f"{'net':60} {'fill fF':>8} {'net fF':>8} {'without':>8} {'with':>8} {'lost':>7}"]
        for gain, total, net in sorted(gains, reverse=True)[:10]:
            pin = drivers[net]
            report.append(f"{net:60} {gain:8.2f} {total:8.2f} {before[pin][1]:8.3f} {after[pin][1]:8.3f} "
                          f"{before[pin][1] - after[pin][1]:7.3f}")

    report += ["", "Verdicts", ""] + lines
    report.append("")
    report.append(f"fill timing {args.name}: " + ("FAIL" if failures else "PASS with pending misses" if misses else "PASS"))
    open(os.path.join(args.work, "summary.txt"), "w").write("\n".join(report) + "\n")
    print("\n".join(report[:report.index("Ten worst setup endpoints without fill, func mode, slow corner") - 1]), flush=True)
    if failures:
        print(f"check-fill-timing {args.name}: FAIL, {len(failures)} failed: " + "; ".join(failures))
        return 1
    if misses:
        print(f"check-fill-timing {args.name}: PASS with pending misses ({' '.join(sorted(set(misses)))})")
        return 0
    print(f"check-fill-timing {args.name}: PASS")
    return 0


MIXED_LIST_NS = 0.5
# The extractor grounds couplings below this
COUPLING_THRESHOLD_FF = 0.1


def read_arrivals(path):
    arrivals = {}
    for line in open(need(path, "clock arrivals")).read().splitlines():
        words = line.split()
        if len(words) == 3:
            arrivals[words[0].rsplit("/", 1)[0]] = (float(words[1]), float(words[2]))
    if not arrivals:
        raise CheckError(f"no register clock arrival in {path}")
    return arrivals


def mixed_bound(runs, mode, corner, chip):
    # Move the launching clock by its own shift from the fill while the
    # capturing one stays at the other end: setup takes the run with clock
    # nets bare and adds each launch's delay from the fill, hold takes the
    # run with only clock nets filled and takes the launch's delay away.
    # Ports launch from outside, against the held reference.
    setup = corner == "slow"
    source = runs[(mode, corner, "clock_bare" if setup else "data_bare")]["prefix"]
    filled = read_arrivals(runs[(mode, corner, "with" if setup else "data_bare")]["prefix"] + "_clock_arrivals.txt")
    bare = read_arrivals(runs[(mode, corner, "clock_bare" if setup else "without")]["prefix"] + "_clock_arrivals.txt")
    side = 1 if setup else 0
    shifts = {name: filled[name][side] - bare[name][side] for name in filled if name in bare}
    largest = max([0.0] + list(shifts.values()))
    result = {"listed": 0, "shift": largest, "floor": MIXED_LIST_NS - largest, "endpoint": "-", "bound": MIXED_LIST_NS - largest}
    for line in open(need(source + "_ends.txt", "endpoint list")).read().splitlines():
        words = line.split()
        if len(words) != 3:
            raise CheckError(f"unreadable line in {source}_ends.txt: {line}")
        endpoint, start, slack = words[0], words[1], float(words[2])
        result["listed"] += 1
        instance = start.rsplit("/", 1)[0] if "/" in start else None
        if instance is None or (chip and "/" not in start):
            shift = 0.0
        else:
            shift = shifts.get(instance, largest)
        bound = slack - max(0.0, shift)
        if bound < result["bound"]:
            result["bound"], result["endpoint"] = bound, endpoint

    # Endpoints left off the list have at least the listing's slack, or the
    # run's worst where nothing was listed
    if not result["listed"]:
        result["floor"] = runs[(mode, corner, "clock_bare" if setup else "data_bare")]["worst"] - largest
        result["bound"] = result["floor"]
    return result


def pairs(listed):
    return list(zip(listed[0::2], listed[1::2]))


def commit():
    found = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if found.returncode != 0:
        return "unknown"
    return found.stdout.strip() + ("-dirty" if dirty.stdout.strip() else "")


def net_gain(net, base, added, chip):
    # Find the net's typical capacitance with and without fill
    match = re.fullmatch(r"(u_mod\d)/(.*)", net) if chip else None
    name = net.replace("\\", "")
    if match:
        case, name, level = f"placement_{match.group(1)}", match.group(2), "partition"
    else:
        case, level = ("top", "top") if chip else ("partition", "partition")
    if case not in added or name not in base[level]:
        return float("nan"), float("nan")
    return added[case][1][name] - base[level][name], added[case][1][name]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check-fill-timing: FAIL, {error}")
        sys.exit(1)
