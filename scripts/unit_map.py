#!/usr/bin/env python3
"""Placed cells coloured by unit"""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import kit_lefs, read_def, read_lef_masters  # noqa: E402

# Unit by instance name, first match wins
UNITS = [
    ("macro", None, 0x9a9a9a),
    ("ring", r"^u_frontend\.u_ring\.", 0xe6194b),
    ("input and FIFO", r"^u_frontend\.u_input\.", 0xf58231),
    ("allocator", r"^u_frontend\.u_allocator\.", 0xffe119),
    ("control", r"^u_frontend\.", 0xbcf60c),
    ("channels 0, 2, 4, 6", r"^g_chan\[[0246]\]\.", 0x3cb44b),
    ("channels 1, 3, 5, 7", r"^g_chan\[[1357]\]\.", 0x46f0f0),
    ("read-out", r"^u_readout\.", 0x4363d8),
    ("AXI and counters", r"^u_(axi|counters)\.", 0xf032e6),
    ("repair buffers", r"^(place|rebuffer|split|clone|input|output|wire|max_cap|max_length)\d*", 0x808000),
    ("other", r"", 0x404040),
]


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF, coloured by unit.")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    masters = read_lef_masters(kit_lefs(args.kit))
    design = read_def(args.def_file)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    counts = [0] * len(UNITS)

    x0, y0, x1, y1 = design["die"]
    outline = layout.layer(100, 0)
    edge = 0.3
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(outline).insert(kdb.DBox(*box))
    for name, item in design["components"].items():
        if item["location"] is None or item["master"] not in masters or masters[item["master"]]["size"] is None:
            continue
        if item["master"].startswith("TAPCELL"):
            continue
        width, height = masters[item["master"]]["size"]
        x, y = item["location"]
        if masters[item["master"]]["class"] == "BLOCK":
            index = 0
        else:
            index = next(i for i, (_, pattern, _) in enumerate(UNITS) if pattern is not None and re.match(pattern, name))
        counts[index] += 1
        top.shapes(layers[index]).insert(kdb.DBox(x, y, x + width, y + height))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for index, (label, _, colour) in enumerate(UNITS):
        node = klay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.name = label
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = klay.LayerPropertiesNode()
    node.source = "100/0"
    node.frame_color = 0xffffff
    node.fill_color = 0xffffff
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(kdb.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
    height = int(args.width * (y1 - y0 + 4) / (x1 - x0 + 4))
    view.save_image(args.png, args.width, height)
    for (label, _, colour), count in zip(UNITS, counts):
        print(f"unit_map: #{colour:06x} {label:22s} {count:7d} cells")
    print(f"unit_map: wrote {args.png}")


if __name__ == "__main__":
    main()
