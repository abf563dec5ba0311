#!/usr/bin/env python3
"""Gated-bank mutants with scan_en at 0"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_equiv import (closure, gates_to_enables, kit_libraries, module_names, read_side, run_yosys,  # noqa: E402
                        source_pool)

MUTANT_RE = re.compile(r"^(\w+)_m(\d+)$")
HOLD = {"scan_en": 0}
THREADS = 4


def netlist(name, files, libraries, folder, label, timeout):
    """Flat netlist of one side, every kit gate turned into a load enable."""
    raw = folder / f"{label}.raw.json"
    script = read_side(name, name, files, libraries, define=False)[:-2] + [f"write_json {raw}"]
    script = [line.replace("read_slang ", f"read_slang -j {THREADS} ", 1) for line in script]
    if not run_yosys(script, folder / f"read_{label}.ys", folder / f"read_{label}.log", timeout):
        print(f"mutant_equiv: {name}: FAIL, does not read, see {folder / f'read_{label}.log'}")
        return None
    target = folder / f"{label}.json"
    gates, moved = gates_to_enables(raw, target, name)
    ports = json.loads(target.read_text())["modules"][name]["ports"]
    missing = [port for port in HOLD if ports.get(port, {}).get("direction") != "input"]
    if missing:
        print(f"mutant_equiv: {name}: FAIL, no input {', '.join(missing)} to hold")
        return None
    print(f"mutant_equiv: {name}: {gates} clock gates, their enables moved onto {moved} flip-flop cells")
    return target, gates


def prove(mutant, root, out, depth, timeout):
    names = module_names(mutant)
    match = MUTANT_RE.match(names[0]) if len(names) == 1 else None
    if not match:
        print(f"mutant_equiv: {mutant}: FAIL, expected one module named UNIT_mNUMBER, found {names}")
        return False
    name, unit = match.group(0), match.group(1)
    pool = source_pool(root)
    if unit not in pool:
        print(f"mutant_equiv: {name}: FAIL, no RTL source declares {unit}")
        return False
    unit_files, unit_cells = closure(unit, pool)
    mutant_files, mutant_cells = closure(name, dict(pool, **{name: mutant}))
    libraries = kit_libraries(sorted(set(unit_cells) | set(mutant_cells)))
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    print(f"mutant_equiv: {name}: {mutant} against {pool[unit]}")

    # Build both sides
    gold = netlist(unit, unit_files, libraries, folder, "gold", timeout)
    gate = netlist(name, mutant_files, libraries, folder, "gate", timeout)
    if not gold or not gate:
        return False
    if gold[1] != gate[1]:
        print(f"mutant_equiv: {name}: FAIL, {gold[1]} clock gates in {unit} but {gate[1]} in the mutant")
        return False

    # Tie the test inputs and prove
    script = [f"read_liberty -lib {library}" for library in libraries]
    for (path, _), module, side in ((gold, unit, "gold"), (gate, name, "gate")):
        script += [f"read_json {path}", f"rename {module} {side}"]
        for port, value in HOLD.items():
            script += [f"delete -input {side}/{port}", f"connect -set {port} 1'b{value} {side}"]
    status = folder / "status.txt"
    script += [
        "async2sync",
        "opt_clean",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        f"equiv_simple -seq {depth}",
        f"equiv_induct -seq {depth}",
        f"tee -o {status} equiv_status",
        "equiv_status -assert",
    ]
    status.unlink(missing_ok=True)
    code = run_yosys(script, folder / "proof.ys", folder / "proof.log", timeout)
    if code is None:
        print(f"mutant_equiv: {name}: FAIL, no answer within {timeout} s")
        return False
    text = status.read_text() if status.exists() else ""
    found = re.search(r"Found (\d+) \$equiv cells", text)
    unproven = re.search(r"(\d+) are proven and (\d+) are unproven", text)
    if not code or not found or not unproven or unproven.group(2) != "0" or found.group(1) == "0":
        print(f"mutant_equiv: {name}: FAIL, not proven equal to {unit}, see {folder / 'proof.log'}")
        for line in [line for line in text.splitlines() if "Unproven $equiv" in line][:8]:
            print(f"  unproven: {line.split(': ', 1)[-1]}")
        return False
    print(f"mutant_equiv: {name}: PASS, {found.group(1)} equivalences proven with scan_en at 0")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", nargs="+", type=Path, help="mutated units, one module UNIT_mNUMBER each")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=Path("."), help="checkout that holds the RTL")
    parser.add_argument("--depth", type=int, default=2, help="cycles for equiv_simple and equiv_induct")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each Yosys run")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    args.out.mkdir(parents=True, exist_ok=True)
    failed = [mutant.stem for mutant in args.mutants
              if not prove(mutant.resolve(), args.root.resolve(), args.out.resolve(), args.depth, args.timeout)]
    if failed:
        print(f"mutant_equiv: FAIL in {' '.join(failed)}")
        sys.exit(1)
    print(f"mutant_equiv: PASS, {len(args.mutants)} mutants")


if __name__ == "__main__":
    main()
