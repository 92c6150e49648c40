#!/usr/bin/env python3
"""Clock insertion delay and skew of core_clk and cfg_clk at each corner"""

import argparse
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ("core_clk", "cfg_clk")
GROUP = re.compile(r"^clock_insertion: (\w+) group (registers|macros) (\w+) count (\d+) min_ps ([-\d.]+) "
                   r"max_ps ([-\d.]+) mean_ps ([-\d.]+) skew_ps ([-\d.]+) earliest (\S+) latest (\S+)$")
FANOUT = re.compile(r"^clock_insertion: (\w+) leaf_fanout_max (\d+) (\S*)$")
PERIOD = re.compile(r"^clock_insertion: (\w+) period core_clk ([\d.]+) cfg_clk ([\d.]+)$")
UNCLOCKED = re.compile(r"^clock_insertion: (\w+) pins_without_one_clock (\d+)$")


def log(message):
    print(f"clock_insertion: {message}", flush=True)


def fail(message):
    print(f"clock_insertion: error: {message}", flush=True)
    sys.exit(1)


def run_corner(args, corner):
    """One OpenROAD run with one corner's views, as the figures must not mix corners."""
    log_file = os.path.join(args.out, f"{corner}.log")
    environment = dict(os.environ, KIT_TCL=args.kit, CORNER=corner, CLOCK_DB=args.db, CLOCK_SDC=args.sdc,
                       CLOCK_SPEF=args.spef or "", CLOCK_WIRE_LAYER=args.wire_layer)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
               "scripts/clock_insertion.tcl"]
    log(f"{corner}: " + " ".join(command))
    try:
        process = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{corner}: openroad timed out after {args.timeout} s")
    with open(log_file, "w") as handle:
        handle.write(process.stdout)
    lines = process.stdout.splitlines()
    errors = [line for line in lines if line.startswith("Error") or line.startswith("[ERROR")]
    if process.returncode != 0 or errors or f"clock_insertion: {corner} done" not in lines:
        for line in (errors or lines[-10:]):
            print(line)
        fail(f"{corner}: openroad did not finish (exit {process.returncode}), see {log_file}")

    result = {"groups": {}}
    for line in lines:
        if not line.startswith("clock_insertion:"):
            continue
        match = GROUP.match(line)
        if match:
            kind, clock = match.group(2), match.group(3)
            result["groups"][(kind, clock)] = {
                "count": int(match.group(4)), "min": float(match.group(5)), "max": float(match.group(6)),
                "mean": float(match.group(7)), "skew": float(match.group(8)),
                "earliest": match.group(9), "latest": match.group(10)}
            continue
        match = FANOUT.match(line)
        if match:
            result["fanout"] = (int(match.group(2)), match.group(3))
            continue
        match = PERIOD.match(line)
        if match:
            result["period"] = float(match.group(2))
            continue
        match = UNCLOCKED.match(line)
        if match:
            result["unclocked"] = int(match.group(2))
            continue
        if line.endswith(" done") or "parasitics" in line or " has clocks " in line:
            continue
        fail(f"{corner}: cannot read '{line}'")
    for key in ("fanout", "period", "unclocked"):
        if key not in result:
            fail(f"{corner}: OpenROAD printed no {key} line")
    for clock in CLOCKS:
        if ("registers", clock) not in result["groups"]:
            fail(f"{corner}: no register is clocked by {clock}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew by clock, and core_clk against cfg_clk.")
    parser.add_argument("--db", required=True, help="database with a built clock tree")
    parser.add_argument("--spef", help="extracted parasitics; without them, parasitics are estimated from placement")
    parser.add_argument("--kit", required=True, help="kit views (kit.tcl)")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--wire-layer", default="M5", help="layer of the estimated clock wires")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit in percent of the core_clk period")
    parser.add_argument("--limit-ps", type=float, required=True, help="limit in ps; the larger of the two applies")
    parser.add_argument("--max-leaf-fanout", type=int, default=200,
                        help="more register clock pins than this on one net means no tree was built")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad is not on the path")
    for path in [args.db, args.kit, args.sdc, "scripts/clock_insertion.tcl"] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)
    if not args.spef:
        log("no SPEF given: parasitics are estimated from placement")

    problems = []
    for corner in args.corners.split():
        result = run_corner(args, corner)
        fanout, net = result["fanout"]
        if fanout > args.max_leaf_fanout:
            fail(f"{corner}: {fanout} register clock pins on net {net}, so no clock tree is built")
        if result["unclocked"]:
            log(f"{corner}: {result['unclocked']} clock pins have no single clock and are left out")
        log(f"{corner}: largest leaf net {net} with {fanout} pins")

        # Table of the groups
        log(f"{corner}: {'clock':9s} {'pins':10s} {'count':>6s} {'min ps':>8s} {'max ps':>8s} {'mean ps':>8s} "
            f"{'skew ps':>8s}")
        for (kind, clock), group in sorted(result["groups"].items(), key=lambda item: (item[0][1], item[0][0])):
            log(f"{corner}: {clock:9s} {kind:10s} {group['count']:6d} {group['min']:8.1f} {group['max']:8.1f} "
                f"{group['mean']:8.1f} {group['skew']:8.1f}")
        for clock in CLOCKS:
            group = result["groups"][("registers", clock)]
            log(f"{corner}: {clock} earliest register {group['earliest']}, latest {group['latest']}")

        # The two domains against each other
        core = result["groups"][("registers", "core_clk")]["mean"]
        config = result["groups"][("registers", "cfg_clk")]["mean"]
        difference = core - config
        limit = max(args.limit_pct / 100.0 * result["period"], args.limit_ps)
        verdict = "PASS" if abs(difference) <= limit else "FAIL"
        log(f"{corner}: {verdict} core_clk minus cfg_clk mean insertion at the registers {difference:+.1f} ps, "
            f"limit {limit:.1f} ps (the larger of {args.limit_pct:g}% of {result['period']:.0f} ps and "
            f"{args.limit_ps:g} ps)")
        if verdict != "PASS":
            problems.append(f"{corner}: core_clk and cfg_clk differ by {difference:+.1f} ps, limit {limit:.1f} ps")

    for problem in problems:
        log(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    log(f"PASS at {args.corners}")


if __name__ == "__main__":
    main()
