#!/usr/bin/env python3
# Scan shift simulation

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import pending

BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOPS = re.compile(r"sg13g2_df\w+$")
SPARE = re.compile(r"(^|/)spare_(lane|g)\d+_")
TIES = re.compile(r"sg13g2_tie(lo|hi)$")
SCAN_MUXES = re.compile(r"sg13g2_mux2_1$")
LATCHES = re.compile(r"sg13g2_dl\w+$")
CLOCK_MUXES = re.compile(r"sg13g2_mux2_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
PASS_PINS = {"sg13g2_IOPadIn": ("pad", "p2c")}


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


class Index:
    """Connectivity of one module of the netlist."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.modules = modules
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net
        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find

        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.pins = []
        for position, (cell, name, pins) in enumerate(module.instances):
            if cell in modules:
                sub = modules[cell]
                directions = {bit: sub.direction[port] for port in sub.ports for bit in sub.bits(port)}
            elif cell in cells:
                directions = cells[cell]
            elif cell.startswith("bondpad"):
                directions = {}
            else:
                raise ChainError("no model gives the pins of cell %s (instance %s)" % (cell, name))
            named = {}
            for pin, bits in pins.items():
                if cell in modules:
                    names = modules[cell].bits(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = ["%s[%d]" % (pin, len(bits) - 1 - index) for index in range(len(bits))]
                if len(names) != len(bits):
                    raise ChainError("instance %s: pin %s has %d bits, %d connected" % (name, pin, len(names), len(bits)))
                direction = directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin), "inout"))
                for bit_name, net in zip(names, bits):
                    if net.startswith("1'b"):
                        named[bit_name] = net
                        continue
                    net = find(net)
                    named[bit_name] = net
                    if directions.get(re.sub(r"\[\d+\]$", "", bit_name)) == "output" or direction == "output":
                        self.driver[net] = (position, bit_name)
                    else:
                        self.loads[net].append((position, bit_name))
            self.pins.append(named)
        self.inputs = {find(bit) for port in module.ports if module.direction.get(port) == "input"
                       for bit in module.bits(port)}
        self.outputs = {find(bit): bit for port in module.ports if module.direction.get(port) == "output"
                        for bit in module.bits(port)}
        self.clock_memo = {}

    def cell(self, position):
        return self.module.instances[position][0]

    def name(self, position):
        return self.module.instances[position][1]

    def net(self, position, pin):
        net = self.pins[position].get(pin)
        if net is None:
            raise ChainError("%s: pin %s of %s is not connected" % (self.module.name, pin, self.name(position)))
        return net

    def terminals(self, start):
        """Scan pins reached from a net through buffers and inverters."""
        found = []
        seen = set()
        queue = [(start, 0)]
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and self.outputs[net].startswith("scan_out["):
                found.append(("port", self.outputs[net], parity))
            for position, pin in self.loads.get(net, []):
                cell = self.cell(position)
                if BUFFERS.match(cell) and pin == "A":
                    queue.append((self.net(position, "X"), parity))
                elif INVERTERS.match(cell) and pin == "A":
                    queue.append((self.net(position, "Y"), parity ^ 1))
                elif cell.startswith("sg13g2_IOPadOut") and pin == "c2p":
                    queue.append((self.net(position, "pad"), parity))
                elif cell in PASS_PINS and pin == PASS_PINS[cell][0]:
                    queue.append((self.net(position, PASS_PINS[cell][1]), parity))
                elif SCAN_FLOPS.match(cell) and pin == "SCD":
                    found.append(("flop", position, parity))
                elif SCAN_MUXES.match(cell) and pin == "A1" and self.muxed_flop(position) is not None:
                    found.append(("flop", self.muxed_flop(position), parity))
                elif LATCHES.match(cell) and pin == "D":
                    found.append(("latch", position, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (position, pin), parity))
        return found

    def muxed_flop(self, position):
        """The plain flop whose D pin is fed by this multiplexer alone, which
        makes the pair a scan cell of a later change."""
        loads = self.loads.get(self.net(position, "X"), [])
        if len(loads) == 1 and PLAIN_FLOPS.match(self.cell(loads[0][0])) and loads[0][1] == "D":
            return loads[0][0]
        return None

    def clock_phase(self, net, reference):
        """Polarity of a clock net against the reference input port."""
        key = (net, reference)
        if key in self.clock_memo:
            return self.clock_memo[key]
        parity = 0
        path = net
        for _ in range(10000):
            if net in self.inputs:
                if plain(net) != reference:
                    raise ChainError("%s: clock net %s comes from port %s, not %s" % (self.module.name, path, net, reference))
                self.clock_memo[key] = parity
                return parity
            if net not in self.driver:
                raise ChainError("%s: clock net %s has no driver" % (self.module.name, net))
            position, pin = self.driver[net]
            cell = self.cell(position)
            if BUFFERS.match(cell):
                net = self.net(position, "A")
            elif INVERTERS.match(cell):
                net = self.net(position, "A")
                parity ^= 1
            elif cell in PASS_PINS:
                net = self.net(position, PASS_PINS[cell][0])
            elif CLOCK_GATES.match(cell):
                net = self.net(position, "CLK")
            elif CLOCK_MUXES.match(cell):
                answers = []
                for side in ("A0", "A1"):
                    try:
                        answers.append(self.clock_phase(self.net(position, side), reference))
                    except ChainError:
                        pass
                if len(answers) != 1:
                    raise ChainError("%s: clock mux %s does not select exactly one path to %s"
                                     % (self.module.name, self.name(position), reference))
                parity ^= answers[0]
                self.clock_memo[key] = parity
                return parity
            else:
                raise ChainError("%s: clock net %s passes through %s (%s)" % (self.module.name, path, self.name(position), cell))
        raise ChainError("%s: clock net %s loops" % (self.module.name, path))


def trace(indexes, module_name, chain, reference):
    """Follow chain k from scan_in[k] to scan_out[k] of one module."""
    index = indexes[module_name]
    start = index.find("scan_in[%d]" % chain)
    if start not in index.inputs:
        raise ChainError("%s has no input scan_in[%d]" % (module_name, chain))
    elements = []
    visited = set()
    net = start
    parity = 0
    while True:
        found = index.terminals(net)
        if not found:
            raise ChainError("%s chain %d: net %s after %d elements reaches no scan pin"
                             % (module_name, chain, plain(net), len(elements)))
        if len(found) > 1:
            names = [plain(index.name(item[1][0] if item[0] == "block" else item[1])) if item[0] != "port" else item[1]
                     for item in found]
            raise ChainError("%s chain %d: net %s branches to %s" % (module_name, chain, plain(net), ", ".join(names)))
        kind, where, flip = found[0]
        parity ^= flip
        if kind == "port":
            if where != "scan_out[%d]" % chain:
                raise ChainError("%s chain %d ends at port %s" % (module_name, chain, where))
            return elements, parity
        position = where[0] if kind == "block" else where
        if position in visited:
            raise ChainError("%s chain %d loops at %s" % (module_name, chain, plain(index.name(position))))
        visited.add(position)
        name = plain(index.name(position))
        if kind == "flop":
            phase = index.clock_phase(index.net(position, "CLK"), reference)
            elements.append(("flop", name, phase))
            net = index.net(position, "Q")
        elif kind == "latch":
            phase = index.clock_phase(index.net(position, "GATE_N"), reference)
            elements.append(("latch", name, phase))
            net = index.net(position, "Q")
        else:
            inner = int(re.search(r"\[(\d+)\]", where[1]).group(1))
            if inner != chain:
                raise ChainError("%s chain %d enters %s at %s" % (module_name, chain, name, where[1]))
            cell = index.cell(position)
            phase = index.clock_phase(index.net(position, "clk"), reference)
            inside, inner_parity = trace(indexes, cell, chain, "clk")
            parity ^= inner_parity
            elements.append(("block", name, phase, inside))
            net = index.net(position, "scan_out[%d]" % chain)


def flatten(elements, phase=0):
    for element in elements:
        if element[0] == "block":
            yield from flatten(element[3], phase ^ element[2])
        else:
            yield element[0], element[1], phase ^ element[2]


def shift_cycles(elements):
    # Count clock edges, the rising ones even. The bench drives scan_in a
    # quarter period after edge 0 and samples scan_out three quarters of a
    # period after a rising edge, so a value out at edge E is seen E // 2
    # cycles later.
    edge = 0
    for kind, _, inverted in flatten(elements):
        if kind == "flop":
            edge += 1
            if edge % 2 != inverted:
                edge += 1
        elif edge % 2 == inverted:
            edge += 1
    return edge // 2


def report_chains(path):
    chains = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) from", line)
            if match:
                chain = int(match.group(1))
                chains[chain] = []
            elif line.startswith("  ") and chain is not None and not line.strip().startswith("to "):
                chains[chain].append(plain(line.strip().replace("lockup ", "")))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--chains", type=int, default=3)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, run with the file list in place")
    parser.add_argument("--extra", type=int, default=400)
    options = parser.parse_args()
    verdicts = pending.Verdicts("scan shift")

    # Read both netlists and the cells' pins
    print("scan: top netlist %s" % options.top_netlist, flush=True)
    print("scan: partition netlist %s" % options.partition_netlist, flush=True)
    for path in [options.top_netlist, options.partition_netlist] + options.models:
        if not os.path.exists(path):
            verdicts.item("scan_shift_inputs", False, "missing %s" % path)
            return verdicts.finish()
    try:
        modules = netlist.read([options.partition_netlist, options.top_netlist])
        cells = netlist.pin_directions([path for path in options.models if path.endswith(".v")])
        indexes = {name: Index(module, cells, modules) for name, module in modules.items()}
    except (netlist.NetlistError, ChainError) as error:
        verdicts.item("scan_shift_inputs", False, str(error))
        return verdicts.finish()
    for name in ("harz_tsp", "modulator"):
        if name not in modules:
            verdicts.item("scan_shift_inputs", False, "no module %s in the netlists" % name)
            return verdicts.finish()

    # Trace every chain through the top and the four partitions
    flow_reports = {}
    for level, path in (("harz_tsp", options.top_report), ("modulator", options.partition_report)):
        flow_reports[level] = report_chains(path) if os.path.exists(path) else None
    lengths = {}
    traced_chains = []
    for chain in range(options.chains):
        key = "scan_shift_chain%d_trace" % chain
        try:
            elements, parity = trace(indexes, "harz_tsp", chain, "core_clk")
        except ChainError as error:
            verdicts.item(key, False, str(error))
            continue
        traced_chains.append(elements)
        flops = sum(1 for kind, _, _ in flatten(elements) if kind == "flop")
        latches = sum(1 for kind, _, _ in flatten(elements) if kind == "latch")
        falling = sum(1 for kind, _, inverted in flatten(elements) if kind == "flop" and inverted)
        blocks = [element[1] for element in elements if element[0] == "block"]
        lengths[chain] = (shift_cycles(elements), parity)
        verdicts.item(key, True, "%d flops (%d on the falling edge), %d latches, through %s, %d cycles%s"
                      % (flops, falling, latches, " ".join(blocks) or "no partition", lengths[chain][0],
                         ", inverted" if parity else ""))

        # Compare the order with the chain reports written by the stitching
        key = "scan_shift_chain%d_report" % chain
        if flow_reports["harz_tsp"] is None or flow_reports["modulator"] is None:
            verdicts.item(key, False, "chain report missing: %s or %s" % (options.top_report, options.partition_report))
            continue
        expected = []
        for name in flow_reports["harz_tsp"].get(chain, []):
            if name in blocks:
                expected += flow_reports["modulator"].get(chain, [])
            else:
                expected.append(name)
        traced = [name for _, name, _ in flatten(elements)]
        if traced == expected:
            verdicts.item(key, True, "order matches the flow's chain reports (%d elements)" % len(traced))
        else:
            at = next((i for i, (a, b) in enumerate(zip(traced, expected)) if a != b), min(len(traced), len(expected)))
            verdicts.item(key, False, "netlist has %d elements, reports %d; first difference at %d: %s against %s"
                          % (len(traced), len(expected), at, traced[at] if at < len(traced) else "end",
                             expected[at] if at < len(expected) else "end"))

    # List the registers that no chain passes through; only spare flops may
    # stay off the chains
    if len(traced_chains) == options.chains:
        off = []
        idle = set()
        for module_name, path in (("harz_tsp", ""), ("modulator", None)):
            index = indexes[module_name]
            registers = {plain(index.name(position)) for position in range(len(index.module.instances))
                         if SCAN_FLOPS.match(index.cell(position)) or PLAIN_FLOPS.match(index.cell(position))}
            # A spare stays off the chains only while its scan enable, or
            # the D pin of a flop without scan, is tied off
            for position in range(len(index.module.instances)):
                cell = index.cell(position)
                if SPARE.search(plain(index.name(position))) and (SCAN_FLOPS.match(cell) or PLAIN_FLOPS.match(cell)):
                    net = index.pins[position].get("SCE" if SCAN_FLOPS.match(cell) else "D", "")
                    driver = index.driver.get(net)
                    if net.startswith("1'b") or (driver and TIES.match(index.cell(driver[0]))):
                        idle.add(plain(index.name(position)))
            if module_name == "harz_tsp":
                seen = {element[1] for elements in traced_chains for element in elements if element[0] == "flop"}
                off += sorted(registers - seen)
                continue
            blocks = sorted({element[1] for elements in traced_chains for element in elements if element[0] == "block"})
            if not blocks:
                verdicts.item("scan_shift_registers", False, "no chain passes through a partition")
                break
            for block in blocks:
                seen = {element[1] for elements in traced_chains for top in elements
                        if top[0] == "block" and top[1] == block for element in flatten(top[3]) if element[0] == "flop"}
                off += ["%s/%s" % (block, name) for name in sorted(registers - seen)]
        else:
            spares = [name for name in off if name.split("/")[-1] in idle]
            others = [name for name in off if name.split("/")[-1] not in idle]
            verdicts.item("scan_shift_registers", not others,
                          "%d registers off the chains, %d of them idle spares with their scan input tied%s"
                          % (len(off), len(spares), ": " + " ".join(others[:5]) if others else ""))

    # Take a broken chain's length from the reports, so that the simulation
    # still shows what the broken chain does
    for chain in range(options.chains):
        if chain not in lengths and flow_reports["harz_tsp"] and flow_reports["modulator"]:
            count = sum(len(flow_reports["modulator"].get(chain, [])) if name.startswith("u_mod") else
                        0 if name.startswith("scan_lockup") else 1 for name in flow_reports["harz_tsp"].get(chain, []))
            lengths[chain] = (count, 0)
            print("scan: chain %d length %d taken from the chain reports" % (chain, count), flush=True)
    if len(lengths) != options.chains:
        verdicts.item("scan_shift_simulation", False, "no length known for every chain")
        return verdicts.finish()

    # Write the file list and the bench's arguments
    os.makedirs(options.work, exist_ok=True)
    stub = os.path.join(options.work, "bondpad_stub.v")
    with open(stub, "w") as handle:
        handle.write("// Bond pad, no function\nmodule bondpad_70x70 (pad);\n  inout pad;\nendmodule\n")
    with open(os.path.join(options.work, "files.f"), "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in [options.bench, stub] + options.models + [options.partition_netlist, options.top_netlist]:
            handle.write(os.path.abspath(path) + "\n")
    plusargs = ["+chains=%d" % options.chains, "+extra=%d" % options.extra]
    for chain, (length, parity) in sorted(lengths.items()):
        plusargs += ["+length%d=%d" % (chain, length), "+invert%d=%d" % (chain, parity)]

    # Shift through every chain
    command = options.sim + " " + " ".join(plusargs)
    print("scan: %s" % command, flush=True)
    log_path = os.path.join(options.work, "sim.log")
    results = {}
    reset_faults = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line.rstrip(), flush=True)
            match = re.match(r"scan_shift_tb: chain (\d+) (PASS|FAIL) (.*)", line)
            if match:
                results[int(match.group(1))] = (match.group(2) == "PASS", match.group(3).strip())
            if line.startswith("scan_shift_tb: reset FAIL"):
                reset_faults.append(line.split("FAIL", 1)[1].strip())
        code = process.wait()
    verdicts.item("scan_shift_run", code == 0, "simulator exit %d, log %s" % (code, log_path))
    verdicts.item("scan_shift_reset_rule", code == 0 and not reset_faults,
                  reset_faults[0] if reset_faults else "rst_n changed only away from the rising edges of core_clk")
    for chain in range(options.chains):
        passed, text = results.get(chain, (False, "no result in %s" % log_path))
        verdicts.item("scan_shift_chain%d" % chain, passed, text)
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
