#!/usr/bin/env python3
# Functional patch from the signed-off netlist to the new one

import argparse
import hashlib
import itertools
import json
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXHAUSTIVE_LIMIT = 20
MUX = ("sg13g2_mux2_1", "X")
TABLE_LIMIT = 8
FUNCTIONAL_HOLD = {"scan_en": 0, "test_mode": 0}
IGNORED_OUTPUTS = re.compile(r"^scan_out")
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
SPARE = re.compile(r"^spare_lane(\d+)_")
LOCKUP = re.compile(r"^scan_lockup_")
COMPARED_PINS = ("D", "RESET_B", "SET_B", "GATE")


def note(text):
    print(f"patch: {text}", flush=True)


# Liberty functions

def python_expression(text):
    """Turn a Liberty function into a Python expression on bit vectors."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[()!*+^&|']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            take()
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return expression()


class Library:
    def __init__(self, path):
        self.cells = {}
        text = open(path).read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)),
                    "clock_gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^ {4}\}", body, re.M | re.S):
                name, block = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", block)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(name)
                elif direction.group(1) == "output":
                    cell["outputs"][name] = function.group(1) if function else None
            cell["code"] = {}
            if not cell["sequential"]:
                for name, function in cell["outputs"].items():
                    if function is not None:
                        cell["code"][name] = compile(f"({python_expression(function)}) & MASK", name, "eval")
            self.cells[match.group(1)] = cell

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return "box"
        if cell["sequential"]:
            return "register"
        if not cell["outputs"]:
            return "physical"
        return "logic"

    def table(self, master, output):
        """Truth table of one output over the sorted input pins, for matching spares."""
        cell = self.cells[master]
        inputs = sorted(cell["inputs"])
        code = cell["code"].get(output)
        if code is None:
            return None
        rows = []
        for values in itertools.product((0, 1), repeat=len(inputs)):
            rows.append(eval(code, {"MASK": 1}, {"v": dict(zip(inputs, values))}))
        return tuple(inputs), tuple(rows)


# Verilog netlists

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(expression, widths):
    """The single bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result += bits(part, widths)
        return result
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ_]+)", expression)
    if constant:
        digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return ["1'b1" if digit == "1" else "1'b0" for digit in digits]
    select = re.fullmatch(r"(%s)\s*\[\s*(\d+)\s*\]" % IDENTIFIER, expression)
    if select:
        return [f"{clean(select.group(1))}[{select.group(2)}]"]
    select = re.fullmatch(r"(%s)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]" % IDENTIFIER, expression)
    if select:
        high, low = int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{clean(select.group(1))}[{index}]" for index in range(high, low + step, step)]
    name = clean(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        widths = {}
        aliases = []
        text = strip_comments(open(path).read())
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
        for statement in statements:
            statement = statement.strip()[:-1].strip()
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                for name in re.findall(IDENTIFIER, declaration.group(4)):
                    name = clean(name)
                    if declaration.group(2) is not None:
                        widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if declaration.group(1) in ("input", "output"):
                        names = bits(name, widths)
                        (self.inputs if declaration.group(1) == "input" else self.outputs).extend(names)
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                aliases.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"^(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), statement, re.S)
            if not instance:
                continue
            master, name = clean(instance.group(1)), clean(instance.group(2))
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
                connection = bits(expression, widths)
                if len(connection) == 1:
                    pins[pin] = connection[0]
                else:
                    for index, net in enumerate(reversed(connection)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = {"master": master, "pins": pins}
        for left, right in aliases:
            for target, source in zip(bits(left, widths), bits(right, widths)):
                self.cells[f"assign:{target}"] = {"master": "assign", "pins": {"A": source, "X": target}}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if self.is_output(cell["master"], pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)

    def is_output(self, master, pin):
        if master == "assign":
            return pin == "X"
        cell = self.library.cells.get(master)
        if cell is None:
            return bool(BOX_OUTPUT.match(pin))
        return pin in cell["outputs"]

    def kind(self, name):
        master = self.cells[name]["master"]
        return "logic" if master == "assign" else self.library.kind(master)


BOX_OUTPUT = re.compile(r"^A_DOUT")


def register_key(name):
    return name.split("$")[0]


def clock_root(netlist, net):
    """The port or clock gate behind a clock net, past the tree's buffers and
    inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return ("port", net)
        cell = netlist.cells[driver[0]]
        inputs = [input_net for pin, input_net in cell["pins"].items() if not netlist.is_output(cell["master"], pin)]
        if netlist.kind(driver[0]) != "logic" or len(inputs) != 1:
            return ("cell", driver[0])
        net = inputs[0]
    return ("loop", net)


# Bit-parallel simulation with sources shared between both netlists

def source_pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.sources = {}
        for port in netlist.inputs:
            base = port.split("[")[0]
            self.sources[port] = f"port:{port}" if base not in FUNCTIONAL_HOLD else f"const:{FUNCTIONAL_HOLD[base]}"
        for name, cell in netlist.cells.items():
            kind = netlist.kind(name)
            for pin, net in cell["pins"].items():
                if not netlist.is_output(cell["master"], pin):
                    continue
                if kind == "register":
                    self.sources[net] = f"reg:{register_key(name)}" + ("" if pin == "Q" else f"/{pin}")
                elif kind == "box":
                    self.sources[net] = f"box:{name}/{pin}"
        self.sources["1'b0"] = "const:0"
        self.sources["1'b1"] = "const:1"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.sources.get(current)
            if key is not None:
                self.values[current] = {"const:0": 0, "const:1": MASK}.get(key) if key.startswith("const:") \
                    else source_pattern(key)
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell = self.netlist.cells[driver[0]]
            inputs = [net for pin, net in cell["pins"].items() if not self.netlist.is_output(cell["master"], pin)]
            waiting = [net for net in inputs if net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = self.evaluate(driver[0], driver[1], lambda net: self.values[net])
            stack.pop()
        return self.values[net]

    def evaluate(self, name, pin, lookup, mask=None):
        cell = self.netlist.cells[name]
        if cell["master"] == "assign":
            return lookup(cell["pins"]["A"])
        library_cell = self.netlist.library.cells[cell["master"]]
        code = library_cell["code"][pin]
        values = {input_pin: lookup(cell["pins"][input_pin]) for input_pin in library_cell["inputs"] if input_pin in cell["pins"]}
        return eval(code, {"MASK": MASK if mask is None else mask}, {"v": defaultdict(int, values)})

    def support(self, net, memo):
        """Source keys that a net depends on."""
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.sources.get(current)
            driver = self.netlist.driver.get(current)
            if key is not None or driver is None:
                memo[current] = frozenset() if key is None or key.startswith("const:") else frozenset([key])
                stack.pop()
                continue
            cell = self.netlist.cells[driver[0]]
            inputs = [net for pin, net in cell["pins"].items() if not self.netlist.is_output(cell["master"], pin)]
            waiting = [net for net in inputs if net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = frozenset().union(*[memo[net] for net in inputs])
            stack.pop()
        return memo[net]

    def exhaustive(self, net, assignment, size, values=None):
        """Value of a net with each source of the support running through every
        combination, as bit vectors of 2**size bits."""
        mask = (1 << (1 << size)) - 1
        values = {} if values is None else values

        def lookup(current):
            if current in values:
                return values[current]
            key = self.sources.get(current)
            if key is not None:
                if key.startswith("const:"):
                    values[current] = mask if key == "const:1" else 0
                else:
                    values[current] = assignment[key]
                return values[current]
            driver = self.netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                return 0
            values[current] = self.evaluate(driver[0], driver[1], lookup, mask) & mask
            return values[current]

        sys.setrecursionlimit(100000)
        return lookup(net)


def enumeration(keys):
    """Bit vectors that run a set of sources through every combination."""
    size = len(keys)
    total = 1 << size
    assignment = {}
    for index, key in enumerate(sorted(keys)):
        block = 1 << index
        vector = ((1 << block) - 1) << block
        length = block * 2
        while length < total:
            vector |= vector << length
            length *= 2
        assignment[key] = vector
    return assignment, size


# Locations from the DEF

def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_locations(path):
    locations = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


# Tables of the change, written as RTL for synthesis

def table_output(key, pin):
    return "t_" + re.sub(r"[\W_]+", "_", f"{key}_{pin}").strip("_")


def write_tables(path, requests):
    """One module with a case table for each request. Rows that the select
    never reaches are left at 0. The map beside it names each input's source
    and each output's register pin."""
    keys = sorted({key for request in requests for key in request["inputs"]})
    inputs = {key: f"i{index}" for index, key in enumerate(keys)}
    lines = ["// Tables of the change", "", "module eco_tables ("]
    ports = [f"  input  wire {inputs[key]}" for key in keys]
    ports += [f"  output reg  {request['output']}" for request in requests]
    lines.append(",\n".join(ports))
    lines.append(");")
    for request in requests:
        select = ", ".join(inputs[key] for key in request["inputs"])
        width = len(request["inputs"])
        lines += ["", "  always @* begin"]
        if width == 0:
            value = next(iter(request["rows"].values()), 0)
            lines.append(f"    {request['output']} = 1'b{value};")
        else:
            lines.append(f"    case ({{{select}}})")
            for row, value in sorted(request["rows"].items()):
                if value:
                    lines.append(f"      {width}'b{''.join(str(bit) for bit in row)}: {request['output']} = 1'b1;")
            lines.append(f"      default: {request['output']} = 1'b0;")
            lines.append("    endcase")
        lines.append("  end")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    with open(f"{path}.json", "w") as handle:
        json.dump({"inputs": {name: key for key, name in inputs.items()},
                   "outputs": {request["output"]: request["output"] for request in requests}}, handle, indent=1)


# The patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="signed-off netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="signed-off DEF, for locations")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--tables", required=True, help="RTL of the tables that the patch asks for")
    parser.add_argument("--tables-netlist", help="the tables, synthesized; without it the tables are written")
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    args = parser.parse_args()
    table_map = {"inputs": {}, "outputs": {}}
    if args.tables_netlist:
        with open(f"{args.tables}.json") as handle:
            table_map = json.load(handle)

    library = Library(args.lib)
    note(f"read {len(library.cells)} cells of {args.lib}")
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    note(f"signed-off netlist: {len(old.cells)} cells; new netlist: {len(new.cells)} cells")
    old_sim = Simulator(old)
    new_sim = Simulator(new)
    locations = read_locations(args.def_file)

    # Compare two nets by their sources, then over every combination of a
    # small support and on the random patterns otherwise
    old_support, new_support = {}, {}
    checked = {"exhaustive": 0, "sampled": 0, "rejected": 0}

    def differs(old_net, new_net):
        new_keys = new_sim.support(new_net, new_support)
        old_keys = old_sim.support(old_net, old_support)
        keys = new_keys | old_keys
        if len(keys) > EXHAUSTIVE_LIMIT:
            return new_keys != old_keys or old_sim.value(old_net) != new_sim.value(new_net)
        assignment, size = enumeration(keys)
        return new_sim.exhaustive(new_net, assignment, size) != old_sim.exhaustive(old_net, assignment, size)

    # Pair the registers by name and compare their inputs
    old_registers = {register_key(name): name for name in old.cells if old.kind(name) == "register"}
    new_registers = {register_key(name): name for name in new.cells if new.kind(name) == "register"}

    # Leave out what the layout put in: spares, lockup latches between clock
    # branches, and copies of clock gates that the tree builder made. A gate
    # counts as a copy only where a gate of the new netlist has its enable.
    def is_gate(netlist, name):
        return netlist.kind(name) == "register" and library.cells[netlist.cells[name]["master"]]["clock_gate"]

    new_enables = {new_sim.value(new.cells[name]["pins"]["GATE"]) for name in new.cells if is_gate(new, name)}
    layout_only = {key for key, name in old_registers.items()
                   if key not in new_registers and (SPARE.match(key) or LOCKUP.match(key) or (
                       is_gate(old, name) and old_sim.value(old.cells[name]["pins"]["GATE"]) in new_enables))}
    if layout_only:
        note(f"{len(layout_only)} registers of the layout alone left out, "
             f"{sum(1 for key in layout_only if LOCKUP.match(key))} of them lockup latches and "
             f"{sum(1 for key in layout_only if not SPARE.match(key) and not LOCKUP.match(key))} clock gate copies")
    missing = sorted(set(old_registers) - set(new_registers) - layout_only)
    if missing:
        sys.exit(f"patch: {len(missing)} registers of the signed-off netlist are gone, such as {missing[:5]}; "
                 "a removed register is not supported")
    targets = []
    for key, name in sorted(new_registers.items()):
        pins = new.cells[name]["pins"]
        if key not in old_registers:
            targets.append((key, name, "added"))
            continue
        old_pins = old.cells[old_registers[key]]["pins"]
        if any(differs(old_pins[pin], pins[pin]) for pin in COMPARED_PINS if pin in pins and pin in old_pins):
            targets.append((key, name, "changed"))
    for port in new.outputs:
        if IGNORED_OUTPUTS.match(port):
            continue
        if old_sim.value(port) != new_sim.value(port):
            sys.exit(f"patch: output {port} changes, which only a register change is supported for")
    for name, cell in new.cells.items():
        if new.kind(name) == "box":
            for pin, net in cell["pins"].items():
                if not new.is_output(cell["master"], pin) and old.cells[name]["pins"].get(pin) is not None:
                    if old_sim.value(old.cells[name]["pins"][pin]) != new_sim.value(net):
                        sys.exit(f"patch: macro input {name}/{pin} changes, which is not supported")
    changed = sum(1 for target in targets if target[2] == "changed")
    note(f"{changed} registers changed, {len(targets) - changed} added")
    if not targets:
        sys.exit("patch: the two netlists agree; nothing to patch")

    # Index the signed-off nets by value. Spares and their ties are left out,
    # and so are nets with no driver cell.
    by_value = defaultdict(list)
    for net, driver in old.driver.items():
        if driver[0] == "port" or SPARE.match(driver[0]) or LOCKUP.match(driver[0]):
            continue
        if old.kind(driver[0]) not in ("logic", "register", "box"):
            continue
        by_value[old_sim.value(net)].append(net)
    note(f"indexed {len(by_value)} values of the signed-off nets")

    # Ramp shaper centre of each lane, for choosing between equal nets
    centres = {}
    for lane in sorted({int(LANE.match(key).group(1)) for key, _, _ in targets if LANE.match(key)}):
        prefix = re.escape(def_name(f"g_lane[{lane}].u_lane.u_ramp."))
        points = [xy for name, xy in locations.items() if re.match(prefix, name)]
        centres[lane] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(net, lane):
        driver = old.driver[net][0]
        if driver == "port" or lane not in centres:
            return math.inf
        x, y = locations.get(def_name(driver), (math.inf, math.inf))
        return math.hypot(x - centres[lane][0], y - centres[lane][1])

    # A netlist that the patch copies cells from: the new synthesis, or the
    # synthesized tables of the change
    sides = {"new": (new, new_sim, new_support)}
    if args.tables_netlist:
        tables = Netlist(args.tables_netlist, library)
        tables_sim = Simulator(tables)
        for port, key in table_map["inputs"].items():
            tables_sim.sources[port] = key
        sides["tables"] = (tables, tables_sim, {})

    def same_function(side, net, old_net):
        netlist, sim, support = sides[side]
        side_keys = sim.support(net, support)
        old_keys = old_sim.support(old_net, old_support)
        keys = side_keys | old_keys
        if len(keys) > EXHAUSTIVE_LIMIT:
            if side_keys != old_keys:
                checked["rejected"] += 1
                return False
            checked["sampled"] += 1
            return True
        assignment, size = enumeration(keys)
        equal = sim.exhaustive(net, assignment, size) == old_sim.exhaustive(old_net, assignment, size)
        checked["exhaustive" if equal else "rejected"] += 1
        return equal

    # Build each changed register's input from the signed-off nets where one
    # has the same function, and from copies of new cells elsewhere
    built = {}
    matched = {}
    need = {}
    cells = []
    connections = []
    nets = []
    counters = defaultdict(int)
    new_outputs = {new.cells[name]["pins"].get("Q") for _, name, _ in targets}

    def new_net_name(lane, net):
        if net is not None and net in new_outputs:
            return def_name(net)
        counters[("net", lane)] += 1
        return f"eco_lane{lane}_n{counters[('net', lane)]}"

    def match_old(side, net, lane):
        """The nearest signed-off net of the same function, if there is one."""
        if (side, net, lane) in matched:
            return matched[(side, net, lane)]
        netlist, sim, _ = sides[side]
        matched[(side, net, lane)] = None
        value = sim.value(net)
        if value in (0, MASK) and netlist.driver.get(net, ("",))[0] != "port":
            return None
        candidates = sorted(by_value.get(value, []), key=lambda candidate: distance(candidate, lane))
        for candidate in candidates[:8]:
            if same_function(side, net, candidate):
                matched[(side, net, lane)] = candidate
                break
        return matched[(side, net, lane)]

    def needed(side, net, lane):
        """Cells that building a net takes."""
        if (side, net, lane) in need:
            return need[(side, net, lane)]
        netlist, sim, _ = sides[side]
        driver = netlist.driver.get(net)
        if match_old(side, net, lane) is not None or driver is None or driver[0] == "port" \
                or netlist.kind(driver[0]) == "register":
            need[(side, net, lane)] = frozenset()
            return need[(side, net, lane)]
        cell = netlist.cells[driver[0]]
        result = {(side, driver[0])}
        for pin, input_net in cell["pins"].items():
            if not netlist.is_output(cell["master"], pin):
                result |= needed(side, input_net, lane)
        need[(side, net, lane)] = frozenset(result)
        return need[(side, net, lane)]

    def reference(old_net):
        driver = old.driver[old_net]
        if driver[0] == "port":
            return ("net", def_name(driver[1]))
        return ("pin", def_name(driver[0]), driver[1])

    def build(side, net, lane):
        if (side, net) in built:
            return built[(side, net)]
        netlist, sim, _ = sides[side]
        candidate = match_old(side, net, lane)
        if candidate is not None:
            built[(side, net)] = reference(candidate)
            return built[(side, net)]
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            sys.exit(f"patch: no signed-off net carries {net}")
        if netlist.kind(driver[0]) == "register":
            key = register_key(driver[0])
            if key in old_registers:
                sys.exit(f"patch: register {key} is not matched by its output")
            name = new_net_name(lane, net)
            built[(side, net)] = ("net", name)
            nets.append((lane, name))
            return built[(side, net)]
        cell = netlist.cells[driver[0]]
        inputs = {pin: (side, input_net) for pin, input_net in cell["pins"].items()
                  if not netlist.is_output(cell["master"], pin)}
        built[(side, net)] = add_cell(lane, cell["master"], driver[1], inputs, net if side == "new" else None)
        return built[(side, net)]

    def add_cell(lane, master, output_pin, inputs, net=None):
        counters[("cell", lane)] += 1
        name = f"eco_lane{lane}_g{counters[('cell', lane)]}"
        output = new_net_name(lane, net)
        nets.append((lane, output))
        cells.append({"lane": lane, "name": name, "master": master, "output": output_pin, "net": output})
        connections.append((lane, name, output_pin, ("net", output)))
        for pin, source in inputs.items():
            if source[0] in sides:
                source = build(source[0], source[1], lane)
            connections.append((lane, name, pin, source))
        return ("net", output)

    def cone(net):
        """Nets in the fan-in of a new net, up to registers, ports and macros."""
        found, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            driver = new.driver.get(current)
            if current in new_sim.sources or driver is None or driver[0] == "port":
                continue
            cell = new.cells[driver[0]]
            stack += [input_net for pin, input_net in cell["pins"].items() if not new.is_output(cell["master"], pin)]
        return found

    def restricted_support(wanted, on, assignment, mask):
        """Sources that the wanted function depends on where the select is on."""
        result = []
        for index, key in enumerate(sorted(assignment)):
            high = assignment[key]
            low = ~high & mask
            block = 1 << index
            both = (on & low) & ((on & high) >> block)
            if ((wanted & low) ^ ((wanted & high) >> block)) & both:
                result.append(key)
        return result

    def decompose(key, pin, new_net, old_net, lane):
        """A select s and data h such that the new input is s ? h : old input,
        where that takes fewer cells than copying the new cone. The data is a
        net of the new cone, or a table over few sources where s is on."""
        keys = new_sim.support(new_net, new_support) | old_sim.support(old_net, old_support)
        if len(keys) > EXHAUSTIVE_LIMIT:
            return None
        assignment, size = enumeration(keys)
        mask = (1 << (1 << size)) - 1
        values = {}
        nets_in_cone = sorted(cone(new_net))
        for net in nets_in_cone:
            new_sim.exhaustive(net, assignment, size, values)
        wanted = values[new_net]
        difference = wanted ^ old_sim.exhaustive(old_net, assignment, size)
        best = (len(needed("new", new_net, lane)), None)
        table = None
        for select in nets_in_cone:
            for invert in (False, True):
                on = values[select] ^ (mask if invert else 0)
                if difference & ~on & mask or on == mask:
                    continue
                select_cells = needed("new", select, lane)
                for data in nets_in_cone:
                    if (values[data] ^ wanted) & on:
                        continue
                    cost = len(select_cells | needed("new", data, lane)) + 1
                    if cost < best[0]:
                        best = (cost, (select, invert, ("new", data)))
                inputs = restricted_support(wanted, on, assignment, mask)
                if len(inputs) <= TABLE_LIMIT:
                    rank = (len(inputs), len(select_cells))
                    if table is None or rank < table[0]:
                        table = (rank, select, invert, inputs, on)
        if table is not None:
            _, select, invert, inputs, on = table
            output = table_output(key, pin)
            if "tables" in sides and output in table_map["outputs"]:
                port = table_map["outputs"][output]
                cost = len(needed("new", select, lane) | needed("tables", port, lane)) + 1
                if cost < best[0]:
                    best = (cost, (select, invert, ("tables", port)))
            else:
                request = table_request(key, pin, inputs, wanted, on, assignment, size)
                if request is not None:
                    requests.append(request)
        return best[1]

    def table_request(key, pin, inputs, wanted, on, assignment, size):
        """The rows of a table where the select is on, or None where two of
        them disagree."""
        rows = {}
        for point in range(1 << size):
            if not (on >> point) & 1:
                continue
            row = tuple((assignment[name] >> point) & 1 for name in inputs)
            value = (wanted >> point) & 1
            if rows.setdefault(row, value) != value:
                return None
        return {"output": table_output(key, pin), "inputs": inputs, "rows": rows}

    requests = []
    registers = []
    for key, name, change in targets:
        match = LANE.match(key)
        lane = int(match.group(1)) if match else -1
        pins = new.cells[name]["pins"]
        if change == "added":
            instance = def_name(name)
            registers.append({"lane": lane, "name": instance, "master": new.cells[name]["master"], "key": key})
            output = build("new", pins["Q"], lane)
            connections.append((lane, instance, "Q", output))
            for pin, net in pins.items():
                if pin not in ("Q", "CLK"):
                    connections.append((lane, instance, pin, build("new", net, lane)))
        else:
            instance = def_name(old_registers[key])
            old_pins = old.cells[old_registers[key]]["pins"]
            for pin in COMPARED_PINS:
                if pin not in pins or pin not in old_pins or not differs(old_pins[pin], pins[pin]):
                    continue
                plan = decompose(key, pin, pins[pin], old_pins[pin], lane)
                if plan is None:
                    connections.append((lane, instance, pin, build("new", pins[pin], lane)))
                    continue
                select, invert, data = plan
                kept = reference(old_pins[pin])
                inputs = {"S": ("new", select), "A0": data if invert else kept, "A1": kept if invert else data}
                connections.append((lane, instance, pin, add_cell(lane, MUX[0], MUX[1], inputs)))
                note(f"{key}: kept input behind a multiplexer, new data from {data[0]}")

    note(f"matched nets: {checked['exhaustive']} proved over their sources, {checked['sampled']} on "
         f"{WIDTH} random patterns, {checked['rejected']} candidates rejected")

    # Write the tables for synthesis and stop
    if not args.tables_netlist:
        write_tables(args.tables, requests)
        note(f"wrote {len(requests)} tables to {args.tables}")
        return
    # Take spares of the same function in the lane, flops for the new registers
    spares = defaultdict(list)
    for name, cell in old.cells.items():
        match = SPARE.match(name)
        if match and old.kind(name) in ("logic", "register") and not name.endswith("_tie"):
            spares[int(match.group(1))].append(name)
    taken = {}

    def function_of(master):
        cell = library.cells[master]
        if cell["sequential"]:
            return ("register", tuple(sorted(cell["inputs"])), tuple(sorted(cell["outputs"])))
        return tuple(library.table(master, output) for output in sorted(cell["outputs"]))

    # The spare flops hang on the partition's clock port, past the tree, so a
    # new register behind a clock gate takes no spare
    gated = set()
    for item in registers:
        root = clock_root(new, new.cells[new_registers[item["key"]]]["pins"]["CLK"])
        if root[0] != "port":
            gated.add(item["name"])
            note(f"{item['key']}: clocked behind {root[1]}, so no spare flop serves it")
    for item in registers + cells:
        if item["name"] in gated:
            continue
        wanted = function_of(item["master"])
        for spare in spares.get(item["lane"], []):
            if spare not in taken.values() and function_of(old.cells[spare]["master"]) == wanted:
                taken[item["name"]] = spare
                break

    # Clock a new register without a spare from the leaf of a register in the
    # same module that sits on the same clock, port or gate, in the new netlist
    for item in registers:
        if item["name"] in taken:
            continue
        module = item["key"].rsplit(".", 1)[0] + "."
        root = clock_root(new, new.cells[new_registers[item["key"]]]["pins"]["CLK"])
        neighbours = [name for key, name in sorted(old_registers.items())
                      if key.startswith(module) and key in new_registers and "CLK" in old.cells[name]["pins"]
                      and not is_gate(old, name)
                      and clock_root(new, new.cells[new_registers[key]]["pins"]["CLK"]) == root]
        if not neighbours:
            sys.exit(f"patch: no register beside {item['key']} on its clock ({root[1]}) to take a clock from")
        clock = old.cells[neighbours[0]]["pins"]["CLK"]
        connections.append((item["lane"], item["name"], "CLK", reference(clock)))

    # Place each new cell at the mean place of the cells it connects to,
    # taking the new cells' own places from the round before
    place = {}
    for item in registers + cells:
        spare = taken.get(item["name"])
        place[item["name"]] = locations[spare] if spare else centres.get(item["lane"], (0, 0))
    pins_of = defaultdict(list)
    net_members = defaultdict(list)
    for lane, instance, pin, reference in connections:
        pins_of[instance].append(reference)
        if reference[0] == "net":
            net_members[reference[1]].append(instance)
    for _ in range(20):
        for item in cells + registers:
            if item["name"] in taken:
                continue
            points = []
            for reference in pins_of[item["name"]]:
                if reference[0] == "pin":
                    if reference[1] in locations:
                        points.append(locations[reference[1]])
                else:
                    points += [place.get(member, locations.get(member)) for member in net_members[reference[1]]
                               if member != item["name"]]
            if points:
                place[item["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Write the patch for the layout session
    def tcl_reference(reference):
        if reference[0] == "net":
            return f"{{net {{{reference[1]}}}}}"
        return f"{{pin {{{reference[1]}}} {reference[2]}}}"

    with open(args.tcl, "w") as out:
        out.write("# ECO patch\n\n")
        out.write("set eco_nets {\n")
        for lane, name in nets:
            out.write(f"    {{{lane} {{{name}}}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for item in registers + cells:
            x, y = place[item["name"]]
            spare = taken.get(item["name"], "")
            out.write(f"    {{{item['lane']} {{{item['name']}}} {item['master']} {{{def_name(spare) if spare else ''}}} "
                      f"{int(x)} {int(y)}}}\n")
        out.write("}\n\nset eco_connections {\n")
        for lane, instance, pin, reference in connections:
            out.write(f"    {{{lane} {{{instance}}} {pin} {tcl_reference(reference)}}}\n")
        out.write("}\n")

    # Summarize per lane
    lanes = sorted({item["lane"] for item in registers + cells})
    with open(args.report, "w") as out:
        out.write(f"{'lane':<6}{'registers':>10}{'gates':>8}{'spares':>8}{'new cells':>11}{'reused nets':>13}\n")
        for lane in lanes:
            items = [item for item in registers + cells if item["lane"] == lane]
            spare_count = sum(1 for item in items if item["name"] in taken)
            reused = {reference for l, _, _, reference in connections if l == lane and reference[0] == "pin"}
            out.write(f"{lane:<6}{sum(1 for item in registers if item['lane'] == lane):>10}"
                      f"{sum(1 for item in cells if item['lane'] == lane):>8}{spare_count:>8}"
                      f"{len(items) - spare_count:>11}{len(reused):>13}\n")
        out.write("\n")
        for key, name, change in targets:
            out.write(f"{change} register {key}\n")
    for lane in lanes:
        items = [item for item in registers + cells if item["lane"] == lane]
        spare_count = sum(1 for item in items if item["name"] in taken)
        note(f"lane {lane}: {len(items)} cells in the patch, {spare_count} of them spares")
    note(f"wrote {args.tcl}")


if __name__ == "__main__":
    main()
