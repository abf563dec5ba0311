#!/usr/bin/env python3
# Design description of the changed sources

import argparse
import glob
import json
import os

PATH_KEYS = {"files", "inc", "data", "spec", "model", "config", "sdc", "verilog"}

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--design", required=True, help="patched design description")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


def moved(path):
    """The path in the patched copy where the copy holds it, else as it is."""
    if glob.glob(os.path.join(args.source, path)):
        return os.path.join(args.source, path)
    return path


def rewrite(value, key=None):
    if isinstance(value, dict):
        return {name: rewrite(item, name) for name, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, key) for item in value]
    if isinstance(value, str) and key in PATH_KEYS:
        return moved(value)
    return value


with open(args.design) as handle:
    design = json.load(handle)
design = rewrite(design)

# Point every bench run at the patched cases
bench = design.get("bench") or {}
cases = [path for path in bench.get("data", []) if path.endswith("tests/cases")]
if cases:
    bench["plusargs"] = [f"{run} +cases={cases[0]}" for run in bench.get("plusargs", [])]

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design: wrote {args.output} from {args.design}")
