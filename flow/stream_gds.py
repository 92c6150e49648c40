# GDS stream of wetzlar_hist

import argparse
import os
import re
import sys

import klayout.db as kdb


def log(message):
    print(f"stream_gds: {message}", flush=True)


def fail(message):
    print(f"stream_gds: error: {message}", flush=True)
    sys.exit(1)


def kit_lists(path):
    """Read the list variables of the kit's Tcl file."""
    text = open(path).read()
    lists = {}
    for name, body in re.findall(r"set (\w+) \[list(.*?)\]\n", text, re.S):
        lists[name] = re.findall(r"\{([^}]*)\}", body)
    return lists


parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = kit_lists(args.kit)
for name in ("KIT_LYT", "KIT_SC_GDS", "KIT_MACRO_GDS", "KIT_GDS_ALLOW_EMPTY"):
    if name not in kit:
        fail(f"{args.kit} sets no {name}")
for path in kit["KIT_LYT"] + kit["KIT_SC_GDS"] + kit["KIT_MACRO_GDS"] + [args.def_file]:
    if not os.path.isfile(path):
        fail(f"no file {path}")
allow_empty = re.compile("|".join(f"(?:{pattern})" for pattern in kit["KIT_GDS_ALLOW_EMPTY"])) \
    if kit["KIT_GDS_ALLOW_EMPTY"] else None

# Read the DEF with the platform's layer map; the LEF paths in the kit's .lyt are absolute
technology = kdb.Technology()
technology.load(kit["KIT_LYT"][0])
options = technology.load_layout_options
lef_files = list(options.lefdef_config.lef_files)
missing = [path for path in lef_files if not os.path.isabs(path) or not os.path.isfile(path)]
if missing:
    fail(f"the .lyt names LEF files that are not absolute paths to files: {missing}")
layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.def_file}")
log(f"read {args.def_file}: {top.child_instances()} instances in {args.top}")

# Empty the cells from the LEF, keeping the vias, and merge the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in kit["KIT_SC_GDS"] + kit["KIT_MACRO_GDS"]:
    log(f"merging {path}")
    layout.read(path)

# Copy the top cell's tree alone into the output
result = kdb.Layout()
result.dbu = layout.dbu
out_top = result.create_cell(args.top)
out_top.copy_tree(layout.cell(args.top))

# Check the cells: none empty but the black-box macros, and no orphan
errors = 0
empty_allowed = []
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty is not None and allow_empty.fullmatch(cell.name):
            empty_allowed.append(cell.name)
        else:
            print(f"stream_gds: error: cell {cell.name} has no layout", flush=True)
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream_gds: error: orphan cell {cell.name}", flush=True)
        errors += 1
for name in empty_allowed:
    log(f"{name} stays a black box (no GDS in the kit)")

# Check that the signal vias came through, since a lost LEF only warns
via_layers = {}
for index in result.layer_indexes():
    info = result.get_info(index)
    if 21 <= info.layer <= 95 and info.layer % 10 in (1, 5) and info.datatype == 0:
        count = 0
        for cell in result.each_cell():
            count += cell.shapes(index).size()
        via_layers[info.layer] = count
for layer in (21, 25, 35):
    if via_layers.get(layer, 0) == 0:
        print(f"stream_gds: error: no shapes on via layer {layer}/0", flush=True)
        errors += 1
log("via layers: " + ", ".join(f"{layer}/0 {count}" for layer, count in sorted(via_layers.items())))

if errors:
    fail(f"{errors} errors, nothing written")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
result.write(args.out)
log(f"wrote {args.out}: {out_top.child_instances()} instances, {len(empty_allowed)} black-box cells")
