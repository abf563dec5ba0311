#!/usr/bin/env python3
# Four-state simulation of the chip outputs

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending

ITEMS = ["spi_read", "dac_clk", "dac_i", "dac_q", "spi_miso", "scan_out"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rtl", "netlist"])
    parser.add_argument("--design", nargs="+", required=True, help="RTL files, or the top and partition netlists")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, run with the file list in place")
    options = parser.parse_args()
    verdicts = pending.Verdicts("four-state %s" % options.level)

    # Write the file list
    print("xprop: %s of %s" % (options.level, " ".join(options.design) if options.level == "netlist"
                                else "%d RTL files" % len(options.design)), flush=True)
    missing = [path for path in [options.bench] + options.models + options.design if not os.path.exists(path)]
    if missing:
        verdicts.item("xprop_%s_inputs" % options.level, False, "missing %s" % " ".join(missing))
        return verdicts.finish()
    os.makedirs(options.work, exist_ok=True)
    stub = os.path.join(options.work, "bondpad_stub.v")
    with open(stub, "w") as handle:
        handle.write("// Bond pad, no function\nmodule bondpad_70x70 (pad);\n  inout pad;\nendmodule\n")
    with open(os.path.join(options.work, "files.f"), "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in [options.bench, stub] + options.models + options.design:
            handle.write(os.path.abspath(path) + "\n")

    # Run from an unknown start and collect each output's verdict
    print("xprop: %s" % options.sim, flush=True)
    log_path = os.path.join(options.work, "sim.log")
    results = {}
    first_error = ""
    with open(log_path, "w") as log:
        process = subprocess.Popen(options.sim, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("xprop_tb:"):
                print(line.rstrip(), flush=True)
            elif not first_error and re.search(r"\berror\b", line, re.I):
                first_error = line.strip()
            match = re.match(r"xprop_tb: (\w+) (PASS|FAIL) (.*)", line)
            if match:
                results[match.group(1)] = (match.group(2) == "PASS", match.group(3).strip())
        code = process.wait()
    verdicts.item("xprop_%s_run" % options.level, code == 0, "simulator exit %d, log %s%s"
                  % (code, log_path, ", first error: " + first_error if first_error else ""))
    for item in ITEMS:
        passed, text = results.get(item, (False, "no result in %s" % log_path))
        verdicts.item("xprop_%s_%s" % (options.level, item), passed, text)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
