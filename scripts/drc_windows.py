#!/usr/bin/env python3
"""Die windows covered by sign-off DRC runs"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as kdb


def log(message):
    print(f"drc_windows: {message}", flush=True)


def fail(message):
    print(f"drc_windows: error: {message}", flush=True)
    sys.exit(1)


def window_index(path, pitch, columns, rows):
    """Column and row of the window that a clipped GDS holds. The clip keeps whole the long
    wires that cross the window, so only small shapes (vias and cell geometry) are taken."""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    box = kdb.DBox()
    for layer in layout.layer_indexes():
        for shape in tops[0].begin_shapes_rec(layer).each():
            shape_box = shape.shape().dbbox().transformed(shape.dtrans())
            if shape_box.width() < 1.0 and shape_box.height() < 1.0:
                box += shape_box
    if box.empty():
        fail(f"{path} holds no small shape")
    if box.width() > 2.0 * pitch[0] or box.height() > 2.0 * pitch[1]:
        fail(f"{path} spans {box.width():.1f} x {box.height():.1f} um, more than a window")
    centre = box.center()
    column = int(centre.x // pitch[0])
    row = int(centre.y // pitch[1])
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path} lies outside the die ({centre.x:.1f}, {centre.y:.1f})")
    return column, row


def main():
    parser = argparse.ArgumentParser(description="Count the die windows that several sign-off DRC runs checked.")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0,
                        help="largest window edge in um; the die is divided evenly into windows no larger")
    parser.add_argument("--map", action="store_true",
                        help="also draw the windows, north at the top: # checked, . not checked")
    args = parser.parse_args()

    columns, rows = (math.ceil(edge / args.window) for edge in args.die)
    pitch = (args.die[0] / columns, args.die[1] / rows)
    covered = {}
    for folder in args.runs:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not paths:
            fail(f"{folder} holds no window")
        seen = set()
        for path in paths:
            log_file = path[:-4] + ".log"
            if not os.path.isfile(log_file) or "DECK FINISHED" not in open(log_file).read():
                fail(f"the deck did not finish on {path}")
            index = window_index(path, pitch, columns, rows)
            if index in seen:
                fail(f"{path} falls in window {index} of the same run again")
            seen.add(index)
        new = seen - set(covered)
        for index in seen:
            covered.setdefault(index, folder)
        log(f"{folder}: {len(seen)} windows, {len(new)} not checked before, {len(covered)} in all")
    total = columns * rows
    log(f"{len(covered)} of {total} windows checked ({100.0 * len(covered) / total:.1f}%)")
    if args.map:
        log(f"map of {columns} columns by {rows} rows of {pitch[0]:.2f} x {pitch[1]:.2f} um, north at the top")
        for row in range(rows - 1, -1, -1):
            log("".join("#" if (column, row) in covered else "." for column in range(columns)))


if __name__ == "__main__":
    main()
