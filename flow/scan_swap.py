#!/usr/bin/env python3
"""Scan flop swap for wetzlar_hist"""

import argparse
import os
import re
import sys

import odb

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
TWIN = re.compile(r"^DFFHQN(x[123])_ASAP7_75t_(L|SL|R|SRAM)$")
SCAN = re.compile(r"^SDFH(x[1234])_ASAP7_75t_(L|SL|R|SRAM)$")


def log(message):
    print(f"scan_swap: {message}", flush=True)


def fail(message):
    print(f"scan_swap: error: {message}", flush=True)
    sys.exit(1)


def excluded(name, prefixes):
    return any(name.startswith(prefix + sep) for prefix in prefixes for sep in "./")


def swap(block, inst, scan_master, scan_enable):
    """Replace one flop by its scan twin under the same name, place and nets."""
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    placed = inst.isPlaced()
    status = inst.getPlacementStatus()
    orient = inst.getOrient()
    x, y = inst.getLocation()
    group = inst.getGroup()
    module = inst.getModule()

    if not inst.rename(name + "__unscanned"):
        fail(f"cannot rename {name}")
    scan = odb.dbInst_create(block, scan_master, name)
    if scan is None:
        fail(f"cannot create {scan_master.getName()} {name}")

    for pin, net in nets.items():
        iterm = scan.findITerm(pin)
        if iterm is None:
            fail(f"{scan_master.getName()} has no pin {pin} for {name}")
        iterm.connect(net)
    scan.findITerm("SE").connect(scan_enable)

    # Hold SI on the flop's own QN until the chains are stitched
    qn = nets.get("QN")
    if qn is None:
        qn = odb.dbNet_create(block, block.makeNewNetName())
        scan.findITerm("QN").connect(qn)
    scan.findITerm("SI").connect(qn)

    if placed:
        scan.setOrient(orient)
        scan.setLocation(x, y)
        scan.setPlacementStatus(status)
    if group is not None:
        group.addInst(scan)
    if module is not None and not module.isTop():
        module.addInst(scan)
    odb.dbInst_destroy(inst)


def main():
    parser = argparse.ArgumentParser(description="Swap DFFHQN flops for SDFH scan flops in an OpenDB database.")
    parser.add_argument("input", help="database to read (.odb)")
    parser.add_argument("output", help="database to write (.odb)")
    parser.add_argument("--scan-enable", default="scan_en", help="port whose net drives SE (default scan_en)")
    parser.add_argument("--exclude", nargs="*", default=["u_core_rst_sync", "u_cfg_rst_sync"],
                        help="instance prefixes left as plain flops (default: the reset synchronizers)")
    parser.add_argument("--dry-run", action="store_true", help="report, write nothing")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    log(f"reading {args.input}")
    if not os.path.isfile(args.input):
        fail(f"no file {args.input}")
    if odb.read_db(db, args.input) is None:
        fail(f"cannot read {args.input}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{args.input} holds no block")

    port = block.findBTerm(args.scan_enable)
    if port is None or port.getNet() is None:
        fail(f"no port {args.scan_enable} with a net in {block.getName()}")
    scan_enable = port.getNet()

    # Sort every flop
    plan, kept, already, missing = [], [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP.match(master):
            continue
        name = inst.getName()
        if excluded(name, args.exclude):
            kept.append((name, master))
        elif SCAN.match(master):
            already.append(name)
        elif TWIN.match(master):
            size, flavour = TWIN.match(master).groups()
            twin = db.findMaster(f"SDFH{size}_ASAP7_75t_{flavour}")
            if twin is None:
                missing.append((name, master, f"SDFH{size}_ASAP7_75t_{flavour} is not loaded"))
            else:
                plan.append((inst, twin))
        else:
            missing.append((name, master, "no scan twin in the kit"))

    log(f"{len(plan) + len(kept) + len(already) + len(missing)} flops: {len(plan)} to swap, "
        f"{len(already)} already scan, {len(kept)} kept as plain flops")
    for name, master in sorted(kept):
        log(f"kept {name} ({master})")
    if missing:
        for name, master, why in missing[:50]:
            print(f"  {name} ({master}): {why}", flush=True)
        fail(f"{len(missing)} flops outside {', '.join(args.exclude)} have no scan twin")
    if not args.exclude or not kept:
        fail(f"no flop matched the excluded prefixes {args.exclude}: check the synchronizer names")

    # Swap, counting by cell
    counts = {}
    for inst, twin in plan:
        key = f"{inst.getMaster().getName()} -> {twin.getName()}"
        counts[key] = counts.get(key, 0) + 1
        if not args.dry_run:
            swap(block, inst, twin, scan_enable)
    for key, number in sorted(counts.items()):
        log(f"{number:>7}  {key}")

    # Check the result
    if not args.dry_run:
        plain = [i.getName() for i in block.getInsts()
                 if FLOP.match(i.getMaster().getName()) and not SCAN.match(i.getMaster().getName())
                 and not excluded(i.getName(), args.exclude)]
        if plain:
            fail(f"{len(plain)} flops are still plain after the swap, first {plain[0]}")
        unhooked = [i.getName() for i in block.getInsts() if SCAN.match(i.getMaster().getName())
                    and (i.findITerm("SE").getNet() is None or i.findITerm("SI").getNet() is None)]
        if unhooked:
            fail(f"{len(unhooked)} scan flops have SE or SI open, first {unhooked[0]}")
        odb.write_db(db, args.output)
        log(f"swapped {len(plan)} flops; SE on {scan_enable.getName()}, SI on each flop's own QN; wrote {args.output}")
    else:
        log("dry run: nothing written")


if __name__ == "__main__":
    main()
