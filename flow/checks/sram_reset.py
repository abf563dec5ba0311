#!/usr/bin/env python3
# SRAM inputs against asynchronous resets

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

# Inputs left out: the clock and the read delay setting
IDLE_PINS = ("A_CLK", "A_DLY")
BIST_PREFIX = "A_BIST_"
ACCESS_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
SHOWN = 3


class CheckError(Exception):
    pass


# Liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')
TABLE_ROWS = re.compile(r'\b(?:values|index_\d)\s*\((?:[^()"]|"[^"]*")*\)\s*;?')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    text = TABLE_ROWS.sub(" ", text)
    return LIBERTY_TOKEN.findall(text)


def liberty_parse(path):
    with open(path) as handle:
        items = liberty_tokens(handle.read())
    position = 0
    root = Group("file", [])
    stack = [root]

    def next_token():
        nonlocal position
        while position < len(items) and items[position] == "\n":
            position += 1
        if position >= len(items):
            raise CheckError("%s: unexpected end of file" % path)
        position += 1
        return items[position - 1]

    while True:
        while position < len(items) and items[position] == "\n":
            position += 1
        if position >= len(items):
            break
        word = next_token()
        if word == "}":
            if len(stack) == 1:
                raise CheckError("%s: unbalanced brace" % path)
            stack.pop()
            continue
        if word == ";":
            continue
        following = next_token()
        if following == ":":
            # Read the value up to a semicolon or the end of the line
            value = []
            while position < len(items) and items[position] not in (";", "\n", "}"):
                value.append(items[position])
                position += 1
            if position < len(items) and items[position] == ";":
                position += 1
            stack[-1].attributes[word] = " ".join(value).strip('"')
        elif following == "(":
            args = []
            while True:
                token = next_token()
                if token == ")":
                    break
                if token != ",":
                    args.append(token.strip('"'))
            while position < len(items) and items[position] == "\n":
                position += 1
            if position < len(items) and items[position] == "{":
                position += 1
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
            elif position < len(items) and items[position] == ";":
                position += 1
        else:
            raise CheckError("%s: cannot read %r after %r" % (path, following, word))
    if len(stack) != 1:
        raise CheckError("%s: unclosed group %s" % (path, stack[-1].kind))
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.three_state = {}
        self.bus = {}
        self.power = set()
        self.storage = []
        self.sequential = False

    def inputs(self):
        return [pin for pin, kind in self.direction.items() if kind == "input"]

    def outputs(self):
        return [pin for pin, kind in self.direction.items() if kind in ("output", "inout")]

    def async_pins(self):
        pins = set()
        for clear, preset in self.storage:
            for expression in (clear, preset):
                pins.update(variables(expression))
        return sorted(pins)


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_parse(path)
        libraries = root.find("library")
        if not libraries:
            raise CheckError("%s: no library group" % path)
        for library in libraries:
            widths = {}
            for bus_type in library.find("type"):
                msb = int(bus_type.attributes.get("bit_from", "0"))
                lsb = int(bus_type.attributes.get("bit_to", "0"))
                widths[bus_type.args[0]] = (msb, lsb)
            for group in library.find("cell"):
                cell = Cell(group.args[0])
                for pin in group.find("pin"):
                    read_pin(cell, pin, pin.args[0])
                for bus in group.find("bus"):
                    name = bus.args[0]
                    kind = bus.attributes.get("bus_type")
                    if kind not in widths:
                        raise CheckError("%s: bus %s of %s has no known type" % (path, name, cell.name))
                    cell.bus[name] = widths[kind]
                    read_pin(cell, bus, name)
                for pin in group.find("pg_pin"):
                    cell.power.add(pin.args[0])
                for kind in ("ff", "latch", "ff_bank", "latch_bank"):
                    for storage in group.find(kind):
                        cell.storage.append((storage.attributes.get("clear", ""), storage.attributes.get("preset", "")))
                        cell.sequential = True
                if group.find("statetable") or "clock_gating_integrated_cell" in group.attributes:
                    cell.sequential = True
                cells[cell.name] = cell
    return cells


def read_lef(paths, cells):
    """Add the cells that only a LEF describes, as boxes without a function."""
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = Cell(words[1]) if words[1] not in cells else None
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cell.direction[pin] = "inout"
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    cell.direction[pin] = {"INPUT": "input", "OUTPUT": "output"}.get(words[1], "inout")
                elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    cell.power.add(pin)
                    del cell.direction[pin]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        if any("[" in name for name in cell.direction):
                            raise CheckError("%s: bus pins of %s are not read" % (path, cell.name))
                        cells[cell.name] = cell
                        cell = None


def read_pin(cell, group, name):
    direction = group.attributes.get("direction")
    if direction not in ("input", "output", "inout", "internal"):
        raise CheckError("pin %s of %s has no direction" % (name, cell.name))
    cell.direction[name] = direction
    if "function" in group.attributes:
        cell.function[name] = group.attributes["function"]
    if "three_state" in group.attributes:
        cell.three_state[name] = group.attributes["three_state"]


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def variables(expression):
    return [word for word in re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression or "")]


def evaluate(expression, values):
    """Value of a Liberty function, or None where an input is unknown."""
    text = expression.strip()
    items = []
    at = 0
    while at < len(text):
        match = FUNCTION_TOKEN.match(text, at)
        if not match:
            if text[at:].strip() == "":
                break
            raise CheckError("cannot read function %r" % expression)
        items.append(match.group(1))
        at = match.end()
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def union():
        value = product()
        while peek() in ("+", "|"):
            take()
            other = product()
            value = 1 if 1 in (value, other) else (None if None in (value, other) else 0)
        return value

    def product():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            other = exclusive()
            value = 0 if 0 in (value, other) else (None if None in (value, other) else 1)
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            other = unary()
            value = None if None in (value, other) else value ^ other
        return value

    def unary():
        token = take()
        if token == "!":
            value = unary()
            return None if value is None else 1 - value
        if token == "(":
            value = union()
            if take() != ")":
                raise CheckError("unbalanced function %r" % expression)
        elif token in ("0", "1"):
            value = int(token)
        elif re.match(r"[A-Za-z_]", token):
            value = values.get(token)
        else:
            raise CheckError("cannot read function %r" % expression)
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    if not items:
        raise CheckError("empty function")
    result = union()
    if position[0] != len(items):
        raise CheckError("cannot read function %r" % expression)
    return result


# Netlist graph

class Design:
    def __init__(self, module, cells, srams, blackboxes):
        self.module = module
        self.cells = cells
        self.srams = srams
        self.driver = {}
        self.blackbox_nets = {}
        self.inout_nets = {}
        self.instances = {}
        self.unknown = {}
        self.value_memo = {}
        self.reset_memo = {}

        # Drivers of ports and assignments
        for port in module.ports:
            if module.direction.get(port) in ("input", "inout"):
                for bit in module.bits(port):
                    self.add_driver(bit, ("port", bit))
        for left, right in module.aliases:
            self.add_driver(left, ("alias", right))

        # Drivers of cell outputs
        for cell_name, name, pins in module.instances:
            cell = cells.get(cell_name)
            if cell is None:
                if cell_name in blackboxes:
                    for bits in pins.values():
                        for bit in bits:
                            self.blackbox_nets.setdefault(bit, name)
                    continue
                self.unknown[cell_name] = self.unknown.get(cell_name, 0) + 1
                continue
            connections = {}
            for pin, bits in pins.items():
                if pin in cell.power:
                    continue
                if pin not in cell.direction:
                    raise CheckError("instance %s: %s has no pin %s" % (name, cell_name, pin))
                width = cell.bus.get(pin)
                if width is not None:
                    msb, lsb = width
                    count = abs(msb - lsb) + 1
                    if len(bits) != count:
                        raise CheckError("instance %s: %d bits on %s, which is %d wide" % (name, len(bits), pin, count))
                    step = -1 if msb >= lsb else 1
                    names = ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)]
                elif len(bits) > 1:
                    raise CheckError("instance %s: %d bits on the scalar pin %s" % (name, len(bits), pin))
                else:
                    names = [pin] * len(bits)
                for pin_bit, bit in zip(names, bits):
                    connections[pin_bit] = bit
                    if cell.direction[pin] == "output" and not bit.startswith("1'b"):
                        self.add_driver(bit, ("cell", name, pin_bit))
                    elif cell.direction[pin] == "inout" and not bit.startswith("1'b"):
                        self.inout_nets.setdefault(bit, name)
            self.instances[name] = (cell, connections)

    def add_driver(self, bit, source):
        if bit.startswith("1'b"):
            raise CheckError("a constant %s is driven" % bit)
        if bit in self.driver:
            raise CheckError("net %s has two drivers" % bit)
        self.driver[bit] = source

    def source_of(self, bit):
        """The driver of a net, following assignments."""
        seen = set()
        while True:
            if bit.startswith("1'b"):
                return ("const", bit)
            if bit in seen:
                return ("loop", bit)
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                if bit in self.blackbox_nets:
                    return ("blackbox", self.blackbox_nets[bit])
                if bit in self.inout_nets:
                    return ("inout", self.inout_nets[bit])
                return ("undriven", bit)
            if source[0] != "alias":
                return source
            bit = source[1]

    def fanin(self, name, pin_bit):
        """Nets that a cell output depends on."""
        cell, connections = self.instances[name]
        expressions = [cell.function.get(pin_bit), cell.three_state.get(pin_bit)]
        if expressions[0] is None:
            pins = cell.inputs()
        else:
            pins = sorted(set(word for expression in expressions if expression for word in variables(expression)))
        nets = []
        for pin in pins:
            if pin not in connections:
                raise CheckError("instance %s: input %s of %s is not connected" % (name, pin, cell.name))
            nets.append(connections[pin])
        return nets

    def cone(self, bit):
        """Sources that reach a net through combinational cells."""
        sources = []
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.source_of(net)
            if source[0] != "cell":
                sources.append(source)
                continue
            name, pin_bit = source[1], source[2]
            cell = self.instances[name][0]
            if cell.sequential:
                sources.append(("storage", name))
            elif cell.name in self.srams:
                sources.append(("sram", name))
            elif pin_bit not in cell.function:
                sources.append(("macro", name))
            else:
                stack.extend(self.fanin(name, pin_bit))
        return sources

    def value(self, bit):
        """Constant value of a net, or None."""
        if bit in self.value_memo:
            return self.value_memo[bit]
        self.value_memo[bit] = None
        source = self.source_of(bit)
        result = None
        if source[0] == "const":
            result = {"1'b0": 0, "1'b1": 1}.get(source[1])
        elif source[0] == "cell":
            name, pin_bit = source[1], source[2]
            cell, connections = self.instances[name]
            if not cell.sequential and pin_bit in cell.function and pin_bit not in cell.three_state:
                values = {}
                for pin in variables(cell.function[pin_bit]):
                    values[pin] = self.value(connections[pin]) if pin in connections else None
                result = evaluate(cell.function[pin_bit], values)
        self.value_memo[bit] = result
        return result

    def reset_fault(self, name):
        """Why a storage cell can change on an asynchronous input, or None."""
        if name in self.reset_memo:
            return self.reset_memo[name]
        cell, connections = self.instances[name]
        values = {}
        faults = []
        for pin in cell.async_pins():
            if pin not in connections:
                faults.append("%s unconnected" % pin)
                continue
            net = connections[pin]
            values[pin] = self.value(net)
            if values[pin] is None:
                origins = [describe(source) for source in self.cone(net) if source[0] != "const"]
                faults.append("%s from %s" % (pin, ", ".join(sorted(set(origins))[:SHOWN])))
        if not faults:
            for clear, preset in cell.storage:
                for expression in (clear, preset):
                    if expression and evaluate(expression, values) != 0:
                        faults.append("tied active, %s" % expression)
        result = "; ".join(faults) if faults else None
        self.reset_memo[name] = result
        return result


def describe(source):
    kind, what = source[0], source[1]
    return {"port": "port %s", "blackbox": "black box %s", "storage": "%s"}.get(kind, kind + " %s") % what


# Macro pins

def macro_pins(design, name):
    cell, connections = design.instances[name]
    pins = []
    for pin in cell.inputs():
        if pin in IDLE_PINS:
            continue
        width = cell.bus.get(pin)
        if width is None:
            bits = [pin]
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits = ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)]
        for bit in bits:
            pins.append((pin, bit, connections.get(bit)))
    return cell, pins


def check_pin(design, net):
    """Offenders of one macro input: (text, is_storage) pairs."""
    offenders = []
    if net is None:
        return [("not connected", False)]
    for source in design.cone(net):
        kind = source[0]
        if kind == "const":
            if source[1] not in ("1'b0", "1'b1"):
                offenders.append(("constant %s" % source[1], False))
        elif kind == "storage":
            fault = design.reset_fault(source[1])
            if fault:
                offenders.append(("%s (%s)" % (source[1], fault), True))
        elif kind == "sram":
            continue
        elif kind == "port":
            offenders.append(("port %s" % source[1], False))
        elif kind in ("blackbox", "macro"):
            offenders.append(("black box output of %s" % source[1], False))
        else:
            offenders.append(("%s %s" % (kind, source[1]), False))
    offenders.sort(key=lambda item: (not item[1], item[0]))
    return offenders


def check_netlist(label, path, top, cells, expected, blackboxes):
    print("== sram reset: %s, reading %s" % (label, path), flush=True)
    try:
        modules = netlist.read([path])
    except (OSError, netlist.NetlistError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if top not in modules:
        raise CheckError("%s holds no module %s" % (path, top))
    others = sorted(set(modules) - {top})
    if others:
        raise CheckError("%s is not flat: it also holds %s" % (path, " ".join(others[:SHOWN])))
    design = Design(modules[top], cells, set(expected), blackboxes)
    if design.unknown:
        raise CheckError("cells without a Liberty view: %s" % ", ".join(
            "%s (%d)" % item for item in sorted(design.unknown.items())))
    print("%s: %d instances, %d driven nets" % (label, len(design.instances), len(design.driver)), flush=True)

    # Macros by kind against the expected count
    macros = sorted(name for name, (cell, _) in design.instances.items() if cell.name in expected)
    counts = {}
    for name in macros:
        kind = design.instances[name][0].name
        counts[kind] = counts.get(kind, 0) + 1
    problems = []
    for kind, count in sorted(expected.items()):
        if counts.get(kind, 0) != count:
            problems.append("%d instances of %s, %d expected" % (counts.get(kind, 0), kind, count))
    if not macros:
        problems.append("no SRAM macro found")
    if problems:
        raise CheckError("; ".join(problems))

    # Every macro input
    failing_pins = 0
    failing_by_kind = {}
    for name in macros:
        cell, pins = macro_pins(design, name)
        found = set(pin for pin, _, _ in pins)
        missing = [pin for pin in ACCESS_PINS if pin not in found]
        if missing:
            raise CheckError("%s (%s) has no pin %s" % (name, cell.name, " ".join(missing)))
        checked = 0
        tied = 0
        failures = []
        for pin, bit, net in pins:
            offenders = check_pin(design, net)
            if pin.startswith(BIST_PREFIX):
                if net is not None and design.value(net) is not None:
                    tied += 1
                    continue
                offenders = [("not tied to a constant", False)] + offenders
            checked += 1
            if offenders:
                failures.append((bit, offenders))
        failing_pins += len(failures)
        failing_by_kind[cell.name] = failing_by_kind.get(cell.name, 0) + len(failures)
        verdict = "FAIL" if failures else "PASS"
        print("%s %s %s (%s): %d pins checked, %d failing, %d BIST pins tied" % (
            verdict, label, name, cell.name, checked, len(failures), tied), flush=True)
        for bit, offenders in failures:
            shown = [text for text, _ in offenders[:SHOWN]]
            more = " and %d more" % (len(offenders) - SHOWN) if len(offenders) > SHOWN else ""
            print("  %s: %s%s" % (bit, ", ".join(shown), more), flush=True)
    summary = ", ".join("%s %d" % item for item in sorted(failing_by_kind.items()))
    print("%s: %d macros, %d failing pins (%s)" % (label, len(macros), failing_pins, summary), flush=True)
    return failing_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=PATH")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="views of cells that have no Liberty view")
    parser.add_argument("--sram", nargs="+", required=True, metavar="CELL=COUNT")
    parser.add_argument("--blackbox", nargs="*", default=[])
    args = parser.parse_args()

    failed = []
    errors = []
    try:
        expected = {}
        for item in args.sram:
            kind, _, count = item.partition("=")
            if not count.isdigit():
                raise CheckError("--sram %s gives no count" % item)
            expected[kind] = int(count)
        for path in args.lib:
            print("== sram reset: reading %s" % path, flush=True)
        cells = read_liberty(args.lib)
        for path in args.lef:
            print("== sram reset: reading %s" % path, flush=True)
        read_lef(args.lef, cells)
        missing = [kind for kind in expected if kind not in cells]
        if missing:
            raise CheckError("no Liberty view of %s" % " ".join(missing))
    except (OSError, CheckError) as error:
        print("ERROR %s" % error, flush=True)
        print("sram reset: FAIL", flush=True)
        return 2

    for item in args.netlist:
        label, _, path = item.partition("=")
        try:
            if check_netlist(label, path, args.top, cells, expected, set(args.blackbox)):
                failed.append(label)
        except CheckError as error:
            print("ERROR %s: %s" % (label, error), flush=True)
            errors.append(label)

    if errors:
        print("sram reset: FAIL, cannot decide %s%s" % (
            " ".join(errors), ", failing pins in %s" % " ".join(failed) if failed else ""), flush=True)
        return 2
    if failed:
        print("sram reset: FAIL in %s" % " ".join(failed), flush=True)
        return 1
    print("sram reset: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
