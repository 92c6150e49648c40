# Scan chain stitching of wetzlar_hist

import argparse
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

SCAN = re.compile(r"^SDFH(x[1234])_ASAP7_75t_(L|SL|R|SRAM)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def log(message):
    print(f"scan_stitch: {message}", flush=True)


def fail(message):
    print(f"scan_stitch: error: {message}", flush=True)
    sys.exit(1)


def excluded(name, prefixes):
    return any(name.startswith(prefix + sep) for prefix in prefixes for sep in "./")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffer(net):
    """The input net of the buffer that drives net, if a buffer drives it."""
    driver = driver_of(net)
    if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
        return None
    return driver.getInst().findITerm("A").getNet()


def holds_own_output(inst, limit=64):
    """True where SI is on the flop's own QN, directly or through the repair buffers on that net."""
    net = inst.findITerm("SI").getNet()
    own = inst.findITerm("QN").getNet()
    for _ in range(limit):
        if net is None:
            return False
        if net == own:
            return True
        net = through_buffer(net)
    return False


def remove_dead_buffers(net):
    """Remove the buffers that drove only a disconnected SI, up the tree."""
    removed = 0
    while net is not None and not net.getBTerms() and all(i.isOutputSignal() for i in net.getITerms()):
        upstream = through_buffer(net)
        if upstream is None:
            break
        odb.dbInst_destroy(driver_of(net).getInst())
        odb.dbNet_destroy(net)
        removed += 1
        net = upstream
    return removed


def clock_root(net, limit=64):
    """Follow a clock net up through buffers and inverters to its gate, mux or port."""
    for _ in range(limit):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return net.getName()
        inst = driver.getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return inst.getName()
        inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        if len(inputs) != 1:
            return inst.getName()
        net = inputs[0].getNet()
    fail(f"clock net {net.getName()} does not end within {limit} buffers")


def split(flops, count):
    """Cut the flops into count regions of equal size, each time across the longer side."""
    if count == 1:
        return [flops]
    xs = [f[1] for f in flops]
    ys = [f[2] for f in flops]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(flops, key=lambda f: (f[axis], f[3 - axis], f[0].getName()))
    first = count // 2
    cut = round(len(ordered) * first / count)
    return split(ordered[:cut], first) + split(ordered[cut:], count - first)


def serpentine(flops):
    """Order a region's flops in horizontal bands, alternating west-east and east-west."""
    xs = [f[1] for f in flops]
    ys = [f[2] for f in flops]
    width = max(max(xs) - min(xs), 1)
    height = max(max(ys) - min(ys), 1)
    spacing = math.sqrt(width * height / len(flops))
    bands = max(1, round(height / (2 * spacing)))
    band_height = height / bands
    y0 = min(ys)

    def key(flop):
        band = min(bands - 1, int((flop[2] - y0) / band_height))
        return (band, flop[1] if band % 2 == 0 else -flop[1], flop[0].getName())

    return sorted(flops, key=key)


def chain_wire(chain):
    return sum(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(chain, chain[1:]))


def place_near(inst, x, y, block):
    core = block.getCoreArea()
    x = min(max(int(x), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(int(y), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def main():
    parser = argparse.ArgumentParser(description="Stitch the scan flops into chains by placement.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in and scan_out ports")
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--config-mux", default="u_clk_mux.u_mux",
                        help="clock mux whose output clocks the configuration domain")
    parser.add_argument("--exclude", nargs="*", default=["u_core_rst_sync", "u_cfg_rst_sync"])
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--def-out")
    parser.add_argument("--threads", type=int, default=6)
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
    buffer_master = db.findMaster(args.buffer)
    if buffer_master is None:
        fail(f"no master {args.buffer}")

    # Find the scan ports
    ports = {"in": {}, "out": {}}
    for bterm in block.getBTerms():
        match = PORT.match(bterm.getName())
        if match:
            ports[match.group(1)][int(match.group(2))] = bterm
    for kind in ("in", "out"):
        if sorted(ports[kind]) != list(range(args.chains)):
            fail(f"scan_{kind} ports {sorted(ports[kind])} do not match {args.chains} chains")

    # Sort the scan flops by clock domain
    domains = {"core": [], "config": []}
    for inst in block.getInsts():
        if not SCAN.match(inst.getMaster().getName()):
            continue
        name = inst.getName()
        if excluded(name, args.exclude):
            fail(f"{name} is a scan flop under a synchronizer prefix")
        clock = inst.findITerm("CLK")
        if not holds_own_output(inst):
            fail(f"{name} is already stitched (SI is not on its own QN)")
        if clock.getNet() is None:
            fail(f"{name} has no clock")
        if not inst.isPlaced():
            fail(f"{name} is not placed")
        root = clock_root(clock.getNet())
        x, y = center(inst)
        domains["config" if root == args.config_mux else "core"].append((inst, x, y))
    total = sum(len(flops) for flops in domains.values())
    log(f"{total} scan flops: {len(domains['core'])} in the core domain, "
        f"{len(domains['config'])} in the configuration domain (behind {args.config_mux})")
    if not domains["core"]:
        fail("no scan flop found")

    # Give the configuration domain chains of its own, and bisect the core domain into the rest
    config_chains = math.ceil(len(domains["config"]) / args.max_length)
    core_chains = args.chains - config_chains
    if core_chains < 1 or math.ceil(len(domains["core"]) / core_chains) > args.max_length:
        fail(f"{len(domains['core'])} core flops do not fit {core_chains} chains of {args.max_length}")
    regions = split(domains["core"], core_chains)
    if config_chains:
        regions += split(domains["config"], config_chains)
    chains = [serpentine(region) for region in regions]

    # Connect scan_in to the first SI through a buffer at the port, each QN to the next SI,
    # and the last QN to scan_out through a buffer beside the last flop
    dbu = block.getDbUnitsPerMicron()
    removed_buffers = 0
    for index, chain in enumerate(chains):
        scan_in = ports["in"][index]
        in_net = scan_in.getNet()
        if in_net is None:
            in_net = odb.dbNet_create(block, scan_in.getName())
            scan_in.connect(in_net)
        if in_net.getITerms():
            fail(f"{scan_in.getName()} already drives {in_net.getITerms()[0].getInst().getName()}")
        in_buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{index}")
        in_buffer.findITerm("A").connect(in_net)
        head_net = odb.dbNet_create(block, f"scan_head_{index}")
        in_buffer.findITerm("Y").connect(head_net)
        port_box = scan_in.getBBox()
        place_near(in_buffer, port_box.xMin(), port_box.yMin(), block)

        previous = head_net
        for inst, _, _ in chain:
            si = inst.findITerm("SI")
            old = si.getNet()
            si.disconnect()
            removed_buffers += remove_dead_buffers(old)
            si.connect(previous)
            previous = inst.findITerm("QN").getNet()

        scan_out = ports["out"][index]
        out_net = scan_out.getNet()
        if out_net is None:
            out_net = odb.dbNet_create(block, scan_out.getName())
            scan_out.connect(out_net)
        for iterm in list(out_net.getITerms()):
            tie = iterm.getInst()
            iterm.disconnect()
            if all(i.getNet() is None for i in tie.getITerms() if i.isOutputSignal()):
                odb.dbInst_destroy(tie)
        out_buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
        out_buffer.findITerm("A").connect(previous)
        out_buffer.findITerm("Y").connect(out_net)
        last = chain[-1]
        place_near(out_buffer, last[1], last[2], block)
        for inst in (in_buffer, out_buffer):
            for pin, net in (("VDD", "VDD"), ("VSS", "VSS")):
                supply = block.findNet(net)
                if supply is not None and inst.findITerm(pin) is not None:
                    inst.findITerm(pin).connect(supply)

    log(f"removed {removed_buffers} buffers that drove only an SI pin")

    # Trace every chain from its port and check it against the plan
    seen = set()
    for index, chain in enumerate(chains):
        net = ports["in"][index].getNet()
        buffer = [i for i in net.getITerms() if i.isInputSignal()]
        if len(buffer) != 1:
            fail(f"scan_in[{index}] drives {len(buffer)} pins")
        net = buffer[0].getInst().findITerm("Y").getNet()
        traced = []
        while True:
            loads = [i for i in net.getITerms() if i.getMTerm().getName() == "SI"
                     and SCAN.match(i.getInst().getMaster().getName())]
            if not loads:
                break
            if len(loads) != 1:
                fail(f"chain {index}: net {net.getName()} reaches {len(loads)} SI pins")
            inst = loads[0].getInst()
            if inst.getName() in seen:
                fail(f"chain {index}: {inst.getName()} is reached twice")
            seen.add(inst.getName())
            traced.append(inst)
            net = inst.findITerm("QN").getNet()
        ends = [i for i in net.getITerms() if i.getInst().getName() == f"scan_out_buffer_{index}"]
        if len(ends) != 1 or [b.getName() for b in ends[0].getInst().findITerm("Y").getNet().getBTerms()] \
                != [f"scan_out[{index}]"]:
            fail(f"chain {index} does not end on scan_out[{index}]")
        if [i.getName() for i in traced] != [f[0].getName() for f in chain]:
            fail(f"chain {index} traces {len(traced)} flops, planned {len(chain)}")
    if len(seen) != total:
        fail(f"{total - len(seen)} scan flops are on no chain")

    # Report the chains
    longest = max(len(chain) for chain in chains)
    for index, chain in enumerate(chains):
        domain = "config" if index >= core_chains else "core"
        log(f"chain {index:2d}: {len(chain):4d} flops, {domain}, "
            f"{chain_wire(chain) / dbu:8.1f} um between flops, ends on {chain[-1][0].getName()}")
    log(f"{len(chains)} chains, longest {longest} flops; each inverts, since SDFH has only QN")
    if longest > args.max_length:
        fail(f"longest chain has {longest} flops, over {args.max_length}")

    # List the flops by their netlist names, without the database's escapes
    with open(args.chain_list, "w") as handle:
        handle.write("# chain position flop\n")
        for index, chain in enumerate(chains):
            for position, (inst, _, _) in enumerate(chain):
                handle.write(f"{index} {position} {inst.getName().replace(chr(92), '')}\n")

    # Legalize the port buffers
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")
    design.writeDb(args.output)
    if args.def_out:
        design.writeDef(args.def_out)
    log(f"wrote {args.output} and {args.chain_list}")


if __name__ == "__main__":
    main()
