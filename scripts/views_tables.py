#!/usr/bin/env python3
"""Clock-to-output tables of the timing models"""

import argparse
import re
import sys


def log(message):
    print(f"views_tables: {message}", flush=True)


class Unparsed(Exception):
    pass


CHECKS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "min_clock_tree_path", "max_clock_tree_path"}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TEMPLATE = "output_load"


def read_sweep(path):
    """Clock to output by (port, clock pin, clock edge, data edge) and output slew by (port, data edge), each as
    {'late': ps, 'early': ps}."""
    clocks = {}
    delays = {}
    slews = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "clock" and len(words) == 6:
                if words[2] in clocks.values():
                    raise Unparsed(f"{path}:{number}: a second clock on {words[2]}")
                clocks[words[1]] = words[2]
            elif words[0] in ("late", "early") and len(words) == 6:
                port, clock, clock_edge, data_edge, value = words[1:]
                if clock not in clocks:
                    raise Unparsed(f"{path}:{number}: clock {clock} is not defined above")
                delays.setdefault((port, clocks[clock], clock_edge, data_edge), {})[words[0]] = float(value)
            elif words[0] in ("slew_max", "slew_min") and len(words) == 4:
                side = "late" if words[0] == "slew_max" else "early"
                slews.setdefault((words[1], words[2]), {})[side] = float(words[3])
            elif words[0] != "load":
                raise Unparsed(f"{path}:{number}: unparsed line")
    incomplete = [key for key, value in delays.items() if len(value) != 2]
    if incomplete:
        raise Unparsed(f"{path}: {' '.join(incomplete[0])} has no early or no late figure")
    return delays, slews


def table(indent, name, loads, values):
    return [f"{indent}{name}({TEMPLATE}) {{\n",
            f'{indent}  index_1("{", ".join(loads)}");\n',
            f'{indent}  values("{",".join(f"{value:.5f}" for value in values)}");\n',
            f"{indent}}}\n"]


def groups(lines):
    """Each line, or a whole timing group as one list of lines."""
    index = 0
    while index < len(lines):
        if re.match(r"^\s*timing\(\)\s*\{", lines[index]):
            depth = 0
            group = []
            while True:
                if index == len(lines):
                    raise Unparsed("file ends inside a timing group")
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            yield group
        else:
            yield lines[index]
            index += 1


def write_model(lines, side, library, loads, sweeps, out):
    used = set()
    text = []
    pin = None
    direction = None
    template = False
    for item in groups(lines):
        if isinstance(item, str):
            line = item
            if not text:
                if not line.startswith("library ("):
                    raise Unparsed("first line is not a library group")
                line = f"library ({library}) {{\n"
            match = re.match(r'^\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
            if match:
                pin = match.group(2) if match.group(1) == "pin" else None
                direction = None
            match = re.match(r"^(\s*)direction\s*:\s*(\w+)\s*;", line)
            if match and pin:
                direction = match.group(2)
            # The tables count the block's own wire, so an output pin adds no load of its own
            match = re.match(r"^(\s*)capacitance\s*:", line)
            if match and pin and direction == "output":
                line = f"{match.group(1)}capacitance : 0.0000;\n"
            if re.match(r"^\s*(type|cell)\s*\(", line) and not template:
                template = True
                indent = re.match(r"^(\s*)", line).group(1)
                text += [f"{indent}lu_table_template({TEMPLATE}) {{\n",
                         f"{indent}  variable_1 : total_output_net_capacitance;\n",
                         f'{indent}  index_1("{", ".join(loads)}");\n', f"{indent}}}\n"]
            text.append(line)
            continue

        group = "".join(item)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kind = kind.group(1) if kind else "combinational"
        if kind in CHECKS:
            text += item
            continue
        if kind not in EDGES:
            raise Unparsed(f"pin {pin} has a {kind} arc, which has no clock-to-output figures")
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        indent = re.match(r"^(\s*)", item[0]).group(1)
        new = [item[0], f'{indent}  related_pin : "{related.group(1) if related else ""}";\n',
               f"{indent}  timing_type : {kind};\n"]
        for data_edge in ("rise", "fall"):
            key = (pin, related.group(1) if related else "", EDGES[kind], data_edge)
            delays = [sweeps[load][0].get(key, {}).get(side) for load in loads]
            slews = [sweeps[load][1].get((pin, data_edge), {}).get(side) for load in loads]
            if None in delays or None in slews:
                raise Unparsed(f"no {side} figures for {' '.join(key)} at every load")
            new += table(indent + "  ", f"cell_{data_edge}", loads, delays)
            new += table(indent + "  ", f"{data_edge}_transition", loads, slews)
            used.add(key)
        new.append(f"{indent}}}\n")
        text += new

    unused = sorted(set(sweeps[loads[0]][0]) - used)
    if unused:
        raise Unparsed(f"{len(unused)} clock-to-output figures have no arc, first {' '.join(unused[0])}")
    with open(out, "w", encoding="utf-8") as handle:
        handle.writelines(text)
    return len(used)


def main():
    parser = argparse.ArgumentParser(
        description="Write the late and early models of a block from write_timing_model's model, with each "
                    "clock-to-output table taken from the late or early arrival timed at each load.")
    parser.add_argument("model")
    parser.add_argument("sweep", help="prefix of the figures at each load, which end in .LOAD")
    parser.add_argument("--loads", nargs="+", required=True, help="output loads in fF, ascending")
    parser.add_argument("--late", nargs=2, required=True, metavar=("LIBRARY", "FILE"))
    parser.add_argument("--early", nargs=2, required=True, metavar=("LIBRARY", "FILE"))
    args = parser.parse_args()

    try:
        if [float(load) for load in args.loads] != sorted({float(load) for load in args.loads}):
            raise Unparsed(f"loads {' '.join(args.loads)} do not ascend")
        sweeps = {load: read_sweep(f"{args.sweep}.{load}") for load in args.loads}
        with open(args.model, encoding="utf-8") as handle:
            lines = handle.read().splitlines(keepends=True)
        for side, (library, out) in (("late", args.late), ("early", args.early)):
            count = write_model(lines, side, library, args.loads, sweeps, out)
            log(f"wrote {out}, {count} {side} clock-to-output tables at {len(args.loads)} loads")
    except (Unparsed, OSError, ValueError) as error:
        log(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
