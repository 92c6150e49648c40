#!/usr/bin/env python3
"""Stitched and broken netlist copies for the self-tests of the own checks"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import INSTANCE, clean  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_[A-Z]+$")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_[A-Z]+$")


def log(message):
    print(f"netlist_fixture: {message}", flush=True)


def fail(message):
    print(f"netlist_fixture: error: {message}", flush=True)
    sys.exit(1)


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", statement)
    return match.group(1) if match else None


def set_pin(statement, pin, net):
    if net.startswith("\\"):
        net += " "
    return re.sub(r"(\." + pin + r"\s*\()\s*[^()]*?\s*(\))", lambda m: m.group(1) + net + m.group(2), statement, count=1)


def main():
    parser = argparse.ArgumentParser(description="Write a stitched or broken copy of a netlist for a self-test.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--stitch", type=int, help="stitch the scan flops into this many chains, in name order")
    parser.add_argument("--chain-list", help="chain list to write with --stitch")
    parser.add_argument("--se-low", action="store_true", help="tie the scan enable of the first scan flop low")
    parser.add_argument("--gate-test-low", action="store_true", help="tie the test enable of the first clock gate low")
    parser.add_argument("--float", metavar="INSTANCE/PIN", help="leave this pin undriven")
    parser.add_argument("--flavour", choices=["SL", "L"], help="move every logic cell to this Vt flavour")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no file {args.netlist}")
    with open(args.netlist) as handle:
        statements = handle.read().split(";")

    # Find the scan flops, the clock gates and the ties on scan_out
    flops, gates, ties = [], [], {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name = clean(match.group(1)), clean(match.group(2))
        if SCAN_FLOP.match(cell):
            flops.append((name, index))
        elif CLOCK_GATE.match(cell):
            gates.append((name, index))
        elif TIE.match(cell):
            net = pin_net(statement, "L") or pin_net(statement, "H") or ""
            port = re.match(r"^scan_out\[(\d+)\]$", clean(net))
            if port:
                ties[int(port.group(1))] = index
    log(f"{len(flops)} scan flops, {len(gates)} clock gates in {args.netlist}")
    if (args.stitch or args.se_low) and not flops:
        fail("no scan flop to work on")

    if args.stitch:
        flops.sort()
        count = args.stitch
        if len(ties) < count or sorted(ties)[:count] != list(range(count)):
            fail(f"{len(ties)} scan_out ties are too few for {count} chains")

        # Fewer chains than ports: drop the spare ports and their ties
        if len(ties) > count:
            for index in range(count, len(ties)):
                statements[ties[index]] = None
            for index, statement in enumerate(statements):
                if statement is not None:
                    statements[index] = re.sub(r"\b(input|output)(\s*)\[\s*\d+\s*:\s*0\s*\](\s*scan_(in|out)\s*)$",
                                               lambda m: f"{m.group(1)}{m.group(2)}[{count - 1}:0]{m.group(3)}",
                                               statement)
            log(f"kept {count} of {len(ties)} scan port pairs")
        chains = [flops[len(flops) * c // count:len(flops) * (c + 1) // count] for c in range(count)]
        assigns = []
        for chain_index, chain in enumerate(chains):
            previous = f"scan_in[{chain_index}]"
            for name, index in chain:
                qn = pin_net(statements[index], "QN")
                if not qn:
                    fail(f"{name} has no QN net")
                statements[index] = set_pin(statements[index], "SI", previous)
                previous = qn
            assigns.append(f"\n assign scan_out[{chain_index}] = {previous}{' ' if previous.startswith(chr(92)) else ''}")
            statements[ties[chain_index]] = None
        end = max(i for i, s in enumerate(statements) if s is not None and "endmodule" in s)
        statements = [s for s in statements[:end] if s is not None] + assigns + [statements[end]]
        if args.chain_list:
            with open(args.chain_list, "w") as handle:
                handle.write("# chain position flop\n")
                for chain_index, chain in enumerate(chains):
                    for position, (name, _) in enumerate(chain):
                        handle.write(f"{chain_index} {position} {name}\n")
        log(f"stitched {len(flops)} flops into {count} chains of {len(chains[0])} to {len(chains[-1])}")

    if args.se_low:
        name, index = flops[0]
        statements[index] = set_pin(statements[index], "SE", "1'b0")
        log(f"tied SE of {name} low")

    if args.gate_test_low:
        if not gates:
            fail("no clock gate to break")
        name, index = sorted(gates)[0]
        statements[index] = set_pin(statements[index], "SE", "1'b0")
        log(f"tied SE of clock gate {name} low")

    if args.float:
        instance, pin = args.float.rsplit("/", 1)
        hits = [index for index, statement in enumerate(statements)
                if INSTANCE.match(statement) and clean(INSTANCE.match(statement).group(2)) == instance]
        if len(hits) != 1 or pin_net(statements[hits[0]], pin) is None:
            fail(f"no pin {args.float} in {args.netlist}")
        statements[hits[0]] = set_pin(statements[hits[0]], pin, "1'bz")
        log(f"left {args.float} undriven")

    if args.flavour:
        text = ";".join(statements)
        pattern = re.compile(r"\b(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_(L|SL)\b")
        text, count = pattern.subn(lambda m: f"{m.group(1)}_ASAP7_75t_{args.flavour}", text)
        statements = text.split(";")
        log(f"moved {count} cells to the {args.flavour} flavour")

    with open(args.output, "w") as handle:
        handle.write(";".join(statements))
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
