#!/usr/bin/env python3
"""Hold buffers of wetzlar_hist by the stage and view that added them"""

import argparse
import re
import sys
from collections import Counter

# Prefix of each hold repair's buffer names, and the view that it reads
VIEWS = [
    (re.compile(r"^hold\d+$"), "func, scan_en free (repair_timing -hold)"),
    (re.compile(r"^eco_hold_\d+$"), "func, scan_en free (endpoint chain)"),
    (re.compile(r"^(cts|route|eco)_shift_hold_\d+$"), "shift (endpoint chain)"),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def log(message):
    print(f"hold_buffers: {message}", flush=True)


def fail(message):
    print(f"hold_buffers: error: {message}", flush=True)
    sys.exit(1)


def components(path):
    """Instance names and masters from a DEF's COMPONENTS section."""
    cells = {}
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for text in handle:
            if text.startswith("COMPONENTS"):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                return cells
            if inside:
                match = COMPONENT.match(text)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = match.group(2)
    fail(f"{path} has no complete COMPONENTS section")


def view_of(name, master):
    if not re.match(r"^(BUF|HB)", master):
        return None
    for pattern, view in VIEWS:
        if pattern.match(name):
            return view
    return None


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by stage and view.")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF, in flow order; the last one is counted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = []
    for entry in args.stages:
        if "=" not in entry:
            fail(f"'{entry}' is not STAGE=DEF")
        stage, path = entry.split("=", 1)
        stages.append((stage, components(path)))
        log(f"{stage}: {len(stages[-1][1])} components in {path}")

    final_stage, final = stages[-1]
    counts = Counter()
    for name, master in final.items():
        view = view_of(name, master)
        if view is None:
            continue
        added = next(stage for stage, cells in stages if name in cells)
        counts[(added, view)] += 1

    lines = [f"# Hold buffers in the {final_stage} database by the stage that added them, written by scripts/hold_buffers.py",
             "stage view buffers"]
    for stage, _ in stages:
        for _, view in VIEWS:
            if counts[(stage, view)]:
                lines.append(f"{stage} | {view} | {counts[(stage, view)]}")
    lines.append(f"total | all | {sum(counts.values())}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        log(line)


if __name__ == "__main__":
    main()
