# Structural Verilog reader

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", r"\1", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError("unexpected character %r" % match.group())
        yield kind, match.group()


def const_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    size = int(width) if width else 32
    bits = ""
    for digit in digits:
        if digit in "xz?":
            bits += {"b": 1, "o": 3, "h": 4}.get(base, 1) * ("x" if digit == "x" else "z")
        elif base == "b":
            bits += digit
        elif base == "o":
            bits += format(int(digit, 8), "03b")
        elif base == "h":
            bits += format(int(digit, 16), "04b")
        else:
            bits = format(int(digits), "b")
            break
    bits = bits[-size:].rjust(size, bits[0] if bits and bits[0] in "xz" else "0")
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.range:
            msb, lsb = self.range[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return [bit for port in self.ports for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("unexpected end of text")
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r near token %d" % (expected, value, self.at))
        self.at += 1
        return value

    def identifier(self):
        kind, value = self.items[self.at]
        if kind not in ("name", "escaped"):
            raise NetlistError("expected a name, found %r" % value)
        self.at += 1
        return value

    def bracket(self):
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            return first, second
        self.take("]")
        return first, None

    def expression(self, module):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.at]
        if kind == "const":
            self.take()
            return const_bits(value)
        if kind == "number":
            self.take()
            return const_bits("32'd" + value)
        name = self.identifier()
        if self.peek() == "[":
            first, second = self.bracket()
            if second is None:
                return ["%s[%d]" % (name, first)]
            step = -1 if first >= second else 1
            return ["%s[%d]" % (name, index) for index in range(first, second + step, step)]
        return module.bits(name)

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                continue
            module = Module(self.identifier())
            if self.peek() == "#":
                raise NetlistError("module %s: parameters are not expected in a netlist" % module.name)
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    if self.peek() in ("input", "output", "inout"):
                        raise NetlistError("module %s: ANSI port lists are not read" % module.name)
                    module.ports.append(self.identifier())
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                span = None
                if self.peek() == "[":
                    span = self.bracket()
                while True:
                    name = self.identifier()
                    if span is not None:
                        module.range[name] = span
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError("module %s: assign of unequal widths" % module.name)
                    module.aliases += list(zip(left, right))
                    if self.take() == ";":
                        break
            else:
                cell = self.identifier()
                if self.peek() == "#":
                    raise NetlistError("module %s: parameterized instance of %s" % (module.name, cell))
                name = self.identifier()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def pin_directions(paths):
    """Return {cell: {pin: direction}} from Verilog models of cells."""
    cells = {}
    header = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            directions = {}
            for kind, names in declaration.findall(match.group(3)):
                for name in names.split(","):
                    name = name.strip().split()[-1] if name.strip() else ""
                    if name:
                        directions[name] = kind
            cells[match.group(1)] = directions
    return cells
