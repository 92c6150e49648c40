# Scan-enable buffer tree of wetzlar_hist
#
# Placement's design repair buffers scan_en as it buffers any other net of high fanout:
# on the release 1.0 layout that left 344 buffers in chains up to 24 deep behind the port
# (482 with the hold buffers added later), and the scan-enable pins of the scan flops were
# reached from 0.13 to 1.76 ns after the port at SS.
# This stage takes those buffers out and puts in a planned tree instead: a buffer at the
# port, a root at the middle of the loads, then levels that each cut their region into
# equal parts across its longer side, down to leaf buffers that drive the scan-enable
# pins of about LEAF neighbouring scan flops and clock gates. Every pin is then the same
# number of buffers from the port, with short wires at each level.

import argparse
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

BUFFER = re.compile(r"^(BUF|HB)")
SCAN = re.compile(r"^SDFH(x[1234])_ASAP7_75t_(L|SL|R|SRAM)$")
GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(L|SL|R|SRAM)$")


def log(message):
    print(f"scan_enable_tree: {message}", flush=True)


def fail(message):
    print(f"scan_enable_tree: error: {message}", flush=True)
    sys.exit(1)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def split(items, count):
    """Cut items (x, y, payload) into count parts of equal size, each time across the longer side."""
    if count == 1:
        return [items]
    xs = [i[0] for i in items]
    ys = [i[1] for i in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda i: (i[axis], i[1 - axis], i[2]))
    first = count // 2
    cut = round(len(ordered) * first / count)
    return split(ordered[:cut], first) + split(ordered[cut:], count - first)


def collect(net, buffers, sinks, depth=0, limit=64):
    """Every buffer of the present tree under net, and every other load."""
    if depth > limit:
        fail(f"the tree under {net.getName()} is deeper than {limit} buffers")
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            buffers.append(inst)
            out = inst.findITerm("Y")
            if out is None or out.getNet() is None:
                fail(f"buffer {inst.getName()} on the scan-enable tree has no output net")
            collect(out.getNet(), buffers, sinks, depth + 1, limit)
        else:
            sinks.append(iterm)


def main():
    parser = argparse.ArgumentParser(description="Replace the scan-enable buffers by a planned tree.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--leaf", type=int, default=20, help="most scan-enable pins on one leaf buffer")
    parser.add_argument("--fanout", type=int, default=8, help="buffers that each level drives")
    parser.add_argument("--port-buffer", default="BUFx6f_ASAP7_75t_L")
    parser.add_argument("--level-buffers", nargs="+",
                        default=["BUFx16f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L"],
                        help="masters from the root down; the last one is used for every lower level")
    parser.add_argument("--leaf-buffer", default="BUFx4f_ASAP7_75t_L")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set_thread_count {args.threads}")
    if not os.path.isfile(args.input):
        fail(f"no file {args.input}")
    design.readDb(args.input)
    block = design.getBlock()
    if block is None:
        fail(f"{args.input} holds no block")
    db = design.getDb()
    masters = {}
    for name in [args.port_buffer, args.leaf_buffer] + args.level_buffers:
        masters[name] = db.findMaster(name)
        if masters[name] is None:
            fail(f"no master {name}")
    dbu = block.getDbUnitsPerMicron()

    bterm = block.findBTerm(args.port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {args.port} with a net")
    port_net = bterm.getNet()
    port_box = bterm.getBBox()
    port_xy = ((port_box.xMin() + port_box.xMax()) / 2, (port_box.yMin() + port_box.yMax()) / 2)

    # The present tree and its loads
    buffers, sinks = [], []
    collect(port_net, buffers, sinks)
    kinds = {"scan flop SE": 0, "clock gate SE": 0}
    for iterm in sinks:
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if SCAN.match(master) and pin == "SE":
            kinds["scan flop SE"] += 1
        elif GATE.match(master) and pin == "SE":
            kinds["clock gate SE"] += 1
        else:
            fail(f"{args.port} reaches {iterm.getInst().getName()}/{pin} ({master}), "
                 "which is neither a scan flop's nor a clock gate's scan-enable pin")
    if kinds["scan flop SE"] == 0:
        fail(f"{args.port} reaches no scan flop")
    log(f"{len(buffers)} buffers before, {len(sinks)} loads: "
        + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))

    # Take the present buffers out, with their nets
    loads = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in sinks]
    for iterm in sinks:
        iterm.disconnect()
    for inst in buffers:
        out = inst.findITerm("Y").getNet()
        inst.findITerm("A").disconnect()
        inst.findITerm("Y").disconnect()
        odb.dbInst_destroy(inst)
        if out is not None and out != port_net:
            odb.dbNet_destroy(out)
    for iterm in port_net.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            fail(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} is still on {port_net.getName()}")

    # Plan: levels of equal fanout down to leaves of at most args.leaf loads
    sinks = []
    for inst_name, pin in loads:
        inst = block.findInst(inst_name)
        x, y = center(inst)
        sinks.append((x, y, f"{inst_name}/{pin}"))
    leaves_needed = math.ceil(len(sinks) / args.leaf)
    depth = max(1, math.ceil(math.log(leaves_needed, args.fanout) - 1e-9))
    log(f"{len(sinks)} loads in {args.fanout ** depth} leaves under {depth} levels of fanout {args.fanout}")

    supplies = [(pin, block.findNet(pin)) for pin in ("VDD", "VSS")]
    count = [0]
    levels = {}

    def new_buffer(master_name, level, x, y, input_net):
        index = count[0]
        count[0] += 1
        inst = odb.dbInst_create(block, masters[master_name], f"scan_en_tree_{level}_{index}")
        # Name the net apart from its buffer: a SPEF reader takes "net:node" for an
        # instance pin when a net and an instance share a name, and the net loses its parasitics
        out = odb.dbNet_create(block, f"scan_en_net_{level}_{index}")
        inst.findITerm("A").connect(input_net)
        inst.findITerm("Y").connect(out)
        for pin, net in supplies:
            if net is not None and inst.findITerm(pin) is not None:
                inst.findITerm(pin).connect(net)
        core = block.getCoreArea()
        px = min(max(int(x - inst.getMaster().getWidth() / 2), core.xMin()), core.xMax() - inst.getMaster().getWidth())
        py = min(max(int(y - inst.getMaster().getHeight() / 2), core.yMin()), core.yMax() - inst.getMaster().getHeight())
        inst.setLocation(px, py)
        inst.setPlacementStatus("PLACED")
        levels.setdefault(level, []).append(inst)
        return out

    def build(items, level, input_net):
        x = sum(i[0] for i in items) / len(items)
        y = sum(i[1] for i in items) / len(items)
        if level == depth:
            out = new_buffer(args.leaf_buffer, f"leaf", x, y, input_net)
            for _, _, name in items:
                inst_name, pin = name.rsplit("/", 1)
                block.findInst(inst_name).findITerm(pin).connect(out)
            return
        master = args.level_buffers[min(level, len(args.level_buffers) - 1)]
        out = new_buffer(master, f"l{level}", x, y, input_net)
        for part in split(items, args.fanout):
            build(part, level + 1, out)

    root_net = new_buffer(args.port_buffer, "port", port_xy[0], port_xy[1], port_net)
    build(sinks, 0, root_net)

    # Legalize the new buffers
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")

    # Trace the new tree from the port and check it against the plan
    traced, reached = [], {}

    def trace(net, level):
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            inst = iterm.getInst()
            if inst.getName().startswith("scan_en_tree_"):
                traced.append(inst)
                trace(inst.findITerm("Y").getNet(), level + 1)
            else:
                reached[f"{inst.getName()}/{iterm.getMTerm().getName()}"] = level

    trace(port_net, 0)
    if len(port_net.getITerms()) - sum(1 for i in port_net.getITerms() if i.getSigType() in ("POWER", "GROUND")) != 1:
        fail(f"{port_net.getName()} drives more than its port buffer")
    if sorted(reached) != sorted(name for _, _, name in sinks):
        fail(f"the tree reaches {len(reached)} pins, planned {len(sinks)}")
    depths = set(reached.values())
    if depths != {depth + 2}:
        fail(f"scan-enable pins lie {sorted(depths)} buffers from the port, planned {depth + 2}")
    if len(traced) != count[0]:
        fail(f"{count[0]} buffers made, {len(traced)} traced from the port")

    # Check that no net shares a name with an instance
    clashes = [net.getName() for net in block.getNets() if block.findInst(net.getName()) is not None]
    if clashes:
        fail(f"{len(clashes)} nets are named like an instance, the first {clashes[0]}")

    # Report each level: buffers, fanout and half-perimeter of the nets they drive
    lines = [f"# Scan-enable tree of {block.getName()}, written by flow/scan_enable_tree.py",
             f"port {args.port}",
             f"buffers_before {len(buffers)}",
             f"buffers_after {count[0]}",
             f"loads {len(sinks)} scan_flop_se {kinds['scan flop SE']} clock_gate_se {kinds['clock gate SE']}",
             f"buffers_from_port_to_every_pin {depth + 2}",
             "level buffers master fanout_min fanout_max hpwl_um_mean hpwl_um_max"]
    order = ["port"] + [f"l{level}" for level in range(depth)] + ["leaf"]
    for level in order:
        insts = levels[level]
        fanouts, hpwls = [], []
        for inst in insts:
            net = inst.findITerm("Y").getNet()
            pins = [i for i in net.getITerms() if not i.isOutputSignal() and i.getSigType() not in ("POWER", "GROUND")]
            fanouts.append(len(pins))
            xs, ys = [], []
            for i in list(net.getITerms()):
                if i.getSigType() in ("POWER", "GROUND"):
                    continue
                x, y = center(i.getInst())
                xs.append(x)
                ys.append(y)
            hpwls.append((max(xs) - min(xs) + max(ys) - min(ys)) / dbu)
        masters_used = sorted({inst.getMaster().getName() for inst in insts})
        lines.append(f"{level} {len(insts)} {','.join(masters_used)} {min(fanouts)} {max(fanouts)} "
                     f"{sum(hpwls) / len(hpwls):.1f} {max(hpwls):.1f}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        log(line)

    design.writeDb(args.output)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
