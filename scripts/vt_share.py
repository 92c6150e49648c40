#!/usr/bin/env python3
"""SLVT share of the standard cells of wetzlar_hist"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def log(message):
    print(f"vt_share: {message}", flush=True)


def fail(message):
    print(f"vt_share: error: {message}", flush=True)
    sys.exit(1)


def masters_from_netlist(path):
    from netlist import Netlist, NetlistError
    try:
        netlist = Netlist(path)
    except NetlistError as error:
        fail(str(error))
    return [cell for cell, _ in netlist.instances.values()]


def masters_from_database(path):
    try:
        import odb
    except ImportError:
        fail("reading a database needs OpenROAD's Python (openroad -python)")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
    return [inst.getMaster().getName() for inst in block.getInsts()]


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells by Vt flavour and check the SLVT share.")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--max-pct", type=float, required=True, help="largest SLVT share allowed, in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"no file {args.design}")
    log(f"reading {args.design}")
    if args.design.endswith(".odb"):
        masters = masters_from_database(args.design)
    else:
        masters = masters_from_netlist(args.design)
    if not masters:
        fail("no instance found")

    # Sort every instance by flavour
    flavours, physical, others = Counter(), Counter(), Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if match is None:
            others[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical[FLAVOURS[match.group(2)]] += 1
        else:
            flavours[FLAVOURS[match.group(2)]] += 1
    for master, count in sorted(others.items()):
        log(f"left out {count} {master} (not a kit standard cell)")
    log(f"left out {sum(physical.values())} taps, fill and decap cells "
        f"({', '.join(f'{count} {name}' for name, count in sorted(physical.items())) or 'none'})")
    total = sum(flavours.values())
    if total == 0:
        fail("no standard cell to count")
    for name, count in sorted(flavours.items()):
        log(f"{name:5s} {count:7d} cells  {100.0 * count / total:5.1f}%")

    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    log(f"{verdict} SLVT {flavours['SLVT']} of {total} standard cells, {share:.2f}% (limit {args.max_pct:g}%)")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
