#!/usr/bin/env python3
# Sign-off excerpts from a make signoff log

import argparse
import os
import re
import sys

COMMANDS = {
    "modulator": "signoff run signoff/modulator.toml",
    "harz_tsp": "signoff run signoff/harz_tsp.toml",
    "modulator_eco": "signoff run signoff/modulator_eco.toml --out build/eco/signoff/modulator",
    "harz_tsp_eco": "signoff run signoff/harz_tsp_eco.toml --out build/eco/signoff/harz_tsp",
    "harz_tsp_a1": "signoff run signoff/harz_tsp_a1.toml -j 8 --out build/a1/signoff/harz_tsp",
}
VERDICT = re.compile(r"^(PASS|FAIL|N/A|ERROR|OPEN)\s")
CHECK_LINE = re.compile(r"^(== check|== eco|== a1|PASS |FAIL |check-[a-z0-9-]+: |checks: |checks-a1: |scan shift: |"
                        r"four-state |flat: |floorplan|check_tm2: |em: |antenna: |signoff: |views: |base: |touched: |"
                        r"check-fill-timing |fill: \w+ (PASS|FAIL) |== power)")

# Slack of each partition port, which the port budget table carries
PORT_LINE = re.compile(r"^flat: u_mod\d \S+\s+setup ")

parser = argparse.ArgumentParser()
parser.add_argument("log", help="output of make signoff")
parser.add_argument("--commit", required=True)
parser.add_argument("--flags", default="--release")
parser.add_argument("--out", default="runs/signoff")
args = parser.parse_args()

with open(args.log) as handle:
    lines = [line.rstrip("\n") for line in handle]

# Take excerpts only of a run on this commit with nothing uncommitted
described = [line.split()[2] for line in lines if line.startswith("signoff: commit ")]
if len(described) != 1:
    sys.exit(f"excerpt: FAIL, {len(described)} commit lines in {args.log}, expected 1")
if described[0].endswith("-dirty"):
    sys.exit(f"excerpt: FAIL, {args.log} comes from a checkout with uncommitted changes ({described[0]})")
if not described[0].startswith(args.commit) and not args.commit.startswith(described[0]):
    sys.exit(f"excerpt: FAIL, {args.log} comes from commit {described[0]}, not {args.commit}")

# Split the sign-off runs at their verdict lines
head = f"from make signoff on commit {args.commit} in a clean checkout, written by flow/excerpt.py"
segment = []
written = set()
last = 0
for number, line in enumerate(lines):
    if VERDICT.match(line) or line.startswith("figures:"):
        segment.append(line)
    match = re.match(r"^SIGNOFF (PASS|FAIL) (\S+?)(:|$| )", line)
    if match:
        name = match.group(2)
        if name in COMMANDS and len(segment) > 5:
            with open(os.path.join(args.out, f"{name}.txt"), "w") as out:
                out.write(f"# {COMMANDS[name]} {args.flags}, {head}\n")
                out.write("\n".join(segment + [line]) + "\n")
            written.add(name)
            print(f"excerpt: {name}, {len(segment)} lines")
            last = number
        segment = []

missing = sorted(set(COMMANDS) - written)
if missing:
    sys.exit(f"excerpt: FAIL, no sign-off verdict in {args.log} for {', '.join(missing)}")

# Keep the project's own checks that follow the sign-off runs
checks = [line for line in lines[last + 1:] if CHECK_LINE.match(line) and not PORT_LINE.match(line)]
if not checks:
    sys.exit(f"excerpt: FAIL, no project check after the sign-off runs in {args.log}")
with open(os.path.join(args.out, "checks.txt"), "w") as out:
    out.write(f"# project checks of make signoff, {head}\n")
    out.write("\n".join(checks) + "\n")
print(f"excerpt: project checks, {len(checks)} lines")
