#!/usr/bin/env python3
"""Cell counts from Yosys statistics"""

import argparse
import json
import math
import re
import sys

KINDS = [
    ("macro", r"^fakeregfile_"),
    ("flop", r"^(DFF|SDF)"),
    ("latch", r"^(DHL|DLL)"),
    ("clock_gate", r"^ICG"),
    ("buffer", r"^(BUF|HB)"),
    ("tie", r"^TIE"),
    ("inverter", r"^INV"),
]


def kind_of(cell_type):
    for kind, pattern in KINDS:
        if re.match(pattern, cell_type):
            return kind
    return "logic"


def flavour_of(cell_type):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell_type)
    return {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


class Counts:
    def __init__(self):
        self.by_kind = {}
        self.by_flavour = {}
        self.by_type = {}

    def add(self, cell_type, number):
        kind = kind_of(cell_type)
        self.by_kind[kind] = self.by_kind.get(kind, 0) + number
        self.by_type[cell_type] = self.by_type.get(cell_type, 0) + number
        flavour = flavour_of(cell_type)
        if flavour:
            self.by_flavour[flavour] = self.by_flavour.get(flavour, 0) + number

    def merge(self, other, times=1):
        for cell_type, number in other.by_type.items():
            self.add(cell_type, number * times)

    @property
    def total(self):
        return sum(self.by_kind.values())

    @property
    def without_buffers(self):
        return self.total - self.by_kind.get("buffer", 0) - self.by_kind.get("tie", 0)

    def get(self, kind):
        return self.by_kind.get(kind, 0)


def load(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
        return {name.lstrip("\\"): module for name, module in data["modules"].items()}
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cell_count: error: cannot read {path}: {error}")


def unit_tree(modules, top):
    """Recursive counts for every module, with the modules each one instantiates."""
    totals = {}

    def visit(name, depth=0):
        if name in totals:
            return totals[name]
        if depth > 64:
            sys.exit(f"cell_count: error: hierarchy loop at {name}")
        counts = Counts()
        for cell_type, number in modules[name]["num_cells_by_type"].items():
            if cell_type in modules:
                counts.merge(visit(cell_type, depth + 1), number)
            elif cell_type.startswith("$"):
                sys.exit(f"cell_count: error: {name} holds unmapped cell {cell_type}")
            else:
                counts.add(cell_type, number)
        totals[name] = counts
        return counts

    if top not in modules:
        sys.exit(f"cell_count: error: no module {top} in the statistics")
    visit(top)
    return totals


def instance_path(module, top):
    return module.split(f"${top}.", 1)[1] if f"${top}." in module else module


def row(label, counts, width):
    return (f"{label:<{width}} {counts.total:>8} {counts.without_buffers:>8} {counts.get('flop'):>7} "
            f"{counts.get('buffer'):>7} {counts.get('inverter'):>7} {counts.get('macro'):>6}")


def main():
    parser = argparse.ArgumentParser(description="Summarise Yosys 'stat -json' output by kind, flavour and unit.")
    parser.add_argument("--flat", required=True, help="stat -json of the flat netlist")
    parser.add_argument("--units", help="stat -json of the hierarchical mapping")
    parser.add_argument("--top", default="wetzlar_hist")
    parser.add_argument("--depth", type=int, default=3, help="unit levels to list")
    parser.add_argument("--chain-length", type=int, default=500, help="longest scan chain")
    parser.add_argument("--chain-room", type=float, default=0.10, help="room left in each chain")
    parser.add_argument("--out", help="report file (default: standard output only)")
    args = parser.parse_args()

    lines = []
    flat_modules = load(args.flat)
    if args.top not in flat_modules:
        sys.exit(f"cell_count: error: no module {args.top} in {args.flat}")
    flat = unit_tree(flat_modules, args.top)[args.top]

    lines.append(f"Cell count of {args.top}")
    lines.append("")
    lines.append(f"{'cells':<34} {flat.total:>8}")
    lines.append(f"{'cells without buffers and ties':<34} {flat.without_buffers:>8}")
    for kind, _ in KINDS + [("logic", None)]:
        lines.append(f"{'  ' + kind:<34} {flat.get(kind):>8}")
    standard = sum(flat.by_flavour.values())
    for flavour in sorted(flat.by_flavour):
        share = 100.0 * flat.by_flavour[flavour] / standard if standard else 0.0
        lines.append(f"{'  ' + flavour + ' share of kit cells':<34} {flat.by_flavour[flavour]:>8} {share:6.1f}%")

    flops = flat.get("flop")
    if flops:
        chains = math.ceil(flops / (args.chain_length * (1.0 - args.chain_room)))
        lines.append("")
        lines.append(f"scan chains for {flops} flops, at most {args.chain_length} a chain with "
                     f"{100 * args.chain_room:.0f}% room: {chains} (about {math.ceil(flops / chains)} a chain)")

    lines.append("")
    lines.append("Flops, clock gates and macros by cell")
    for cell_type, number in sorted(flat.by_type.items()):
        if kind_of(cell_type) in ("flop", "latch", "clock_gate", "macro"):
            lines.append(f"  {cell_type:<32} {number:>8}")

    if args.units:
        modules = load(args.units)
        totals = unit_tree(modules, args.top)
        width = 44
        lines.append("")
        lines.append("Cells by unit (hierarchical mapping, before flattening)")
        lines.append("")
        lines.append(f"{'instance':<{width}} {'cells':>8} {'no buf':>8} {'flops':>7} {'buffers':>7} "
                     f"{'inverters':>7} {'macros':>6}")

        def walk(name, label, depth):
            lines.append(row("  " * depth + label, totals[name], width))
            if depth + 1 >= args.depth:
                return
            parent = instance_path(name, args.top) if depth else ""
            for child in sorted(c for c in modules[name]["num_cells_by_type"] if c in modules):
                path = instance_path(child, args.top)
                walk(child, path[len(parent) + 1:] if parent and path.startswith(parent + ".") else path, depth + 1)

        walk(args.top, args.top, 0)
        own = Counts()
        for cell_type, number in modules[args.top]["num_cells_by_type"].items():
            if cell_type not in modules:
                own.add(cell_type, number)
        lines.append(row("  (top-level glue)", own, width))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
