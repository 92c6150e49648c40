#!/usr/bin/env python3
"""Flow slack against sign-off slack on one database"""

import argparse
import json
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = {"func": "flow/sdc/func.sdc", "shift": "flow/sdc/shift.sdc"}
# The ECO's view: the functional constraints with scan_en free, so that shift paths are timed too
FREE = "func, scan_en free"


def log(message):
    print(f"timing_compare: {message}", flush=True)


def fail(message):
    print(f"timing_compare: error: {message}", flush=True)
    sys.exit(1)


def start(args, mode, corner):
    tag = "free" if mode == FREE else mode
    report = os.path.join(args.out, f"{tag}.{corner}.rpt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, THREADS="1", KIT_TCL=args.kit, CORNER=corner, IN_DB=args.db,
                       SPEF_FILE=args.spef, SDC_FILE=MODES.get(mode, MODES["func"]), REPORT_FILE=report,
                       TEST_INPUTS_FREE="1" if mode == FREE else "0")
    handle = open(os.path.join(args.out, f"{tag}.{corner}.log"), "w")
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "flow/report_corner.tcl"]
    process = subprocess.Popen(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    return mode, corner, report, process, handle


def finish(args, run):
    mode, corner, report, process, handle = run
    try:
        process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"openroad timed out on {mode} at {corner}")
    handle.close()
    if process.returncode != 0 or not os.path.isfile(report):
        fail(f"openroad failed on {mode} at {corner}, see {handle.name}")
    figures = {}
    with open(report) as text:
        for line in text:
            match = re.match(r"^(setup|hold)_wns_ps (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"setup", "hold"}:
        fail(f"{report} has no setup or hold line")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's slack with sign-off's, by corner and mode.")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--signoff-report", required=True, help="report.json of a sign-off run on the same database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.db, args.spef, args.kit, args.signoff_report):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(args.signoff_report) as handle:
        signoff_figures = json.load(handle).get("figures", {})
    os.makedirs(args.out, exist_ok=True)

    # One session for each mode and corner, a few at a time
    pending = [(mode, corner) for mode in list(MODES) + [FREE] for corner in CORNERS]
    running, flow = [], {}
    while pending or running:
        while pending and len(running) < max(1, args.threads):
            running.append(start(args, *pending.pop(0)))
        run = running.pop(0)
        flow[(run[0], run[1])] = finish(args, run)
        log(f"{run[0]} at {run[1]}: setup {flow[(run[0], run[1])]['setup']:.1f} ps, "
            f"hold {flow[(run[0], run[1])]['hold']:.1f} ps")

    # Flow less sign-off: positive where the flow reads more slack than sign-off
    lines = [f"{'Mode':18s} {'Corner':6s} {'Setup flow':>10s} {'sign-off':>9s} {'diff':>6s} "
             f"{'Hold flow':>10s} {'sign-off':>9s} {'diff':>6s}"]
    worst = {"setup": None, "hold": None}
    free_worst = None
    def signoff_slack(check, mode, corner):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in signoff_figures:
            fail(f"{args.signoff_report} has no figure {key}")
        value = signoff_figures[key]
        return (value["value"] if isinstance(value, dict) else value) * 1000.0

    # The free view is set against sign-off's worse mode for hold and its func mode for setup
    for mode in list(MODES) + [FREE]:
        for corner in CORNERS:
            row = [f"{mode:18s} {corner:6s}"]
            for check in ("setup", "hold"):
                own = flow[(mode, corner)][check]
                if mode == FREE and check == "setup":
                    # scan_en is a shift-mode input, so its setup at the core clock means nothing
                    row.append(f"{'-':>10s} {'-':>9s} {'-':>6s}")
                    continue
                if mode != FREE:
                    signed = signoff_slack(check, mode, corner)
                else:
                    signed = min(signoff_slack(check, other, corner) for other in MODES)
                difference = own - signed
                if worst[check] is None or difference > worst[check][0]:
                    worst[check] = (difference, mode, corner)
                if mode == FREE and check == "hold" and (free_worst is None or difference > free_worst[0]):
                    free_worst = (difference, corner)
                row.append(f"{own:10.1f} {signed:9.1f} {difference:6.1f}")
            lines.append(" ".join(row))
    path = os.path.join(args.out, "compare.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"  {line}", flush=True)
    for check, (difference, mode, corner) in worst.items():
        log(f"largest {check} reading of the flow over sign-off: {difference:+.1f} ps ({mode}, {corner})")
    log(f"largest hold reading of the ECO's view over sign-off's worse mode: {free_worst[0]:+.1f} ps "
        f"({free_worst[1]})")
    log(f"wrote {path}")


if __name__ == "__main__":
    main()
