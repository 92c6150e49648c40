#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import filecmp
import os
import re
import shutil
import sys


def log(message):
    print(f"views_check: {message}", flush=True)


class Unparsed(Exception):
    pass


CLOCKS = ["cfg_clk", "clk"]
SUPPLIES = (("VDD", "primary_power", "POWER"), ("VSS", "primary_ground", "GROUND"))


# Verilog ports

def netlist_ports(path, top):
    """{port: (direction, bit names)} of module top, in the order of its declarations."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise Unparsed(f"{path}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    body = text[header.end():text.find("endmodule", header.end())]

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             body, flags=re.M):
        direction, msb, lsb, declared = match.groups()
        for name in (part.strip() for part in declared.split(",")):
            if msb is None:
                bits = [name]
            else:
                step = -1 if int(msb) >= int(lsb) else 1
                bits = [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
            ports[name] = (direction, bits)
    missing = [name for name in names if name not in ports]
    if missing or not names:
        raise Unparsed(f"{path}: ports without a declaration: {' '.join(missing) or 'no ports at all'}")
    return {name: ports[name] for name in names}


# Liberty

LIBERTY_TOKEN = re.compile(r'\n|[ \t\r]+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, path):
    """Tokens, with a newline token after each line, because a simple attribute may end at the line's end."""
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"{path}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token == "\n" or not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex_attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The top group of a Liberty file; raises Unparsed on a syntax error or an unclosed group."""
    with open(path, encoding="utf-8") as handle:
        tokens = list(liberty_tokens(handle.read(), path))
    position = 0

    def peek():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None:
            raise Unparsed(f"{path}: file ends inside a group")
        if expected is not None and token != expected:
            raise Unparsed(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        position += 1
        return token

    def statement(parent):
        nonlocal position
        name = take()
        if name in {"(", ")", "{", "}", ":", ";", ","}:
            raise Unparsed(f"{path}: expected a name but found '{name}' at token {position}")
        if peek() == ":":
            take(":")
            value = []
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position])
                position += 1
            if not value:
                raise Unparsed(f"{path}: attribute {name} has no value")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = " ".join(value).strip('"')
            return
        take("(")
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(token.strip('"'))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, args)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if peek() == ";":
                take(";")
            parent.complex_attributes.setdefault(name, []).append(args)

    root = Group("file", [])
    while peek() is not None:
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex_attributes:
        raise Unparsed(f"{path}: expected exactly one library group")
    return libraries[0]


def check_liberty(path, top, ports, corner):
    errors = []
    try:
        library = parse_liberty(path)
    except Unparsed as error:
        return [str(error)]
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: {error}"]

    if library.args != [f"{top}_{corner}"]:
        errors.append(f"{path}: library {' '.join(library.args)}, expected {top}_{corner}")
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        return errors + [f"{path}: no cell {top}"]
    cell = cells[0]

    # Pins and buses against the netlist ports
    pins = {}
    for group in cell.children("pin") + cell.children("bus"):
        pins[group.args[0]] = group
    for name, (direction, bits) in ports.items():
        if name not in pins:
            errors.append(f"{path}: no pin {name}")
        elif pins[name].attributes.get("direction") != direction:
            errors.append(f"{path}: pin {name} is {pins[name].attributes.get('direction')}, expected {direction}")
        elif pins[name].kind == "bus":
            members = sorted(member.args[0] for member in pins[name].children("pin"))
            if members != sorted(bits):
                errors.append(f"{path}: bus {name} has {len(members)} member pins for {len(bits)} bits")
    extra = sorted(set(pins) - set(ports))
    if extra:
        errors.append(f"{path}: pins not in the netlist: {' '.join(extra)}")

    # Supplies as pg_pin, each in the voltage map
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    voltages = {args[0]: args[1] for args in library.complex_attributes.get("voltage_map", []) if len(args) == 2}
    for supply, pg_type, _ in SUPPLIES:
        if supplies.get(supply) != pg_type:
            errors.append(f"{path}: no pg_pin {supply} of pg_type {pg_type}")
        if supply not in voltages:
            errors.append(f"{path}: no voltage_map for {supply}")

    # Timing arcs by type, buses included
    arcs = {}
    constrained = set()
    launched = set()

    def collect(group):
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            arcs[kind] = arcs.get(kind, 0) + 1
            if kind in ("setup_rising", "hold_rising"):
                constrained.add(group.args[0])
            if kind == "rising_edge":
                launched.add(group.args[0])
        for member in group.children("pin"):
            collect(member)

    for group in pins.values():
        collect(group)
    total = sum(arcs.values())
    summary = " ".join(f"{kind} {count}" for kind, count in sorted(arcs.items()))
    log(f"{os.path.basename(path)}: cell {top}, {len(pins)} pins, {total} arcs ({summary})")
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if not arcs.get(kind):
            errors.append(f"{path}: no {kind} arc")
    clocks = [name for name, group in pins.items() if group.attributes.get("clock") == "true"]
    if sorted(clocks) != CLOCKS:
        errors.append(f"{path}: clock pins {' '.join(clocks) or 'none'}, expected {' '.join(CLOCKS)}")
    bits = {direction: sum(len(port_bits) for port_direction, port_bits in ports.values() if port_direction == direction)
            for direction in ("input", "output")}
    log(f"{os.path.basename(path)}: {len(constrained)} of {bits['input']} input bits with setup or hold, "
        f"{len(launched)} of {bits['output']} output bits with a clock-to-output arc")
    return errors


# LEF

def check_pin_order(path, pins, expected):
    """Each listed pin has a shape on the listed layer at the listed point, and every port bit is listed."""
    errors = []
    listed = set()
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                errors.append(f"{path}:{number}: unparsed line")
                continue
            edge, layer, x, y, name = words
            listed.add(name)
            if name not in pins:
                errors.append(f"{path}:{number}: {name} is no PIN of the abstract")
                continue
            if not pin_has_point(pins[name], layer, float(x), float(y)):
                errors.append(f"{path}:{number}: PIN {name} has no shape on {layer} at {x} {y}")
    missing = sorted(set(expected) - listed)
    if missing:
        errors.append(f"{path}: {len(missing)} port bits not listed, first {missing[0]}")
    log(f"{os.path.basename(path)}: {len(listed)} pins, each on its layer and point in the abstract"
        if not errors else f"{os.path.basename(path)}: {len(errors)} error(s) against the abstract")
    return errors


def pin_has_point(pin_text, layer, x, y):
    current = None
    for line in pin_text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            left, bottom, right, top = (float(word) for word in words[1:5])
            if left <= x <= right and bottom <= y <= top:
                return True
    return False


def check_lef(path, top, ports, supply_layer, pin_order=None):
    errors = []
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: {error}"]

    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$",
                      text, flags=re.M | re.S)
    if not macro:
        return [f"{path}: no complete MACRO {top}"]
    if not re.search(r"^END LIBRARY\s*$", text[macro.end():], flags=re.M):
        errors.append(f"{path}: no END LIBRARY after the macro")
    body = macro.group(1)
    if not re.search(r"^\s*CLASS BLOCK\s*;", body, flags=re.M):
        errors.append(f"{path}: macro is not CLASS BLOCK")
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+\s*;", body, flags=re.M):
        errors.append(f"{path}: macro has no SIZE")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, flags=re.M | re.S):
        if match.group(1) != match.group(3):
            errors.append(f"{path}: PIN {match.group(1)} closed by END {match.group(3)}")
        pins[match.group(1)] = match.group(2)

    def shapes(pin_text):
        """{layer: shape count} of the pin's ports."""
        found = {}
        layer = None
        for line in pin_text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                found[layer] = found.get(layer, 0) + 1
        return found

    # Every port bit, with a shape
    expected = {bit: direction for direction, bits in ports.values() for bit in bits}
    for bit, direction in expected.items():
        if bit not in pins:
            errors.append(f"{path}: no PIN {bit}")
            continue
        if not re.search(r"DIRECTION\s+" + direction.upper() + r"\s*;", pins[bit]):
            errors.append(f"{path}: PIN {bit} is not DIRECTION {direction.upper()}")
        if not shapes(pins[bit]):
            errors.append(f"{path}: PIN {bit} has no shape")

    # Supplies on the top layer of the grid
    for supply, _, use in SUPPLIES:
        if supply not in pins:
            errors.append(f"{path}: no PIN {supply}")
            continue
        if not re.search(r"USE\s+" + use + r"\s*;", pins[supply]):
            errors.append(f"{path}: PIN {supply} is not USE {use}")
        layers = shapes(pins[supply])
        if not layers.get(supply_layer):
            errors.append(f"{path}: PIN {supply} has no shape on {supply_layer}")
        log(f"{os.path.basename(path)}: {supply} shapes " + " ".join(f"{name} {count}" for name, count in layers.items()))
    if pin_order:
        errors += check_pin_order(pin_order, pins, expected)
    extra = sorted(set(pins) - set(expected) - {supply for supply, _, _ in SUPPLIES})
    if extra:
        errors.append(f"{path}: pins not in the netlist: {' '.join(extra[:10])}")
    log(f"{os.path.basename(path)}: MACRO {top}, {len(pins)} pins for {len(expected)} port bits")
    return errors


# Copies and the generated constraints

def check_copy(source, copy):
    if not os.path.isfile(copy):
        return [f"{copy}: missing"]
    if os.path.getsize(copy) == 0:
        return [f"{copy}: empty"]
    if not filecmp.cmp(source, copy, shallow=False):
        return [f"{copy}: differs from {source}"]
    log(f"{os.path.basename(copy)}: {os.path.getsize(copy)} bytes, same as {source}")
    return []


def check_model_sdc(path, source):
    errors = []
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.readlines()
    except OSError as error:
        return [f"{path}: {error}"]
    if not lines or not lines[0].startswith("# Generated by"):
        errors.append(f"{path}: no header naming its generator")
    if any(line.lstrip().startswith("set_driving_cell") for line in lines):
        errors.append(f"{path}: still has set_driving_cell")
    with open(source, encoding="utf-8") as handle:
        source_commands = [line for line in handle if line.strip() and not line.lstrip().startswith("#")
                           and not line.lstrip().startswith("set_driving_cell")]
    kept = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if kept != source_commands:
        errors.append(f"{path}: commands differ from {source} by more than set_driving_cell")
    return errors


def check_views(views, top, corners, copies, model_sdc, source_sdc, supply_layer):
    errors = []
    try:
        ports = netlist_ports(os.path.join(views, f"{top}.v"), top)
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        return [str(error)]
    log(f"{top}.v: {len(ports)} ports, {sum(len(bits) for _, bits in ports.values())} bits")

    for source, copy in copies:
        errors += check_copy(source, copy)
    errors += check_model_sdc(model_sdc, source_sdc)
    pin_order = [copy for source, copy in copies if os.path.basename(copy) == "pin_order.txt"]
    errors += check_lef(os.path.join(views, f"{top}.lef"), top, ports, supply_layer, (pin_order or [None])[0])
    for corner in corners:
        errors += check_liberty(os.path.join(views, f"{top}_{corner}.lib"), top, ports, corner)

    # Two corners with the same model point at one corner's views loaded twice
    contents = {}
    for corner in corners:
        try:
            with open(os.path.join(views, f"{top}_{corner}.lib"), encoding="utf-8") as handle:
                text = re.sub(r"^library\s*\(.*$", "", handle.read(), count=1, flags=re.M)
        except (OSError, UnicodeDecodeError):
            continue
        if text in contents:
            errors.append(f"{top}_{corner}.lib: same model as {top}_{contents[text]}.lib")
        contents.setdefault(text, corner)
    return errors


# Failing cases

def self_test(args, scratch):
    """Break one view at a time in a scratch folder and expect the check to fail on each."""
    os.makedirs(scratch, exist_ok=True)
    lib = os.path.join(args.dir, f"{args.top}_{args.corners[0]}.lib")
    lef = os.path.join(args.dir, f"{args.top}.lef")
    with open(lib, encoding="utf-8") as handle:
        lib_text = handle.read()
    with open(lef, encoding="utf-8") as handle:
        lef_text = handle.read()
    with open(args.model_sdc, encoding="utf-8") as handle:
        sdc_text = handle.read()
    pin_order = [copy for source, copy in args.copy if os.path.basename(copy) == "pin_order.txt"]
    first_signal = re.search(r"^  PIN (\S+)\n(?:.*\n)*?  END \1\n", lef_text, flags=re.M)

    cases = {
        "truncated Liberty": (lib, lib_text[:len(lib_text) // 2], "unreadable text"),
        "Liberty without timing arcs": (lib, re.sub(r"\btiming\s*\(\s*\)", "internal_power()", lib_text),
                                        "no setup_rising arc"),
        "Liberty with supplies as signal pins": (lib, lib_text.replace('pg_pin("VDD")', 'pin("VDD")'),
                                                 "no pg_pin VDD"),
        "Liberty of another cell": (lib, lib_text.replace(f'cell ("{args.top}")', 'cell ("other")'), "no cell"),
        "LEF without a signal pin": (lef, lef_text.replace(first_signal.group(0), ""),
                                     f"no PIN {first_signal.group(1)}"),
        "LEF with VDD off the top layer": (lef, re.sub(r"(PIN VDD\n(?:.*\n)*?\s*LAYER )" + args.supply_layer,
                                                       r"\g<1>M1", lef_text, count=1),
                                           f"PIN VDD has no shape on {args.supply_layer}"),
        "truncated LEF": (lef, lef_text[:len(lef_text) // 2], "no complete MACRO"),
        "one corner twice": (os.path.join(args.dir, f"{args.top}_{args.corners[-1]}.lib"),
                             lib_text.replace(f"library ({args.top}_{args.corners[0]})",
                                              f"library ({args.top}_{args.corners[-1]})", 1), "same model as"),
        "empty copy": (args.copy[-1][1], "", "empty"),
        "model constraints with a driver": (args.model_sdc, sdc_text + "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L "
                                            "-pin Y [all_inputs]\n", "still has set_driving_cell"),
    }
    if pin_order:
        with open(pin_order[0], encoding="utf-8") as handle:
            lines = handle.readlines()
        first = next(index for index, line in enumerate(lines) if line.strip() and not line.startswith("#"))
        words = lines[first].split()
        words[3] = f"{float(words[3]) + 5:.3f}"
        lines[first] = " ".join(words) + "\n"
        cases["pin order off the abstract"] = (pin_order[0], "".join(lines), f"PIN {words[4]} has no shape")

    failures = 0
    for label, (target, text, expected) in cases.items():
        broken_dir = os.path.join(scratch, re.sub(r"\W+", "_", label))
        os.makedirs(broken_dir, exist_ok=True)
        broken = os.path.abspath(os.path.join(broken_dir, os.path.basename(target)))
        with open(broken, "w", encoding="utf-8") as handle:
            handle.write(text)

        # Everything else stays the real view
        views = os.path.join(broken_dir, "views")
        shutil.rmtree(views, ignore_errors=True)
        os.makedirs(views)
        for name in os.listdir(args.dir):
            source = os.path.join(os.path.abspath(args.dir), name)
            if os.path.isfile(source):
                os.symlink(broken if source == os.path.abspath(target) else source, os.path.join(views, name))
        copies = [(source, os.path.join(views, os.path.basename(copy))) for source, copy in args.copy]

        model_sdc = broken if target == args.model_sdc else args.model_sdc
        errors = check_views(views, args.top, args.corners, copies, model_sdc, args.source_sdc, args.supply_layer)
        found = [error for error in errors if expected in error]
        if found:
            log(f"self-test: {label}: fails as it must ({found[0]})")
        else:
            log(f"self-test: {label}: no error with '{expected}', the check missed it")
            failures += 1
        shutil.rmtree(broken_dir)
    if not os.listdir(scratch):
        os.rmdir(scratch)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block.")
    parser.add_argument("--dir", required=True, help="views folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("SOURCE", "COPY"))
    parser.add_argument("--model-sdc", required=True, help="constraints the timing models were written with")
    parser.add_argument("--source-sdc", required=True, help="committed constraints they were made from")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--self-test", metavar="SCRATCH", help="expect the check to fail on broken views")
    args = parser.parse_args()

    if args.self_test:
        failures = self_test(args, args.self_test)
        log(f"self-test: {failures} broken view(s) passed" if failures else "self-test: every broken view failed")
        return 1 if failures else 0

    errors = check_views(args.dir, args.top, args.corners, args.copy, args.model_sdc, args.source_sdc,
                         args.supply_layer)
    for error in errors:
        log(f"FAIL {error}")
    log(f"{len(errors)} error(s)" if errors else "every view passed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
