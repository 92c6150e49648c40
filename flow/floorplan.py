# Floorplan of wetzlar_hist

import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

MACRO = "fakeregfile_64x64"
CHANNELS_PER_ROW = 4
HISTOGRAM = re.compile(r"g_chan\\?\[(\d+)\\?\]\.u_chan\.u_bank([01])\.u_mem$")
RING = re.compile(r"^u_frontend\..*u_ring_mem(\d)\.u_mem$")


def log(message):
    print(f"floorplan: {message}", flush=True)


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True)
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist")
source.add_argument("--db")
parser.add_argument("--top", default="wetzlar_hist")
parser.add_argument("--utilization", type=float, default=0.52)
parser.add_argument("--aspect", type=float, default=1.5)
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="fixed die outline in um; without it the die is sized from --utilization and --aspect")
parser.add_argument("--margin", type=float, default=2.16)
parser.add_argument("--halo", type=float, default=2.0)
parser.add_argument("--input-strip", type=float, default=14.0)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--odb", required=True)
parser.add_argument("--def", dest="def_out", required=True)
parser.add_argument("--pin-order", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"set_thread_count {args.threads}")

# Read the kit views and the netlist, or a database of them
tcl(f"source {args.kit}")
if args.db:
    design.readDb(args.db)
else:
    for lef in tcl("join $KIT_LEFS \\n").split("\n"):
        tech.readLef(lef)
    design.readVerilog(args.netlist)
    design.link(args.top)
block = design.getBlock()
if block is None or block.getName() != args.top:
    fail(f"no block {args.top} in the input")
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# Grids: rows and M4 tracks in y, sites in x
site = None
for lib in design.getDb().getLibs():
    for candidate in lib.getSites():
        if candidate.getName() == "asap7sc7p5t":
            site = candidate
if site is None:
    fail("site asap7sc7p5t not found")
row_height = site.getHeight()
site_width = site.getWidth()
m4_pitch = db_tech.findLayer("M4").getPitch()
m5_pitch = db_tech.findLayer("M5").getPitch()
y_grid = row_height * m4_pitch // math.gcd(row_height, m4_pitch)
x_grid = site_width * m5_pitch // math.gcd(site_width, m5_pitch)
log(f"grids: y {um(y_grid)} um (rows and M4 tracks), x {um(x_grid)} um (sites and M5 tracks)")


def snap(value, grid, mode=round):
    return int(mode(value / grid)) * grid


# Sort the instances into macros and standard cells
macros = []
cell_area = 0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        if master.getName() != MACRO:
            fail(f"unexpected block {inst.getName()} of {master.getName()}")
        macros.append(inst)
    else:
        cell_area += master.getWidth() * master.getHeight()
        cells += 1
macro_master = design.getDb().findMaster(MACRO)
macro_width = macro_master.getWidth()
macro_height = macro_master.getHeight()
macro_area = len(macros) * macro_width * macro_height
log(f"{cells} standard cells, {um(um(cell_area)):.1f} um2; {len(macros)} macros, {um(um(macro_area)):.1f} um2")

# Find the macros by name
histogram = {}
ring = {}
for inst in macros:
    name = inst.getName()
    match = HISTOGRAM.search(name)
    if match:
        histogram[(int(match.group(1)), int(match.group(2)))] = inst
        continue
    match = RING.search(name)
    if match:
        ring[int(match.group(1))] = inst
        continue
    fail(f"macro {name} is neither a histogram bank nor a ring memory")
expected = {(c, b) for c in range(2 * CHANNELS_PER_ROW) for b in (0, 1)}
if set(histogram) != expected:
    fail(f"histogram banks found: {sorted(histogram)}")
if set(ring) != {0, 1, 2, 3}:
    fail(f"ring memories found: {sorted(ring)}")

# Size the die: cells and macros fill the planned share of the core
core_area = (cell_area + macro_area) / args.utilization
margin = snap(to_dbu(args.margin), y_grid)
if margin % x_grid:
    fail(f"core margin {um(margin)} um is not on the x grid")
# (aspect * h - 2m)(h - 2m) = core area, solved for the die height h
a = args.aspect
b = -2 * margin * (1 + a)
c = 4 * margin * margin - core_area
height_exact = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
best = None
for height in (snap(height_exact, 2 * row_height, math.floor), snap(height_exact, 2 * row_height, math.ceil)):
    for width in (snap(a * height, site_width, math.floor), snap(a * height, site_width, math.ceil)):
        utilization = (cell_area + macro_area) / ((width - 2 * margin) * (height - 2 * margin))
        score = abs(utilization - args.utilization) / args.utilization + abs(width / height - a) / a
        if best is None or score < best[0]:
            best = (score, width, height, utilization)
_, die_width, die_height, utilization = best
if args.die:
    # The outline fixed at RTL freeze; the utilization follows the netlist
    die_width = to_dbu(args.die[0])
    die_height = to_dbu(args.die[1])
    if die_width % site_width or die_height % (2 * row_height):
        fail(f"die {args.die[0]} x {args.die[1]} um is not on the site and double-row grid")
    log(f"die fixed at {args.die[0]} x {args.die[1]} um; {um(best[1]):.3f} x "
        f"{um(best[2]):.3f} um would give {100 * args.utilization:.0f}% on this netlist")
    utilization = (cell_area + macro_area) / ((die_width - 2 * margin) * (die_height - 2 * margin))
log(f"die {um(die_width):.3f} x {um(die_height):.3f} um (aspect {die_width / die_height:.4f}), "
    f"core margin {um(margin)} um, utilization {100 * utilization:.2f}%")

core = (margin, margin, die_width - margin, die_height - margin)
tcl(f"initialize_floorplan -die_area {{0 0 {um(die_width)} {um(die_height)}}} "
    f"-core_area {{{um(core[0])} {um(core[1])} {um(core[2])} {um(core[3])}}} -site {site.getName()}")
tcl("source [lindex $KIT_MAKE_TRACKS_TCL 0]")

# Histogram rows along the north and south edges, four channels each.
# Each channel's banks face each other: bank 0 mirrored (pins east), bank 1 unmirrored (pins west).
core_width = core[2] - core[0]
pitch = core_width / CHANNELS_PER_ROW
north_y = snap(core[3] - macro_height, y_grid, math.floor)
south_y = core[1]
gap = snap(pitch - 2 * macro_width, x_grid, math.floor)
placements = {}
for row, y in ((0, north_y), (1, south_y)):
    for slot in range(CHANNELS_PER_ROW):
        channel = row * CHANNELS_PER_ROW + slot
        left = core[0] + snap(slot * pitch, x_grid, math.floor)
        boundary = core[2] if slot == CHANNELS_PER_ROW - 1 else core[0] + snap((slot + 1) * pitch, x_grid, math.floor)
        right = boundary - snap(macro_width, x_grid, math.ceil)
        placements[histogram[(channel, 0)]] = (left, y, "MY")
        placements[histogram[(channel, 1)]] = (right, y, "R0")

# Ring memories: two facing pairs side by side at the west end of the middle band, centred on
# the event pins, behind a strip along the west edge that holds the input port and FIFO
band_low = south_y + macro_height
band_high = north_y
middle = (band_low + band_high) // 2
halo = to_dbu(args.halo)
strip = snap(halo + to_dbu(args.input_strip), x_grid, math.ceil)
ring_y = snap(middle - macro_height / 2, y_grid)
clearance = min(band_high - (ring_y + macro_height), ring_y - band_low)
log(f"middle band {um(band_high - band_low):.2f} um tall; ring pairs {um(clearance):.2f} um "
    f"from the histogram rows, input strip {um(strip):.3f} um wide")
if clearance < 2 * halo + to_dbu(args.input_strip) / 2:
    fail("the middle band is too short for the ring pairs and the channels beside them")
ring_x = [core[0] + strip]
ring_x.append(snap(ring_x[0] + macro_width + gap, x_grid, math.ceil))
ring_x.append(snap(ring_x[1] + macro_width, x_grid, math.ceil))
ring_x.append(snap(ring_x[2] + macro_width + gap, x_grid, math.ceil))
for index, x in enumerate(ring_x):
    placements[ring[index]] = (x, ring_y, "MY" if index % 2 == 0 else "R0")

for inst, (x, y, orient) in placements.items():
    inst.setOrient(orient)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if box.xMin() < core[0] or box.yMin() < core[1] or box.xMax() > core[2] or box.yMax() > core[3]:
        fail(f"{inst.getName()} leaves the core")
    odb.dbBox_create(inst, halo, halo, halo, halo)
names = sorted(placements, key=lambda i: i.getName())
for first in range(len(names)):
    for second in range(first + 1, len(names)):
        box_a, box_b = names[first].getBBox(), names[second].getBBox()
        if min(box_a.xMax(), box_b.xMax()) > max(box_a.xMin(), box_b.xMin()) and \
           min(box_a.yMax(), box_b.yMax()) > max(box_a.yMin(), box_b.yMin()):
            fail(f"{names[first].getName()} overlaps {names[second].getName()}")
log(f"channel pitch {um(pitch):.3f} um, logic gap between bank pin edges {um(gap):.3f} um")
for inst in names:
    box = inst.getBBox()
    log(f"  {inst.getName():48s} {inst.getOrient():3s} ({um(box.xMin()):8.3f}, {um(box.yMin()):8.3f})")

# Keep rows out of the halos; rows too short to hold a tap go too
tcl(f"cut_rows -halo_width_x {args.halo} -halo_width_y {args.halo} -row_min_width 14")

# Pins: event stream mid-west, read-out east, the rest south between the south banks
layer_horizontal = db_tech.findLayer("M4")
layer_vertical = db_tech.findLayer("M5")
pin_step = 2


def port_key(name):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bterm_names():
    return sorted((b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")),
                  key=port_key)


def tracks(layer, horizontal):
    grid = block.findTrackGrid(layer)
    if horizontal:
        origin, count, step = grid.getGridPatternY(0)
    else:
        origin, count, step = grid.getGridPatternX(0)
    return origin, step


def centred(names, low, high, origin, step):
    """Centre the pins in [low, high] on every pin_step-th track."""
    span = (len(names) - 1) * pin_step * step
    if span > high - low:
        fail(f"{len(names)} pins do not fit in {um(high - low):.2f} um")
    first = origin + math.ceil(((low + high - span) / 2 - origin) / step) * step
    return [first + i * pin_step * step for i in range(len(names))]


all_pins = bterm_names()
groups = {"west": [], "east": [], "south": []}
for name in all_pins:
    base = port_key(name)[0]
    if base.startswith("ev_"):
        groups["west"].append(name)
    elif base.startswith("ro_"):
        groups["east"].append(name)
    else:
        groups["south"].append(name)

pin_rows = []
depth = 0.2
width = 0.024


def place(name, layer, x, y, edge):
    # The location is the pin's centre, a half depth inside the die edge
    if edge == "west":
        x, size = x + to_dbu(depth / 2), (depth, width)
    elif edge == "east":
        x, size = x - to_dbu(depth / 2), (depth, width)
    else:
        y, size = y + to_dbu(depth / 2), (width, depth)
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer.getName()} -location {{{um(x)} {um(y)}}} "
        f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status")
    pin_rows.append((edge, layer.getName(), um(x), um(y), name))


origin, step = tracks(layer_horizontal, True)

# West: the event stream, in front of the ring pairs, bit 0 lowest
west = sorted(groups["west"], key=lambda n: (port_key(n)[0] != "ev_ready", port_key(n)[0] != "ev_valid", port_key(n)))
for name, y in zip(west, centred(west, ring_y, ring_y + macro_height, origin, step)):
    place(name, layer_horizontal, 0, y, "west")

# East: the read-out bus in the middle band, channel 0 at the top and the handshakes in the middle
east_data = sorted([n for n in groups["east"] if port_key(n)[0] == "ro_data"], key=port_key, reverse=True)
east_control = [n for n in groups["east"] if port_key(n)[0] != "ro_data"]
half = len(east_data) // 2
east = east_data[:half] + sorted(east_control) + east_data[half:]
for name, y in zip(east, centred(east, band_low + halo, band_high - halo, origin, step)):
    place(name, layer_horizontal, die_width, y, "east")

# South: scan inputs, clocks and resets, AXI write, AXI read and interrupt, scan outputs,
# each group within the logic gap of one south channel


def south_group(name):
    base = port_key(name)[0]
    if base in ("scan_in", "scan_en", "test_mode"):
        return 0
    if base in ("clk", "cfg_clk", "rst_n", "cfg_rst_n") or base.startswith(("s_axi_aw", "s_axi_w", "s_axi_b")):
        return 1
    if base.startswith(("s_axi_ar", "s_axi_r")) or base == "irq":
        return 2
    if base == "scan_out":
        return 3
    fail(f"port {name} has no planned side")


south_order = {"scan_in": 0, "scan_en": 1, "test_mode": 2, "clk": 0, "rst_n": 1, "cfg_clk": 2, "cfg_rst_n": 3}
origin, step = tracks(layer_vertical, False)
for group in range(CHANNELS_PER_ROW):
    names = [n for n in groups["south"] if south_group(n) == group]
    names.sort(key=lambda n: (south_order.get(port_key(n)[0], 10), port_key(n)))
    channel = CHANNELS_PER_ROW + group
    low = placements[histogram[(channel, 0)]][0] + macro_width + halo
    high = placements[histogram[(channel, 1)]][0] - halo
    for name, x in zip(names, centred(names, low, high, origin, step)):
        place(name, layer_vertical, x, 0, "south")

placed = {row[4] for row in pin_rows}
missing = [n for n in all_pins if n not in placed]
if missing:
    fail(f"pins without a side: {missing[:10]}")
log(f"pins: {len(groups['west'])} west, {len(groups['east'])} east, {len(groups['south'])} south")

with open(args.pin_order, "w") as handle:
    handle.write("# edge layer x_um y_um pin\n")
    for edge in ("west", "east", "south"):
        rows = [r for r in pin_rows if r[0] == edge]
        rows.sort(key=lambda r: (-r[3], r[2]) if edge != "south" else (r[2], r[3]))
        for row in rows:
            handle.write(f"{row[0]} {row[1]} {row[2]:.3f} {row[3]:.3f} {row[4]}\n")
log(f"wrote {args.pin_order}")

design.writeDb(args.odb)
design.writeDef(args.def_out)
log(f"wrote {args.odb} and {args.def_out}")
