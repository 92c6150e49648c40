#!/usr/bin/env python3
"""Scan chain trace of a wetzlar_hist netlist"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
PORT_BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def log(message):
    print(f"scan_chains: {message}", flush=True)


def fail(message):
    print(f"scan_chains: error: {message}", flush=True)
    sys.exit(1)


def one_net(pins, pin, instance):
    nets = pins.get(pin, [])
    if len(nets) != 1:
        fail(f"{instance} pin {pin} has {len(nets)} nets")
    return nets[0]


class Tracer:
    """Loads of every net, to follow a chain from a scan input to a scan output."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.scan_flops = []
        for name, (cell, pins) in netlist.instances.items():
            if SCAN_FLOP.match(cell):
                self.scan_flops.append(name)
            for pin, nets in pins.items():
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L") or len(nets) != 1:
                    continue
                self.loads[netlist.resolve(nets[0])].append((name, cell, pin))
        self.out_ports = {}
        for port, kind in netlist.ports.items():
            if kind == "output" and PORT_BIT.match(port):
                self.out_ports[netlist.resolve(port)] = port

    def next_stage(self, net, visited):
        """From a net, through buffers and inverters, to the scan inputs and scan outputs it reaches."""
        found = []
        stack = [(net, 0)]
        while stack:
            net, inversions = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in self.out_ports:
                found.append(("port", self.out_ports[net], inversions))
            for name, cell, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = one_net(self.netlist.instances[name][1], "Y", name)
                    stack.append((self.netlist.resolve(output), inversions + (1 if INVERTER.match(cell) else 0)))
        return found

    def trace(self, index):
        """Flops of chain index in shift order, the inversions along it, and the port it ends on."""
        start = self.netlist.resolve(f"scan_in[{index}]")
        flops, inversions, net = [], 0, start
        seen_flops = set()
        while True:
            found = self.next_stage(net, set())
            if not found:
                hint = ", so the chains look unstitched" if not flops else ""
                fail(f"chain {index}: {net} after {len(flops)} flops reaches no scan input and no scan output{hint}")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4])
                fail(f"chain {index}: {net} after {len(flops)} flops forks to {len(found)} ends: {names}")
            kind, name, stage_inversions = found[0]
            inversions += stage_inversions
            if kind == "port":
                return flops, inversions, name
            if name in seen_flops:
                fail(f"chain {index}: {name} is reached twice, the chain is a loop")
            seen_flops.add(name)
            flops.append(name)
            pins = self.netlist.instances[name][1]
            if not pins.get("QN"):
                fail(f"chain {index}: {name} has no QN net")
            net = self.netlist.resolve(one_net(pins, "QN", name))
            inversions += 1


def read_chain_list(path):
    chains = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot read '{line}'")
            # The database escapes brackets in names, the netlist does not
            chains[int(fields[0])][int(fields[1])] = fields[2].replace("\\", "")
    result = {}
    for index, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: chain {index} has gaps in its positions")
        result[index] = [positions[p] for p in range(len(positions))]
    return result


def trace_chains(netlist_path, chain_list=None):
    """Every chain of the netlist as (flops, inverted), checked against the chain list if one is given."""
    if not os.path.isfile(netlist_path):
        fail(f"no file {netlist_path}")
    if chain_list and not os.path.isfile(chain_list):
        fail(f"no file {chain_list}")
    log(f"reading {netlist_path}")
    try:
        netlist = Netlist(netlist_path)
    except NetlistError as error:
        fail(str(error))
    tracer = Tracer(netlist)
    log(f"{len(netlist.instances)} instances, {len(tracer.scan_flops)} scan flops")
    if not tracer.scan_flops:
        fail("no scan flop in the netlist")

    inputs = sorted(int(PORT_BIT.match(p).group(2)) for p, kind in netlist.ports.items()
                    if kind == "input" and PORT_BIT.match(p))
    outputs = sorted(int(PORT_BIT.match(p).group(2)) for p, kind in netlist.ports.items()
                     if kind == "output" and PORT_BIT.match(p))
    if not inputs or inputs != list(range(len(inputs))) or outputs != inputs:
        fail(f"scan ports do not pair up: {len(inputs)} scan_in, {len(outputs)} scan_out")
    log(f"{len(inputs)} scan_in and scan_out pairs")

    # Trace every chain from its input
    chains = []
    for index in inputs:
        flops, inversions, end = tracer.trace(index)
        if end != f"scan_out[{index}]":
            fail(f"chain {index} ends on {end}, not on scan_out[{index}]")
        if not flops:
            fail(f"chain {index} holds no flop")
        inverted = inversions % 2 == 1
        log(f"chain {index:2d}: {len(flops):4d} flops, {'inverting' if inverted else 'not inverting'}, "
            f"from {flops[0]} to {flops[-1]}")
        chains.append((flops, inverted))

    # Every scan flop on exactly one chain
    on_chains = [flop for flops, _ in chains for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        fail("a flop is on two chains")
    missing = sorted(set(tracer.scan_flops) - set(on_chains))
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    # Compare with the stitcher's list
    if chain_list:
        listed = read_chain_list(chain_list)
        if sorted(listed) != list(range(len(chains))):
            fail(f"{chain_list} lists {len(listed)} chains, the netlist has {len(chains)}")
        for index, (flops, _) in enumerate(chains):
            if listed[index] != flops:
                first = next((p for p, (a, b) in enumerate(zip(listed[index], flops)) if a != b),
                             min(len(flops), len(listed[index])))
                fail(f"chain {index}: the list has {len(listed[index])} flops, the netlist {len(flops)}, "
                     f"first difference at position {first}")
        log(f"every chain matches {chain_list}")
    return chains


def write_lengths(chains, path):
    with open(path, "w") as handle:
        handle.write("# chain length inverted\n")
        for index, (flops, inverted) in enumerate(chains):
            handle.write(f"{index} {len(flops)} {int(inverted)}\n")
    log(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and check their count and lengths.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the specification asks for")
    parser.add_argument("--max-length", type=int, required=True, help="longest chain allowed, in flops")
    parser.add_argument("--chain-list", help="chain list written by the stitcher, compared with the trace")
    args = parser.parse_args()

    chains = trace_chains(args.netlist, args.chain_list)

    # Count and lengths against the specification
    flops = sum(len(chain) for chain, _ in chains)
    longest = max(len(chain) for chain, _ in chains)
    shortest = min(len(chain) for chain, _ in chains)
    log(f"{len(chains)} chains, {flops} flops, shortest {shortest}, longest {longest}")
    problems = []
    if len(chains) != args.chains:
        problems.append(f"{len(chains)} chains, the specification asks for {args.chains}")
    for index, (chain, _) in enumerate(chains):
        if len(chain) > args.max_length:
            problems.append(f"chain {index} has {len(chain)} flops, over {args.max_length}")
    for problem in problems:
        log(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    log(f"PASS {len(chains)} chains of at most {args.max_length} flops")


if __name__ == "__main__":
    main()
