#!/usr/bin/env python3
"""Scan shift simulation of every chain of a wetzlar_hist netlist"""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import trace_chains, write_lengths  # noqa: E402
from sim import TimedOut, run_logged  # noqa: E402

BENCH_FILES = ["tb/scan/scan_shift_tb.sv", "tb/xcheck/kit_cells.v", "tb/xcheck/fakeregfile_64x64.v"]


def log(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    print(f"scan_shift: error: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="stitched gate-level netlist")
    parser.add_argument("--models", required=True, help="kit cell models written from Liberty")
    parser.add_argument("--chain-list", help="chain list written by the stitcher, compared with the trace")
    parser.add_argument("--out", required=True, help="folder for the lengths, the compiled bench and the logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run together")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    for path in [args.models] + BENCH_FILES:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)

    # Chain lengths and inversions from the netlist
    chains = trace_chains(args.netlist, args.chain_list)
    lengths = os.path.join(args.out, "lengths.txt")
    write_lengths(chains, lengths)
    longest = max(len(flops) for flops, _ in chains)

    # Compile
    image = os.path.join(args.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DBENCH_TOP=scan_shift_tb", "-s", "scan_shift_tb", "-P", f"scan_shift_tb.CHAINS={len(chains)}",
               "-P", f"scan_shift_tb.MAX_LENGTH={longest}", "-o", image] + BENCH_FILES + [args.models, args.netlist]
    log("compiling: " + " ".join(command))
    try:
        code, lines, seconds = run_logged(command, os.path.join(args.out, "compile.log"), args.timeout)
    except TimedOut as error:
        fail(str(error))
    if code != 0 or not os.path.isfile(image):
        for line in lines[-20:]:
            print(line)
        fail(f"iverilog failed with exit {code}")
    log(f"compiled in {seconds:.0f} s")

    # Run
    command = ["vvp", "-n", image, f"+lengths={lengths}"]
    log("running: " + " ".join(command))
    try:
        code, lines, seconds = run_logged(command, os.path.join(args.out, "run.log"),
                                          max(60, args.timeout - seconds), echo_prefix="scan_shift:")
    except TimedOut as error:
        fail(str(error))
    log(f"ran in {seconds:.0f} s")
    if code != 0:
        fail(f"vvp failed with exit {code}")

    # Judge
    errors = [line for line in lines if line.startswith("scan_shift: ERROR")]
    verdicts = [line for line in lines if line in ("scan_shift: PASS", "scan_shift: FAIL")]
    if len(verdicts) != 1:
        fail(f"the bench printed {len(verdicts)} verdicts, expected one")
    if errors or verdicts[0] != "scan_shift: PASS":
        fail(f"{len(errors)} chains failed on {args.netlist}")
    log(f"PASS {len(chains)} chains on {args.netlist}")


if __name__ == "__main__":
    main()
