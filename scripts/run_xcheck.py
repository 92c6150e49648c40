#!/usr/bin/env python3
"""Four-state reset check of a wetzlar_hist netlist in Icarus"""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim import TimedOut, run_logged  # noqa: E402

BENCH_FILES = ["tb/xcheck/xcheck_tb.sv", "tb/xcheck/kit_cells.v", "tb/xcheck/fakeregfile_64x64.v"]


def log(message):
    print(f"xcheck: {message}", flush=True)


def fail(message):
    print(f"xcheck: error: {message}", flush=True)
    sys.exit(1)


def scan_width(netlist):
    """Width of scan_in in the top module's port declarations."""
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*input\s+\[(\d+):0\]\s+scan_in\s*;", line)
            if match:
                return int(match.group(1)) + 1
            if re.match(r"\s*input\s+scan_in\s*;", line):
                return 1
    fail(f"no scan_in port in {netlist}")


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of wetzlar_hist")
    parser.add_argument("--models", required=True, help="kit cell models written from Liberty")
    parser.add_argument("--out", required=True, help="folder for the compiled bench and the log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run together")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    for path in [args.netlist, args.models] + BENCH_FILES:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)

    chains = scan_width(args.netlist)
    log(f"netlist {args.netlist}, {chains} scan ports")

    # Compile
    image = os.path.join(args.out, "xcheck.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-P", f"xcheck_tb.CHAINS={chains}",
                       "-o", image] + BENCH_FILES + [args.models, args.netlist]
    log("compiling: " + " ".join(compile_command))
    try:
        code, lines, seconds = run_logged(compile_command, os.path.join(args.out, "compile.log"), args.timeout)
    except TimedOut as error:
        fail(str(error))
    if code != 0 or not os.path.isfile(image):
        for line in lines[-20:]:
            print(line)
        fail(f"iverilog failed with exit {code}")
    log(f"compiled in {seconds:.0f} s")

    # Run
    run_command = ["vvp", "-n", image]
    log("running: " + " ".join(run_command))
    try:
        code, lines, seconds = run_logged(run_command, os.path.join(args.out, "run.log"),
                                          max(60, args.timeout - seconds), echo_prefix="xcheck:")
    except TimedOut as error:
        fail(str(error))
    log(f"ran in {seconds:.0f} s")
    if code != 0:
        fail(f"vvp failed with exit {code}")

    # Judge
    errors = [line for line in lines if line.startswith("xcheck: ERROR")]
    verdicts = [line for line in lines if line in ("xcheck: PASS", "xcheck: FAIL")]
    if len(verdicts) != 1:
        fail(f"the bench printed {len(verdicts)} verdicts, expected one")
    if errors or verdicts[0] != "xcheck: PASS":
        fail(f"{len(errors)} errors on {args.netlist}")
    log(f"PASS on {args.netlist}")


if __name__ == "__main__":
    main()
