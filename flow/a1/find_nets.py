#!/usr/bin/env python3
# Nets of the OUTFMT change in the signed-off top netlist

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="signed-off top netlist")
parser.add_argument("--lib", required=True, help="cell Liberty, for the cells' functions")
parser.add_argument("--tcl", required=True, help="nets and pins for the edit, as Tcl")
parser.add_argument("--report", required=True)
args = parser.parse_args()

MAX_FANOUT = 8
OUTPUTS = ("X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK")


def note(text):
    print(f"a1: {text}", flush=True)


# Output functions of the kit's cells
functions = defaultdict(dict)
library = open(args.lib).read()
for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", library):
    end = library.find("\n  cell (", cell.end())
    body = library[cell.end():end if end > 0 else len(library)]
    for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
        function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
        if function:
            functions[cell.group(1)][pin.group(1)] = function.group(1)

# Cells, drivers and loads of the flat netlist
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
cells = {}
driver = {}
loads = defaultdict(list)
for match in instance.finditer(open(args.netlist).read()):
    master, name = match.group(1), match.group(2).strip()
    pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in functions[master] or pin in OUTPUTS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))
note(f"read {len(cells)} cells of {args.netlist}")


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def register(pattern):
    """The one flop whose name, without escapes, matches the pattern."""
    found = [name for name, (master, _) in cells.items()
             if re.fullmatch(pattern, plain(name)) and master.startswith("sg13g2_sdf")]
    if len(found) != 1:
        sys.exit(f"a1: {len(found)} flops match {pattern}")
    return found[0]


def output_net(name):
    master, pins = cells[name]
    return pins["Q"]


# Host request registers, the variables of the decode
variables = [f"u_spi_slave.host_addr[{bit}]" for bit in range(15)] + ["u_spi_slave.host_req", "u_spi_slave.host_write"]
sources = []
for name in variables:
    flop = register(re.escape(name) + r"\$_\w+")
    if "_PN1" in flop:
        sys.exit(f"a1: {flop} holds its complement")
    sources.append(output_net(flop))
size = 1 << len(sources)
mask = (1 << size) - 1
value = {}
for index, net in enumerate(sources):
    pattern = ((1 << (1 << index)) - 1) << (1 << index)
    width = 2 << index
    while width < size:
        pattern |= pattern << width
        width *= 2
    value[net] = pattern & mask


def evaluate(net, depth=0):
    """Truth table of a net over the request registers, or None."""
    if net in value:
        return value[net]
    value[net] = None
    if net not in driver or depth > 40:
        return None
    name, pin = driver[net]
    master, pins = cells[name]
    function = functions[master].get(pin, "")
    if not function or "IQ" in function or "CLK" in function:
        return None
    inputs = {}
    for other, other_net in pins.items():
        if other == pin or other in functions[master]:
            continue
        result = evaluate(other_net, depth + 1)
        if result is None:
            return None
        inputs[other] = result
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    value[net] = eval(expression, {}, inputs) & mask
    return value[net]


for net in list(driver):
    evaluate(net)
decoded = {net: table for net, table in value.items() if table is not None and net not in sources}
note(f"{len(decoded)} nets decode the host request alone")


def cube(literals):
    table = mask
    for index, level in literals.items():
        table &= value[sources[index]] if level else ~value[sources[index]] & mask
    return table


REQ, WRITE = 15, 16
in_registers = {bit: 0 for bit in range(8, 15)}
wanted = {
    "upper_zero": cube({bit: 0 for bit in range(4, 8)}),
    "addr0_low": cube({0: 0}),
    "addr1_low": cube({1: 0}),
    "register_write": cube({REQ: 1, WRITE: 1, **in_registers}),
    "register_access": cube({REQ: 1, **in_registers}),
}


def fanout(net):
    return len(loads[net])


# Take the existing net of each function with the most room for a load.
# An address bit's complement that no net gives comes from a spare inverter
# on the bit's register.
inverted = {"addr0_low": 0, "addr1_low": 1}
found = {}
invert = {}
lines = []
for role, table in wanted.items():
    candidates = sorted((net for net, other in decoded.items() if other == table), key=lambda net: (fanout(net), net))
    candidates = [net for net in candidates if fanout(net) < MAX_FANOUT]
    if candidates:
        found[role] = candidates[0]
        lines.append(f"{role:16} {plain(candidates[0]):24} {fanout(candidates[0])} loads, {len(candidates) - 1} other nets alike")
    elif role in inverted and fanout(sources[inverted[role]]) < MAX_FANOUT:
        invert[role] = sources[inverted[role]]
        lines.append(f"{role:16} spare inverter on {plain(invert[role])}, {fanout(invert[role])} loads")
    else:
        sys.exit(f"a1: no net of the signed-off netlist gives {role} with room for a load")
found["addr2"] = sources[2]
found["addr3"] = sources[3]
found["write_data"] = output_net(register(r"u_spi_slave\.host_wdata\[0\]\$_\w+"))
for role in ("addr2", "addr3", "write_data"):
    if fanout(found[role]) >= MAX_FANOUT:
        sys.exit(f"a1: {role} net {plain(found[role])} has no room for a load")
    lines.append(f"{role:16} {plain(found[role]):24} {fanout(found[role])} loads")

# Read-back register and its D net
read_flop = register(r"u_reg_file\.access_register_value\[0\]\$_\w+")
read_net = cells[read_flop][1]["D"]
lines.append(f"{'read flop':16} {plain(read_flop)} D {plain(read_net)}")


def behind_buffers(net):
    """The net in front of any buffers that drive this one."""
    for _ in range(16):
        if net not in driver:
            break
        name, pin = driver[net]
        if not re.fullmatch(r"sg13g2_buf_\d+", cells[name][0]):
            break
        net = cells[name][1]["A"]
    return net


# MSB load select of each output stage: the one pin in front of the DAC
# register's D pin that reads the saturated sample's sign
msb = {}
for side in ("i", "q"):
    flop = register(rf"u_output_stage_{side}\.dac_code\[15\]\$_\w+")
    sign = output_net(register(rf"u_output_stage_{side}\.saturated\[15\]\$_\w+"))
    front = [cells[flop][1]["D"]]
    hits = []
    seen = set()
    for _ in range(4):
        following = []
        for net in front:
            if net in seen or net not in driver:
                continue
            seen.add(net)
            name, pin = driver[net]
            master, pins = cells[name]
            if master.startswith("sg13g2_sdf"):
                continue
            for other, other_net in pins.items():
                if other in functions[master] or other in OUTPUTS:
                    continue
                if behind_buffers(other_net) == sign:
                    hits.append((name, other, other_net))
                else:
                    following.append(other_net)
        front = following
    if len(hits) != 1:
        sys.exit(f"a1: the sign of output stage {side} reaches its MSB register by {len(hits)} pins")
    msb[side] = hits[0]
    lines.append(f"{'msb ' + side:16} {plain(hits[0][0])}/{hits[0][1]} reads {plain(hits[0][2])}")

# Resets of the register file's flops on the free clock, for the new register.
# Flops without a reset have RESET_B on a tie cell, which is no reset.
def tied(net):
    return net in driver and cells[driver[net][0]][0].startswith("sg13g2_tie")


resets = sorted({cells[name][1]["RESET_B"] for name in cells
                 if plain(name).startswith("u_reg_file.") and cells[name][0].startswith("sg13g2_sdfrbpq")
                 and not plain(name).startswith(("u_reg_file.access_", "u_reg_file.tb_fn"))
                 and not tied(cells[name][1]["RESET_B"])})
if not resets:
    sys.exit("a1: no flop of the register file has a reset net")
lines.append(f"{'resets':16} {len(resets)} nets")


def tcl(name):
    return "{" + plain(name) + "}" if name.startswith("\\") else name


def odb(name):
    """The name as the database holds it: escaped brackets, no leading backslash."""
    text = name.lstrip("\\")
    return "{" + re.sub(r"(?<!\\)([\[\]])", r"\\\1", text) + "}" if name.startswith("\\") else name


with open(args.tcl, "w") as out:
    out.write("set a1_nets [dict create \\\n")
    for role, net in found.items():
        out.write(f"    {role} {odb(net)} \\\n")
    out.write("]\n")
    out.write("set a1_invert [dict create \\\n")
    for role, net in invert.items():
        out.write(f"    {role} {odb(net)} \\\n")
    out.write("]\n")
    out.write(f"set a1_read_flop {odb(read_flop)}\n")
    out.write("set a1_msb [dict create \\\n")
    for side, (name, pin, net) in msb.items():
        out.write(f"    {side} [list {odb(name)} {pin}] \\\n")
    out.write("]\n")
    out.write("set a1_resets [list " + " ".join(odb(net) for net in resets) + "]\n")
with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
for line in lines:
    note(line)
note(f"wrote {args.tcl}")
