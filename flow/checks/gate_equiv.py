#!/usr/bin/env python3
"""Clock gate proofs against release 1.0"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SOURCE_DIRS = ("rtl/modulator", "rtl/top", "rtl/common")
GATE_DEFINE = "HARZ_GATE_AS_ENABLE"
GATE_CELL = "sg13g2_slgcp_1"
ENABLE_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre", "$sdff": "$sdffe"}
MODULE_RE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def module_names(path):
    return MODULE_RE.findall(strip_comments(path.read_text()))


def source_pool(root):
    pool = {}
    for folder in SOURCE_DIRS:
        for path in sorted((root / folder).glob("*.sv")):
            for name in module_names(path):
                if name in pool:
                    sys.exit(f"gate_equiv: module {name} is declared in {pool[name]} and {path}")
                pool[name] = path
    return pool


def closure(top, pool):
    """Files of top and every module that it instantiates, and the names left unknown."""
    texts = {name: strip_comments(path.read_text()) for name, path in pool.items()}
    needed = [top]
    unknown = set()
    index = 0
    while index < len(needed):
        text = texts[needed[index]]
        for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.MULTILINE | re.DOTALL):
            kind = match.group(1)
            if kind in ("module", "function", "task", "if", "for", "case", "assign", "always_ff", "always_comb",
                        "always", "begin", "end", "else", "return", "input", "output", "logic", "wire", "initial"):
                continue
            if kind in pool:
                if kind not in needed:
                    needed.append(kind)
            elif kind.startswith(("sg13g2_", "RM_IHPSG13_")):
                unknown.add(kind)
        index += 1
    return [pool[name] for name in needed], sorted(unknown)


def kit_libraries(cells):
    """Liberty files that declare the kit cells and macros named, read as blackboxes."""
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    libraries = []
    if any(cell.startswith("sg13g2_") for cell in cells):
        libraries.append(pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
    if any(cell.startswith("sg13g2_IOPad") for cell in cells):
        libraries.append(pdk / "sg13g2_io" / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib")
    for cell in cells:
        if cell.startswith("RM_IHPSG13_"):
            libraries.append(pdk / "sg13g2_sram" / "lib" / f"{cell}_slow_1p08V_125C.lib")
    for library in libraries:
        if not library.is_file():
            sys.exit(f"gate_equiv: kit view {library} not found")
    return libraries


def read_side(name, side, files, libraries, define=True):
    lines = [f"read_liberty -lib {library}" for library in libraries]
    option = f"-D {GATE_DEFINE} " if define else ""

    # Read arrays as flip-flops, because a memory with one gated clock per
    # word cannot be mapped and its gates could not become load enables
    lines.append(f"read_slang --ignore-assertions --no-implicit-memories {option}--top {name} " + " ".join(str(path) for path in files))
    lines += ["proc", "memory", f"rename {name} {side}", f"design -stash {side}"]
    return lines


def gates_to_enables(source, target, name):
    """Replace each kit clock gate by a load enable (GATE or SCE) on the flip-flops that it clocks."""
    design = json.loads(source.read_text())
    module = design["modules"][name]
    cells = module["cells"]
    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    next_bit = 1 + max(bit for bit in used if isinstance(bit, int))
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])
            del cells[cell_name]
    moved = 0
    for cell_name, cell in list(cells.items()):
        pins = cell["connections"]
        for pin, bits in pins.items():
            if pin != "CLK" and any(bit in gates for bit in bits):
                raise SystemExit(f"gate_equiv: {name}: a gated clock reaches {cell_name}.{pin}, not a clock pin")
        if pins.get("CLK", [None])[0] not in gates:
            continue
        clock, enable, test = gates[pins["CLK"][0]]
        pins["CLK"] = [clock]
        enable_bit, next_bit = next_bit, next_bit + 1
        cells[f"$gate_enable_{cell_name}"] = {
            "hide_name": 1, "type": "$or", "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "connections": {"A": [enable], "B": [test], "Y": [enable_bit]}}
        if "EN" in pins:
            load_bit, next_bit = next_bit, next_bit + 1
            kind = "$and" if int(cell["parameters"].get("EN_POLARITY", "1"), 2) else "$or"
            gate_term = enable_bit
            if kind == "$or":
                gate_term, next_bit = next_bit, next_bit + 1
                cells[f"$gate_enable_not_{cell_name}"] = {
                    "hide_name": 1, "type": "$not", "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                    "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
                    "connections": {"A": [enable_bit], "Y": [gate_term]}}
            cells[f"$gate_load_{cell_name}"] = {
                "hide_name": 1, "type": kind, "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "connections": {"A": pins["EN"], "B": [gate_term], "Y": [load_bit]}}
            pins["EN"] = [load_bit]
        elif cell["type"] in ENABLE_TYPES:
            cell["type"] = ENABLE_TYPES[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = [enable_bit]
        else:
            raise SystemExit(f"gate_equiv: {name}: {cell_name} ({cell['type']}) on a gated clock has no enable form")
        moved += 1
    design["modules"] = {name: module}
    target.write_text(json.dumps(design))
    return len(gates), moved


def port_list(files, name):
    """Input and output names of module name, as yosys sees them."""
    text = strip_comments(next(path for path in files if name in module_names(path)).read_text())
    header = re.search(rf"module\s+{name}\b.*?\((.*?)\);", text, re.DOTALL).group(1)
    header = re.sub(r"#\s*\(.*?\)\s*\(", "(", header, flags=re.DOTALL)
    ports = {}
    for line in header.split(","):
        match = re.match(r"\s*(input|output|inout)\b(.*?)(\w+)\s*$", line, re.DOTALL)
        if match:
            width = re.search(r"\[(\d+)\s*:\s*(\d+)\]", match.group(2))
            ports[match.group(3)] = (match.group(1), abs(int(width.group(1)) - int(width.group(2))) + 1 if width else None)
    return ports


def prove(reference, root, out, timeout):
    name = module_names(reference)[0]
    new_pool = source_pool(root)
    if name not in new_pool:
        print(f"gate_equiv: {name}: FAIL, no source under {', '.join(SOURCE_DIRS)} declares it")
        return False
    old_pool = dict(new_pool)
    for path in sorted(reference.parent.glob("*.sv")):
        for module in module_names(path):
            old_pool[module] = path
    old_files, old_cells = closure(name, old_pool)
    new_files, new_cells = closure(name, new_pool)
    libraries = kit_libraries(sorted(set(old_cells) | set(new_cells)))

    # Compare the interfaces
    old_ports = port_list(old_files, name)
    new_ports = port_list(new_files, name)
    extra = sorted(set(new_ports) - set(old_ports))
    missing = sorted(set(old_ports) - set(new_ports))
    if missing or any(new_ports[port][0] != "input" for port in extra):
        print(f"gate_equiv: {name}: FAIL, ports differ from release 1.0 (lost {missing}, added {extra})")
        return False
    if extra:
        print(f"gate_equiv: {name}: inputs {', '.join(extra)} only in the new source, left free on both sides")

    # Prove in two steps
    work = out / name
    work.mkdir(parents=True, exist_ok=True)
    (work / "files.txt").write_text("reference:\n" + "".join(f"  {path}\n" for path in old_files)
                                    + "new:\n" + "".join(f"  {path}\n" for path in new_files))
    print(f"gate_equiv: {name}: {new_pool[name]} against {reference}")
    gold = read_side(name, "gold", old_files, libraries)

    # Proof 1: the wrapper passes the clock and the bank's own load enable decides, against release 1.0
    passed = run_proof(name, "clock", work, gold + read_side(name, "gate", new_files, libraries), libraries, extra,
                       new_ports, timeout)

    # Proof 2: each kit gate as a load enable on the flip-flops behind it, against the passed clock
    folder = work / "enable"
    netlists = {}
    for define, label in ((True, "clock"), (False, "gated")):
        netlists[label] = folder / f"{label}.json"
        script = read_side(name, name, new_files, libraries, define=define)[:-2]
        script.append(f"write_json {netlists[label]}.raw")
        if not run_yosys(script, folder / f"read_{label}.ys", folder / f"read_{label}.log", timeout):
            print(f"gate_equiv: {name}: FAIL, the new source does not read for the {label} netlist")
            return False
    gates, moved = gates_to_enables(Path(f"{netlists['clock']}.raw"), netlists["clock"], name)
    if gates or moved:
        print(f"gate_equiv: {name}: FAIL, the netlist with {GATE_DEFINE} still holds {gates} kit gates")
        return False
    gates, moved = gates_to_enables(Path(f"{netlists['gated']}.raw"), netlists["gated"], name)
    print(f"gate_equiv: {name}: {gates} clock gates, their enables moved onto {moved} flip-flop cells")
    sides = []
    for side, label in (("gold", "clock"), ("gate", "gated")):
        sides += [f"read_liberty -lib {library}" for library in libraries]
        sides += [f"read_json {netlists[label]}", f"rename {name} {side}", f"design -stash {side}"]
    passed &= run_proof(name, "enable", work, sides, libraries, [], new_ports, timeout)
    return passed


def run_yosys(script, script_file, log, timeout):
    script_file.parent.mkdir(parents=True, exist_ok=True)
    script_file.write_text("\n".join(script) + "\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script_file)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode == 0


def run_proof(name, model, work, sides, libraries, extra, new_ports, timeout):
    folder = work / model
    folder.mkdir(parents=True, exist_ok=True)
    script = sides + [f"read_liberty -lib {library}" for library in libraries]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate"]
    for port in extra:
        script.append(f"add -input {port} {new_ports[port][1] or 1} gold")

    # Induct without the kit's pads and SRAMs, which equiv_induct cannot model.
    # Their outputs become free inputs there, so the induction still holds for
    # every value that they can give.
    script += [
        "async2sync",
        "opt_clean",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_induct -seq 2 equiv/* equiv/t:sg13g2_* %d equiv/t:RM_IHPSG13_* %d",
        f"tee -o {folder / 'status.txt'} equiv_status",
        "equiv_status -assert",
    ]
    (folder / "status.txt").unlink(missing_ok=True)
    code = run_yosys(script, folder / "proof.ys", folder / "proof.log", timeout)
    if code is None:
        print(f"gate_equiv: {name}: FAIL ({model} model), no answer within {timeout} s")
        return False
    status = (folder / "status.txt").read_text() if (folder / "status.txt").exists() else ""
    found = re.search(r"Found (\d+) \$equiv cells", status)
    unproven = re.search(r"(\d+) are proven and (\d+) are unproven", status)
    if not code or not found or not unproven or unproven.group(2) != "0" or int(found.group(1)) == 0:
        print(f"gate_equiv: {name}: FAIL ({model} model), see {folder / 'proof.log'}")
        unproven_lines = [line.split(": ", 1)[-1] for line in status.splitlines() if "Unproven $equiv" in line]
        for line in unproven_lines[:8]:
            print(f"  unproven: {line}")
        if len(unproven_lines) > 8:
            print(f"  and {len(unproven_lines) - 8} more")
        return False
    print(f"gate_equiv: {name}: PASS ({model} model), {found.group(1)} equivalences proven")
    return True


def patched_references(references, patch, out):
    """Copies of the reference folder with patch applied, in the order given."""
    folders = {reference.parent for reference in references}
    if len(folders) != 1:
        sys.exit(f"gate_equiv: FAIL, the references lie in {len(folders)} folders, expected one")
    source = folders.pop()
    target = out / "reference"
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for path in sorted(source.glob("*.sv")):
        shutil.copy2(path, target / path.name)

    # Apply with no fuzz, so that a hunk whose context moved fails
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch",
                             "--reject-file=-", "-d", str(target), "-i", str(patch)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print(f"gate_equiv: patch: {line}")
    if result.returncode != 0:
        sys.exit(f"gate_equiv: FAIL, {patch} does not apply cleanly to {source}")
    return [target / reference.name for reference in references]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("references", nargs="+", type=Path, help="release 1.0 sources, one unit each")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=Path("."), help="checkout that holds the new sources")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each unit")
    parser.add_argument("--patch", type=Path, help="later fixes of function, applied to a copy of the references")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    args.out.mkdir(parents=True, exist_ok=True)
    if args.patch:
        args.references = patched_references([path.resolve() for path in args.references], args.patch.resolve(),
                                             args.out.resolve())
    failed = [reference.stem for reference in args.references
              if not prove(reference.resolve(), args.root.resolve(), args.out.resolve(), args.timeout)]
    if failed:
        print(f"gate_equiv: FAIL in {' '.join(failed)}")
        sys.exit(1)
    print(f"gate_equiv: PASS, {len(args.references)} units")


if __name__ == "__main__":
    main()
