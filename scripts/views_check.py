#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys


def log(message):
    print(f"views_check: {message}", flush=True)


class Unparsed(Exception):
    pass


SUPPLIES = (("VDD", "primary_power", "POWER"), ("VSS", "primary_ground", "GROUND"))
FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow")


# Results of the slow steps, kept for files that have not changed since

CACHE = {}


def file_key(path):
    try:
        status = os.stat(path)
        return (os.path.realpath(path), status.st_size, status.st_mtime_ns)
    except OSError:
        return (os.path.realpath(path), None, None)


def cached(label, function, *paths):
    key = (label,) + tuple(file_key(path) for path in paths)
    if key not in CACHE:
        CACHE[key] = function(*paths)
    return CACHE[key]


def run_tool(command, env, label, out):
    """Run a tool that writes out; a crash, a time-out, a missing tool or no output comes back as an error."""
    if os.path.exists(out):
        os.remove(out)
    try:
        result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"{label}: {error}"]
    if result.returncode != 0:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        return [f"{label}: exit {result.returncode}: {tail}"]
    if not os.path.isfile(out):
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        return [f"{label}: wrote no {out}: {tail}"]
    return []


# Verilog

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_body(path, top):
    with open(path, encoding="utf-8") as handle:
        text = strip_comments(handle.read())
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise Unparsed(f"{path}: no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unparsed(f"{path}: module {top} has no endmodule")
    return [name.strip() for name in header.group(1).split(",") if name.strip()], text[header.end():end]


def netlist_ports(path, top):
    """{port: (direction, bit names)} of module top, in the order of its declarations."""
    names, body = module_body(path, top)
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


def netlist_instances(path, top):
    """{instance: (master, {pin: net})}, and the supply port names."""
    names, body = module_body(path, top)
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign|supply0|supply1)\b", statement):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise Unparsed(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        instances[name.lstrip("\\")] = (master, pins)
    return names, instances


def check_netlists(plain, supplied, top):
    """The supply netlist holds the plain one's instances and connections, with VDD and VSS on every instance."""
    errors = []
    try:
        _, signal = netlist_instances(plain, top)
        ports, powered = netlist_instances(supplied, top)
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        return [str(error)]
    for supply, _, _ in SUPPLIES:
        if supply not in ports:
            errors.append(f"{supplied}: no port {supply}")
    missing = sorted(set(signal) - set(powered))
    extra = sorted(set(powered) - set(signal))
    if missing or extra:
        errors.append(f"{supplied}: instances differ from {plain}: {len(missing)} missing, {len(extra)} extra, "
                      f"first {(missing or extra)[0]}")
    unpowered = {supply: [] for supply, _, _ in SUPPLIES}
    changed = []
    for name, (master, pins) in powered.items():
        for supply in unpowered:
            if pins.get(supply) != supply:
                unpowered[supply].append(name)
        if name in signal:
            signal_master, signal_pins = signal[name]
            rest = {pin: net for pin, net in pins.items() if pin not in unpowered}
            if master != signal_master or rest != signal_pins:
                changed.append(name)
    for supply, names in unpowered.items():
        if names:
            errors.append(f"{supplied}: {len(names)} instances with no {supply} on {supply}, first {names[0]}")
    if changed:
        errors.append(f"{supplied}: {len(changed)} instances differ in master or signals, first {changed[0]}")
    log(f"{os.path.basename(supplied)}: {len(powered)} instances, each with VDD and VSS, "
        f"signals as in {os.path.basename(plain)}" if not errors else f"{os.path.basename(supplied)}: "
        f"{len(errors)} error(s)")
    return errors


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


def timing_groups(cell):
    """[(pin, timing group)] of every pin and bus member."""
    found = []

    def collect(group):
        for timing in group.children("timing"):
            found.append((group.args[0], timing))
        for member in group.children("pin"):
            collect(member)

    for group in cell.children("pin") + cell.children("bus"):
        collect(group)
    return found


def table_values(timing, name):
    tables = timing.children(name)
    if len(tables) != 1 or "values" not in tables[0].complex_attributes:
        return None
    return [float(value) for args in tables[0].complex_attributes["values"] for entry in args
            for value in entry.split(",")]


def check_liberty(path, library_name, top, ports, clocks):
    """Structure of one model: the cell, its pins against the netlist, supplies, clocks and arc types.
    Returns (errors, {(pin, related pin, timing type): {table: values}})."""
    errors = []
    try:
        library = parse_liberty(path)
    except Unparsed as error:
        return [str(error)], {}
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: {error}"], {}

    if library.args != [library_name]:
        errors.append(f"{path}: library {' '.join(library.args)}, expected {library_name}")
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        return errors + [f"{path}: no cell {top}"], {}
    cell = cells[0]

    # Pins and buses against the netlist ports
    pins = {group.args[0]: group for group in cell.children("pin") + cell.children("bus")}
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

    clock_pins = sorted(name for name, group in pins.items() if group.attributes.get("clock") == "true")
    if clock_pins != sorted(clocks):
        errors.append(f"{path}: clock pins {' '.join(clock_pins) or 'none'}, expected {' '.join(sorted(clocks))}")

    arcs = {}
    counts = {}
    for pin, timing in timing_groups(cell):
        kind = timing.attributes.get("timing_type", "combinational")
        counts[kind] = counts.get(kind, 0) + 1
        key = (pin, timing.attributes.get("related_pin", ""), kind)
        arcs[key] = {name: table_values(timing, name) for name in
                     ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if not counts.get(kind):
            errors.append(f"{path}: no {kind} arc")
    if counts.get("combinational"):
        errors.append(f"{path}: {counts['combinational']} combinational arcs")
    summary = " ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    log(f"{os.path.basename(path)}: cell {top}, {len(pins)} pins, {sum(counts.values())} arcs ({summary})")
    return errors, arcs


def compare_models(early_path, early, late_path, late):
    """Checks equal in both models, and no early clock-to-output value above the late one."""
    errors = []
    if set(early) != set(late):
        errors.append(f"{early_path}: arcs differ from {late_path}")
        return errors
    for key, tables in late.items():
        if key[2] in ("rising_edge", "falling_edge"):
            for name in ("cell_rise", "cell_fall"):
                if tables[name] is None or early[key][name] is None or len(tables[name]) != len(early[key][name]):
                    errors.append(f"{late_path}: {name} of {key[0]} from {key[1]} unreadable in one model")
                elif any(low > high + 1e-3 for low, high in zip(early[key][name], tables[name])):
                    errors.append(f"{early_path}: {name} of {key[0]} from {key[1]} exceeds the late model")
        elif tables != early[key]:
            errors.append(f"{early_path}: {key[2]} of {key[0]} differs from {late_path}")
    return errors[:10]


def read_figures(path):
    """Clocks as (name, port, period, rise, fall) and {(kind, port, clock, clock edge, data edge): ps}."""
    clocks = []
    values = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "clock" and len(words) == 6:
                clocks.append(tuple(words[1:]))
            elif words[0] in ("setup", "hold", "late", "early") and len(words) == 6:
                values[tuple(words[:5])] = float(words[5])
            elif words[0] not in ("load", "slew_max", "slew_min"):
                raise Unparsed(f"{path}:{number}: unparsed line")
    return clocks, values


def write_wrapper(path, top, ports):
    lines = [f"module {top}_wrapper ({', '.join(ports)});"]
    for name, (direction, bits) in ports.items():
        width = "" if bits == [name] else f"[{bits[0][len(name) + 1:-1]}:{bits[-1][len(name) + 1:-1]}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def read_back_models(sta, early, late, wrapper, figures, out):
    """Time the wrapper on the early and late models in OpenSTA, as the figures of the routed block were taken."""
    top = os.path.basename(wrapper)[:-len(".v")]
    errors = run_tool([sta, "-no_splash", "-exit", os.path.join(FLOW, "views_readback.tcl")],
                      {"EARLY_LIB": early, "LATE_LIB": late, "WRAPPER": wrapper, "WRAPPER_TOP": top,
                       "FIGURES_FILE": figures, "OUT_FILE": out}, f"{os.path.basename(late)} read-back", out)
    if errors:
        return errors, {}
    try:
        return [], read_figures(out)[1]
    except (Unparsed, OSError) as error:
        return [str(error)], {}


def check_models(args, views, ports, mode, corner, scratch):
    stem = f"{args.top}_{mode}_{corner}"
    paths = {side: os.path.join(views, f"{stem}_{side}.lib") for side in ("early", "late")}
    figures_path = os.path.join(args.work, f"{mode}.{corner}.figures")
    try:
        clocks, reference = read_figures(figures_path)
    except (Unparsed, OSError) as error:
        return [str(error)]
    clock_ports = sorted({clock[1] for clock in clocks})

    errors = []
    arcs = {}
    for side, path in paths.items():
        found, arcs[side] = cached(f"liberty {stem} {side}", lambda model, side=side: check_liberty(
            model, f"{stem}_{side}", args.top, ports, clock_ports), path)
        errors += found
    if errors:
        return errors
    errors += compare_models(paths["early"], arcs["early"], paths["late"], arcs["late"])

    # OpenSTA on the two models alone, against the routed block at this corner
    os.makedirs(scratch, exist_ok=True)
    wrapper = os.path.join(scratch, f"{args.top}_wrapper.v")
    write_wrapper(wrapper, args.top, ports)
    out = os.path.join(scratch, f"{mode}.{corner}.readback")
    found, model = cached(f"models {stem}", lambda early, late, figures: read_back_models(
        args.sta, early, late, wrapper, figures, out), paths["early"], paths["late"], figures_path)
    errors += found
    if found:
        return errors
    missing = sorted(set(reference) - set(model))
    extra = sorted(set(model) - set(reference))
    if missing:
        errors.append(f"{paths['late']}: {len(missing)} figures of the routed block have no arc, "
                      f"first {' '.join(missing[0])}")
    if extra:
        errors.append(f"{paths['late']}: {len(extra)} arcs with no path in the routed block, first {' '.join(extra[0])}")
    worst = {}
    outside = []
    for key in set(reference) & set(model):
        difference = model[key] - reference[key]
        tolerance = args.tolerance_check if key[0] in ("setup", "hold") else args.tolerance_c2q
        if abs(difference) > abs(worst.get(key[0], (0.0,))[0]):
            worst[key[0]] = (difference, key)
        if abs(difference) > tolerance:
            outside.append((abs(difference), key, model[key], reference[key]))
    for difference, key, value, expected in sorted(outside, reverse=True)[:5]:
        side = paths["late"] if key[0] in ("late", "setup") else paths["early"]
        errors.append(f"{side}: {key[0]} {key[1]} from {key[2]} {key[3]} ({key[4]}) is {value:.3f} ps, the routed "
                      f"block gives {expected:.3f} ps")
    if len(outside) > 5:
        errors.append(f"{paths['late']}: {len(outside)} figures outside the tolerance in all")
    summary = ", ".join(f"{kind} {worst[kind][0]:+.3f} ps" for kind in ("setup", "hold", "early", "late")
                        if kind in worst)
    log(f"{stem}: {len(model)} figures read back for {len(reference)} of the routed block, largest differences "
        f"{summary}")
    return errors


# Constraints

OUTSIDE = re.compile(r"(?:^|[;\[{])\s*(?:source|read_sdc|include|exec|open|load)\b|::env\b|\benv\(|"
                     r"at_mean_arrival|mean_clock_arrival|clock_arrival::")


def read_back_sdc(sta, kit, corner, netlist, sdc, top, out):
    return run_tool([sta, "-no_splash", "-exit", os.path.join(FLOW, "views_readback_sdc.tcl")],
                    {"KIT_TCL": kit, "CORNER": corner, "NETLIST": netlist, "SDC_FILE": sdc, "DESIGN_TOP": top,
                     "OUT_FILE": out}, f"{os.path.basename(sdc)} read-back", out)


def sdc_commands(path):
    with open(path, encoding="utf-8") as handle:
        return [line for line in handle if line.strip() and not line.lstrip().startswith("#")]


def check_constraints(args, views, mode, corner, scratch):
    """The self-contained copy reads nothing outside itself and gives the signed-off constraints in OpenSTA."""
    path = os.path.join(views, f"{args.top}_{mode}_{corner}.sdc")
    signed_off = os.path.join(args.work, f"{mode}.{corner}.signoff.sdc")
    errors = []
    try:
        commands = sdc_commands(path)
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: {error}"]
    outside = [line.strip() for line in commands if OUTSIDE.search(line)]
    if outside:
        errors.append(f"{path}: reads outside itself: {outside[0]}")

    # The timing model's copy is this one without its drivers
    model = os.path.join(args.work, f"{mode}.{corner}.model.sdc")
    try:
        kept = [line for line in commands if not line.lstrip().startswith("set_driving_cell")]
        if sdc_commands(model) != kept or len(kept) == len(commands):
            errors.append(f"{model}: commands differ from {path} by more than set_driving_cell")
    except OSError as error:
        errors.append(f"{model}: {error}")

    os.makedirs(scratch, exist_ok=True)
    out = os.path.join(scratch, f"{mode}.{corner}.sdc")
    netlist = os.path.join(views, f"{args.top}.v")
    found = cached(f"constraints {mode} {corner}", lambda sdc, netlist_file: read_back_sdc(
        args.sta, args.kit, corner, netlist_file, sdc, args.top, out), path, netlist)
    if found:
        return errors + found
    try:
        if not filecmp.cmp(out, signed_off, shallow=False):
            with open(out, encoding="utf-8") as mine, open(signed_off, encoding="utf-8") as theirs:
                first = next((number for number, (left, right) in enumerate(zip(mine, theirs), 1) if left != right),
                             None)
            errors.append(f"{path}: OpenSTA writes it back differently from the signed-off constraints "
                          f"({signed_off}), first at line {first}")
    except OSError as error:
        errors.append(str(error))
    if not errors:
        log(f"{os.path.basename(path)}: reads nothing outside itself, and OpenSTA with {os.path.basename(netlist)} "
            f"and the kit's {corner} libraries writes it back as signed off")
    return errors


# Layout facts, LEF and pin order

def nanometres(word):
    return round(float(word) * 1000)


def read_facts(path):
    facts = {"die": None, "spacing": {}, "pins": [], "grid": [], "macros": []}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "die" and len(words) == 5:
                    facts["die"] = tuple(nanometres(word) for word in words[1:])
                elif words[0] == "layer" and len(words) == 4:
                    facts["spacing"][words[1]] = nanometres(words[2])
                elif words[0] == "pin" and len(words) == 8:
                    facts["pins"].append((words[1], words[2], words[3], tuple(nanometres(word) for word in words[4:])))
                elif words[0] == "grid" and len(words) == 7:
                    facts["grid"].append((words[1], words[2], tuple(nanometres(word) for word in words[3:])))
                elif words[0] == "macro" and len(words) == 3:
                    facts["macros"].append((words[1], words[2]))
                else:
                    raise ValueError
            except ValueError:
                raise Unparsed(f"{path}:{number}: unparsed line") from None
    if facts["die"] is None:
        raise Unparsed(f"{path}: no die outline")
    return facts


def union_area(rects):
    """Area covered by rectangles (x0, y0, x1, y1), by vertical slabs."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for x0, x1 in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x0 and rect[2] >= x1)
        length = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                length += y1 - y0
                top = y1
            elif y1 > top:
                length += y1 - top
                top = y1
        area += length * (x1 - x0)
    return area


def clip(rects, box):
    x0, y0, x1, y1 = box
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    return [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def parse_lef(path, top):
    """SIZE in nm, {pin: {'direction', 'use', 'shapes': [(layer, rect)]}} and {layer: [rect]} of the OBS."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$",
                      text, flags=re.M | re.S)
    if not macro:
        raise Unparsed(f"{path}: no complete MACRO {top}")
    if not re.search(r"^END LIBRARY\s*$", text[macro.end():], flags=re.M):
        raise Unparsed(f"{path}: no END LIBRARY after the macro")
    body = macro.group(1)
    if not re.search(r"^\s*CLASS BLOCK\s*;", body, flags=re.M):
        raise Unparsed(f"{path}: macro is not CLASS BLOCK")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    if not size:
        raise Unparsed(f"{path}: macro has no SIZE")

    def shapes(section):
        found = []
        layer = None
        for line in section.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                found.append((layer, tuple(nanometres(word) for word in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                raise Unparsed(f"{path}: POLYGON on {layer}, which the check does not read")
        return found

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, flags=re.M | re.S):
        if match.group(1) != match.group(3):
            raise Unparsed(f"{path}: PIN {match.group(1)} closed by END {match.group(3)}")
        section = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", section)
        use = re.search(r"USE\s+(\w+)\s*;", section)
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes(section)}
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.M | re.S)
    for layer, rect in shapes(obs.group(1) if obs else ""):
        obstructions.setdefault(layer, []).append(rect)
    return (nanometres(size.group(1)), nanometres(size.group(2))), pins, obstructions


def side_of(rect, width, height):
    sides = [side for side, touches in (("west", rect[0] == 0), ("east", rect[2] == width),
                                        ("south", rect[1] == 0), ("north", rect[3] == height)) if touches]
    return sides[0] if len(sides) == 1 else None


def check_lef(path, args, ports, facts, pin_order):
    errors = []
    try:
        (width, height), pins, obstructions = parse_lef(path, args.top)
    except Unparsed as error:
        return [str(error)]
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: {error}"]
    left, bottom, right, top = facts["die"]
    if (width, height) != (right - left, top - bottom):
        errors.append(f"{path}: SIZE {width / 1000} BY {height / 1000}, the die is {(right - left) / 1000} BY "
                      f"{(top - bottom) / 1000}")

    # Signal pins on their layers and sides as placed
    placed = {}
    for name, use, layer, rect in facts["pins"]:
        placed.setdefault(name, []).append((layer, rect))
    expected = {bit: direction for direction, bits in ports.values() for bit in bits}
    sides = {}
    for bit, direction in expected.items():
        if bit not in pins:
            errors.append(f"{path}: no PIN {bit}")
            continue
        if pins[bit]["direction"] != direction.upper():
            errors.append(f"{path}: PIN {bit} is not DIRECTION {direction.upper()}")
        if sorted(pins[bit]["shapes"]) != sorted(placed.get(bit, [])):
            errors.append(f"{path}: PIN {bit} has shapes {pins[bit]['shapes']}, placed as {placed.get(bit, [])}")
            continue
        found = {side_of(rect, width, height) for _, rect in pins[bit]["shapes"]}
        if len(found) != 1 or None in found:
            errors.append(f"{path}: PIN {bit} is on no single side of the outline")
        else:
            sides[bit] = found.pop()
    extra = sorted(set(pins) - set(expected) - {supply for supply, _, _ in SUPPLIES})
    if extra:
        errors.append(f"{path}: pins not in the netlist: {' '.join(extra[:10])}")
    errors += check_pin_order(pin_order, pins, sides, expected)

    # Supplies on the top layer of the grid, with every grid shape of their net there
    for supply, _, use in SUPPLIES:
        if supply not in pins:
            errors.append(f"{path}: no PIN {supply}")
            continue
        if pins[supply]["use"] != use:
            errors.append(f"{path}: PIN {supply} is not USE {use}")
        on_layer = [rect for layer, rect in pins[supply]["shapes"] if layer == args.supply_layer]
        if not on_layer:
            errors.append(f"{path}: PIN {supply} has no shape on {args.supply_layer}")
        grid = [rect for net, layer, rect in facts["grid"] if net == supply and layer == args.supply_layer]
        uncovered = [rect for rect in grid if union_area(clip(on_layer, rect)) != area(rect)]
        if not grid or uncovered:
            errors.append(f"{path}: PIN {supply} leaves {len(uncovered)} of its {len(grid)} {args.supply_layer} "
                          f"straps uncovered")

    # Routing layers obstructed but for each signal pin's clearance
    for layer in args.cover_layers:
        rects = obstructions.get(layer, [])
        if clip(rects, facts["die"]) != rects:
            errors.append(f"{path}: {layer} obstructions reach outside the outline")
        pin_rects = [rect for bit in expected if bit in pins for pin_layer, rect in pins[bit]["shapes"]
                     if pin_layer == layer]
        blocked = [rect for rect in pin_rects if any(overlaps(rect, other) for other in rects)]
        if blocked:
            errors.append(f"{path}: {len(blocked)} signal pins on {layer} lie under obstructions")
        space = facts["spacing"].get(layer, 0)
        clearances = [(x0 - space, y0 - space, x1 + space, y1 + space) for x0, y0, x1, y1 in pin_rects]
        gap = area(facts["die"]) - union_area(clip(rects + clearances, facts["die"]))
        if gap:
            errors.append(f"{path}: {layer} obstructions leave {gap / 1e6:.3f} um2 open beyond the pin clearances")

    # Supply grid obstructed, or a supply pin
    for layer in args.grid_layers:
        cover = obstructions.get(layer, []) + [rect for supply, _, _ in SUPPLIES if supply in pins
                                               for pin_layer, rect in pins[supply]["shapes"] if pin_layer == layer]
        grid = [rect for _, grid_layer, rect in facts["grid"] if grid_layer == layer]
        uncovered = [rect for rect in grid if union_area(clip(cover, rect)) != area(rect)]
        if not grid:
            errors.append(f"{path}: the layout facts hold no grid shape on {layer}")
        if uncovered:
            errors.append(f"{path}: {len(uncovered)} of {len(grid)} {layer} grid shapes not obstructed, first at "
                          f"{' '.join(str(value / 1000) for value in uncovered[0])}")
    if not errors:
        log(f"{os.path.basename(path)}: MACRO {args.top} {width / 1000} x {height / 1000} um, {len(expected)} signal "
            f"pins as placed, VDD and VSS on {args.supply_layer}, {' '.join(args.cover_layers)} obstructed but for "
            f"the pin clearances, every {' '.join(args.grid_layers)} grid shape obstructed")
    return errors


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_pin_order(path, pins, sides, expected):
    """Each listed pin lies on the listed side and layer, over the listed point, and every port bit is listed."""
    errors = []
    listed = set()
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.readlines()
    except OSError as error:
        return [f"{path}: {error}"]
    for number, line in enumerate(lines, 1):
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
        point = (nanometres(x), nanometres(y))
        if not any(shape_layer == layer and rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]
                   for shape_layer, rect in pins[name]["shapes"]):
            errors.append(f"{path}:{number}: PIN {name} has no shape on {layer} at {x} {y}")
        if name in sides and sides[name] != edge:
            errors.append(f"{path}:{number}: PIN {name} is on the {sides[name]} side, listed on the {edge}")
    missing = sorted(set(expected) - listed)
    if missing:
        errors.append(f"{path}: {len(missing)} port bits not listed, first {missing[0]}")
    if not errors:
        log(f"{os.path.basename(path)}: {len(listed)} pins, each on its side, layer and point in the abstract")
    return errors


def read_back_lef(openroad, kit, top, lef, out):
    errors = run_tool([openroad, "-no_splash", "-no_init", "-threads", "1", "-exit",
                       os.path.join(FLOW, "views_readback_lef.tcl")],
                      {"KIT_TCL": kit, "DESIGN_TOP": top, "LEF_FILE": lef, "OUT_FILE": out},
                      f"{os.path.basename(lef)} read-back", out)
    if errors:
        return errors, None
    found = {"size": None, "pins": set(), "obstructions": set()}
    with open(out, encoding="utf-8") as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "size":
                found["size"] = (nanometres(words[1]), nanometres(words[2]))
            elif words[0] == "pin":
                found["pins"].add(words[1])
            elif words[0] == "obstructions":
                found["obstructions"].add(words[1])
    return [], found


def check_lef_in_openroad(args, lef, ports, facts, scratch):
    os.makedirs(scratch, exist_ok=True)
    errors, found = cached("lef read-back", lambda path: read_back_lef(
        args.openroad, args.kit, args.top, path, os.path.join(scratch, "lef.readback")), lef)
    if errors:
        return errors
    left, bottom, right, top = facts["die"]
    expected = {bit for _, bits in ports.values() for bit in bits} | {supply for supply, _, _ in SUPPLIES}
    if found["size"] != (right - left, top - bottom):
        errors.append(f"{lef}: OpenROAD reads a size of {found['size']} nm")
    if found["pins"] != expected:
        errors.append(f"{lef}: OpenROAD reads {len(found['pins'])} pins for {len(expected)} expected")
    missing = sorted(set(args.cover_layers + args.grid_layers) - found["obstructions"])
    if missing:
        errors.append(f"{lef}: OpenROAD reads no obstruction on {' '.join(missing)}")
    if not errors:
        log(f"{os.path.basename(lef)}: OpenROAD reads {len(found['pins'])} pins and obstructions on "
            f"{' '.join(sorted(found['obstructions']))}")
    return errors


# GDS and parasitics

def check_gds(path, top, die, macros):
    """Top cell, outline, and each register file as an empty cell, as sign-off reads the layout."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        return [f"{path}: cannot read GDS without the klayout module ({error})"]
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return [f"{path}: {str(error).splitlines()[0]}"]
    errors = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        return [f"{path}: top cells {' '.join(tops)}, expected {top}"]
    cell = layout.cell(top)
    box = cell.bbox()
    outline = tuple(round(value * layout.dbu * 1000) for value in (box.left, box.bottom, box.right, box.top))
    if outline != die:
        errors.append(f"{path}: {top} spans {outline} nm, the die {die}")
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    for master in sorted({master for _, master in macros}):
        macro = layout.cell(master)
        expected = sum(1 for _, name in macros if name == master)
        if macro is None:
            errors.append(f"{path}: no cell {master}")
            continue
        if not macro.is_empty() or macro.child_cells():
            errors.append(f"{path}: {master} is not empty, so it is no black box")
        if counts.get(master, 0) != expected:
            errors.append(f"{path}: {counts.get(master, 0)} instances of {master}, the database has {expected}")
    if not errors:
        log(f"{os.path.basename(path)}: top cell {top}, outline as the die, "
            f"{len(macros)} register-file instances as empty cells")
    return errors


def check_spef(path, top):
    errors = []
    header = {}
    nets = 0
    last = None
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
                    last = "net"
                elif line.startswith("*END"):
                    last = "end"
                elif nets == 0 and line.startswith("*") and " " in line:
                    key, value = line.split(None, 1)
                    header[key] = value.strip()
    except OSError as error:
        return [f"{path}: {error}"]
    if header.get("*DESIGN") != f'"{top}"':
        errors.append(f"{path}: *DESIGN {header.get('*DESIGN')}, expected \"{top}\"")
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if key not in header:
            errors.append(f"{path}: no {key}")
    if nets == 0 or last != "end":
        errors.append(f"{path}: {nets} nets, the last one {'closed' if last == 'end' else 'not closed'}")
    if not errors:
        log(f"{os.path.basename(path)}: design {top}, {nets} nets, units {header['*T_UNIT']}, {header['*C_UNIT']}, "
            f"{header['*R_UNIT']}")
    return errors


def check_copy(source, copy):
    if not os.path.isfile(copy):
        return [f"{copy}: missing"]
    if os.path.getsize(copy) == 0:
        return [f"{copy}: empty"]
    if not filecmp.cmp(source, copy, shallow=False):
        return [f"{copy}: differs from {source}"]
    log(f"{os.path.basename(copy)}: {os.path.getsize(copy)} bytes, same as {source}")
    return []


# Every view

def check_views(args, views, scratch):
    errors = []
    name = lambda suffix: os.path.join(views, args.top + suffix)
    try:
        ports = netlist_ports(name(".v"), args.top)
        facts = read_facts(os.path.join(args.work, "layout.facts"))
    except (Unparsed, OSError, UnicodeDecodeError) as error:
        return [str(error)]
    log(f"{args.top}.v: {len(ports)} ports, {sum(len(bits) for _, bits in ports.values())} bits")

    for source, copy in args.copy:
        errors += cached("copy", check_copy, source, os.path.join(views, os.path.basename(copy)))
    errors += cached("gds", lambda path: check_gds(path, args.top, facts["die"], facts["macros"]), name(".gds"))
    errors += cached("netlists", lambda plain, supplied: check_netlists(plain, supplied, args.top), name(".v"),
                     name("_pg.v"))
    errors += cached("spef", lambda path: check_spef(path, args.top), name(".spef"))
    errors += cached("lef", lambda path, pin_order: check_lef(path, args, ports, facts, pin_order), name(".lef"),
                     os.path.join(views, "pin_order.txt"))
    errors += check_lef_in_openroad(args, name(".lef"), ports, facts, scratch)

    for mode in args.modes:
        for corner in args.corners:
            errors += check_constraints(args, views, mode, corner, scratch)
            errors += check_models(args, views, ports, mode, corner, scratch)

    # Two corners with the same model point at one corner's views loaded twice
    for mode in args.modes:
        contents = {}
        for corner in args.corners:
            path = name(f"_{mode}_{corner}_late.lib")
            try:
                with open(path, encoding="utf-8") as handle:
                    text = re.sub(r"^library\s*\(.*$", "", handle.read(), count=1, flags=re.M)
            except (OSError, UnicodeDecodeError):
                continue
            if text in contents:
                errors.append(f"{path}: same model as {contents[text]}")
            contents.setdefault(text, path)
    return errors


# Failing cases

def self_test(args, scratch):
    """Break one view at a time in a scratch folder and expect the check to fail on each."""
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    check_dir = os.path.join(scratch, "check")
    log("self-test: the views as they are")
    errors = check_views(args, args.dir, check_dir)
    for error in errors:
        log(f"self-test: FAIL {error}")
    if errors:
        log("self-test: the views themselves fail, so no broken case can be judged")
        return 1

    def read(path):
        with open(os.path.join(args.dir, path), encoding="utf-8") as handle:
            return handle.read()

    top = args.top
    mode, corner = args.modes[0], args.corners[0]
    late_name = f"{top}_{mode}_{corner}_late.lib"
    early_name = f"{top}_{mode}_{corner}_early.lib"
    sdc_name = f"{top}_{mode}_{corner}.sdc"
    late = read(late_name)
    lef = read(f"{top}.lef")
    sdc = read(sdc_name)
    supplied = read(f"{top}_pg.v")

    # Texts to cut from or change in the views
    first_c2q = re.search(r'timing_type : rising_edge;\n\s*cell_rise\(\w+\) \{\n.*\n(\s*values\("([^"]+)"\);\n)', late)
    setup_group = re.search(r"\n(\s*)timing\(\) \{\n\s*related_pin : \"\w+\";\n\s*timing_type : setup_rising;\n"
                            r"(?:.*\n)*?\1\}\n", late)
    first_signal = re.search(r"^  PIN (\S+)\n(?:.*\n)*?  END \1\n", lef, flags=re.M)
    west_pin = next((pin for pin in re.finditer(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?(\s+RECT\s+0 ([\d.]+) ([\d.]+) "
                                                 r"([\d.]+) ;\n)", lef, flags=re.M)), None)
    cover = re.search(r"^    LAYER M3 ;\n(\s+RECT .*\n)", lef, flags=re.M)
    grid = re.search(r"^    LAYER M8 ;\n(\s+RECT .*\n)", lef, flags=re.M)
    powered = re.search(r"\.VDD\(VDD\),?\s*", supplied)
    budget = re.search(r"(set_input_delay \{\*\}\$\w+ -max )(\d+)", sdc)
    if not all((first_c2q, setup_group, first_signal, west_pin, cover, grid, powered, budget)):
        log("self-test: a view lacks the text that a broken case changes")
        return 1
    slower = first_c2q.group(0).replace(first_c2q.group(2), ",".join(
        f"{float(value) + 20:.5f}" for value in first_c2q.group(2).split(",")))
    low, depth, high = (float(word) for word in west_pin.group(3, 4, 5))
    moved = west_pin.group(0).replace(west_pin.group(2), f"        RECT  100 {low:g} {100 + depth:g} {high:g} ;\n")

    def gds_with_shape(path):
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(os.path.join(args.dir, f"{top}.gds"))
        macro = layout.cell(sorted({master for _, master in read_facts(os.path.join(args.work,
                                                                                   "layout.facts"))["macros"]})[0])
        macro.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 1000, 1000))
        layout.write(path)

    cases = [
        ("GDS with a drawn register file", f"{top}.gds", gds_with_shape, "is not empty"),
        ("truncated GDS", f"{top}.gds", lambda path: truncate(args.dir, f"{top}.gds", path), "differs from"),
        ("netlist that differs", f"{top}.v", lambda path: write(path, read(f"{top}.v").replace(" wire ", " wire  ", 1)),
         "differs from"),
        ("supply netlist with an unpowered cell", f"{top}_pg.v",
         lambda path: write(path, supplied[:powered.start()] + supplied[powered.end():]), "with no VDD on VDD"),
        ("truncated parasitics", f"{top}.spef", lambda path: truncate(args.dir, f"{top}.spef", path), "differs from"),
        ("LEF without a signal pin", f"{top}.lef", lambda path: write(path, lef.replace(first_signal.group(0), "")),
         f"no PIN {first_signal.group(1)}"),
        ("LEF with VDD off the top layer", f"{top}.lef",
         lambda path: write(path, re.sub(r"(PIN VDD\n(?:.*\n)*?\s*LAYER )" + args.supply_layer, r"\g<1>M1", lef,
                                         count=1)), f"PIN VDD has no shape on {args.supply_layer}"),
        ("LEF with a pin moved off its side", f"{top}.lef",
         lambda path: write(path, lef.replace(west_pin.group(0), moved, 1)), f"PIN {west_pin.group(1)} has shapes"),
        ("LEF with a hole in the M3 cover", f"{top}.lef",
         lambda path: write(path, lef.replace(cover.group(0), "    LAYER M3 ;\n", 1)), "M3 obstructions leave"),
        ("LEF with an M8 grid shape open", f"{top}.lef",
         lambda path: write(path, lef.replace(grid.group(0), "    LAYER M8 ;\n", 1)), "M8 grid shapes not obstructed"),
        ("truncated LEF", f"{top}.lef", lambda path: write(path, lef[:len(lef) // 2]), "no complete MACRO"),
        ("late model with a slow clock to output", late_name,
         lambda path: write(path, late.replace(first_c2q.group(0), slower, 1)), "the routed block gives"),
        ("early model equal to the late one", early_name,
         lambda path: write(path, late.replace(f"library ({top}_{mode}_{corner}_late)",
                                               f"library ({top}_{mode}_{corner}_early)", 1)), "_early.lib: early"),
        ("late model without a setup arc", late_name,
         lambda path: write(path, late.replace(setup_group.group(0), "\n", 1)), "have no arc"),
        ("truncated late model", late_name, lambda path: write(path, late[:len(late) // 2]), "file ends inside"),
        ("late model with supplies as signal pins", late_name,
         lambda path: write(path, late.replace('pg_pin("VDD")', 'pin("VDD")')), "no pg_pin VDD"),
        ("one corner twice", f"{top}_{mode}_{args.corners[-1]}_late.lib",
         lambda path: write(path, late.replace(f"library ({top}_{mode}_{corner}_late)",
                                               f"library ({top}_{mode}_{args.corners[-1]}_late)", 1)),
         "same model as"),
        ("constraints that source a file", sdc_name,
         lambda path: write(path, sdc + "source /opt/signoff/sdc.tcl\n"), "reads outside itself"),
        ("constraints with another input budget", sdc_name,
         lambda path: write(path, sdc.replace(budget.group(0), f"{budget.group(1)}{int(budget.group(2)) - 10}", 1)),
         "writes it back differently"),
        ("pin order off the abstract", "pin_order.txt", lambda path: write(path, shift_first_pin(read("pin_order.txt"))),
         "has no shape on"),
    ]
    for source, copy in args.copy:
        if copy.endswith(".sdc"):
            cases.append((f"copy of {os.path.basename(source)} that differs", os.path.basename(copy),
                          lambda path, copy=copy: write(path, read(os.path.basename(copy)) + "\n"), "differs from"))

    failures = 0
    for label, target, breaker, expected in cases:
        case_dir = os.path.join(scratch, re.sub(r"\W+", "_", label))
        views = os.path.join(case_dir, "views")
        os.makedirs(views)
        for entry in os.listdir(args.dir):
            source = os.path.join(os.path.abspath(args.dir), entry)
            if os.path.isfile(source) and entry != target:
                os.symlink(source, os.path.join(views, entry))
        try:
            breaker(os.path.join(views, target))
        except (Unparsed, OSError, RuntimeError) as error:
            log(f"self-test: {label}: {error}")
            failures += 1
            continue
        errors = check_views(args, views, check_dir)
        found = [error for error in errors if expected in error]
        if found:
            log(f"self-test: {label}: fails as it must ({found[0]})")
        else:
            log(f"self-test: {label}: no error with '{expected}', the check missed it")
            failures += 1
        shutil.rmtree(case_dir)
    shutil.rmtree(scratch, ignore_errors=True)
    return failures


def write(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def truncate(folder, name, path):
    with open(os.path.join(folder, name), "rb") as source, open(path, "wb") as out:
        out.write(source.read(os.path.getsize(os.path.join(folder, name)) // 2))


def shift_first_pin(text):
    lines = text.splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if line.strip() and not line.startswith("#"))
    words = lines[first].split()
    words[3] = f"{float(words[3]) + 5:.3f}"
    lines[first] = " ".join(words) + "\n"
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block.")
    parser.add_argument("--dir", required=True, help="views folder")
    parser.add_argument("--work", required=True, help="folder of the figures and facts of the routed block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="the kit's Tcl file")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("SOURCE", "COPY"))
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--cover-layers", nargs="+", required=True)
    parser.add_argument("--grid-layers", nargs="+", required=True)
    parser.add_argument("--tolerance-c2q", type=float, required=True, help="ps")
    parser.add_argument("--tolerance-check", type=float, required=True, help="ps, for setup and hold")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--self-test", metavar="SCRATCH", help="expect the check to fail on broken views")
    args = parser.parse_args()

    if args.self_test:
        failures = self_test(args, args.self_test)
        log(f"self-test: {failures} broken view(s) passed" if failures else "self-test: every broken view failed")
        return 1 if failures else 0

    errors = check_views(args, args.dir, os.path.join(args.work, "check"))
    for error in errors:
        log(f"FAIL {error}")
    log(f"{len(errors)} error(s)" if errors else "every view passed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
