# Flat gate-level netlist reader

import re

KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)


class NetlistError(Exception):
    pass


def clean(name):
    """One spelling for a net or instance name: escapes dropped, bits kept."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def expand(expression):
    """The single-bit nets of a connection, most significant first; constants stay as they are."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"cannot read the concatenation {expression[:60]}")
        parts = []
        for part in split_top(expression[1:-1]):
            parts += expand(part)
        return parts
    return [clean(expression)]


def split_top(text):
    """Split a concatenation's body at its top-level commas."""
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


class Netlist:
    """Ports, nets and cell instances of the one module of a flat netlist."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.statements = 0
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, flags=re.S)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.top = clean(modules[0][0])
        body = modules[0][1]
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            if statement.strip():
                self.read_statement(statement)
        if not self.ports:
            raise NetlistError(f"{path} declares no ports")

    def read_statement(self, statement):
        self.statements += 1
        words = statement.split()
        if words[0] in KEYWORDS:
            match = DECLARATION.match(statement)
            if match is None:
                if words[0] == "reg":
                    return
                raise NetlistError(f"cannot read the declaration {statement.strip()[:80]}")
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                if high is None:
                    bits = [name]
                    self.widths[name] = 1
                else:
                    high, low = int(high), int(low)
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    self.widths[name] = len(bits)
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
            return
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if match is None:
                raise NetlistError(f"cannot read the assignment {statement.strip()[:80]}")
            left, right = expand(match.group(1)), expand(match.group(2))
            if len(left) != len(right):
                raise NetlistError(f"assignment widths differ: {statement.strip()[:80]}")
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        match = INSTANCE.match(statement)
        if match is None:
            raise NetlistError(f"cannot read the statement {statement.strip()[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, expression in PIN.findall(body):
            pins[pin] = expand(expression)
        if not pins and body.strip():
            raise NetlistError(f"cannot read the pins of {clean(name)}")
        self.instances[clean(name)] = (clean(cell), pins)

    def resolve(self, net):
        """Follow assignments to the net that carries the signal."""
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def bus(self, name):
        """The bits of a port or wire, most significant first."""
        width = self.widths.get(name)
        if width is None:
            return []
        if width == 1 and name in self.ports:
            return [name]
        return sorted((bit for bit in self.ports if bit.startswith(name + "[")),
                      key=lambda bit: -int(bit[len(name) + 1:-1]))
