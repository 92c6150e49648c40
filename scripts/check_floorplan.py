#!/usr/bin/env python3
"""Floorplan and scan targets of wetzlar_hist"""

import argparse
import math
import os
import re
import subprocess
import sys

# Targets of the plan's floorplan and scan sections
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
MIN_HALO_UM = 2.0
MAX_CHAIN = 500
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SYNCHRONIZERS = ("u_core_rst_sync", "u_cfg_rst_sync")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SOUTH_PORTS = re.compile(r"^(s_axi_\w+|irq|clk|cfg_clk|rst_n|cfg_rst_n|scan_in|scan_out|scan_en|test_mode)$")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, message):
        if ok:
            self.passed += 1
            print(f"check_floorplan: PASS {name}: {message}", flush=True)
        else:
            self.failed += 1
            print(f"check_floorplan: FAIL {name}: {message}", flush=True)

    def note(self, message):
        print(f"check_floorplan: note: {message}", flush=True)


def die(message):
    print(f"check_floorplan: error: {message}", flush=True)
    sys.exit(2)


# Views

def kit_lefs(kit_tcl):
    text = open(kit_tcl).read()
    match = re.search(r"set KIT_LEFS \[list(.*?)\]", text, re.S)
    if not match:
        die(f"{kit_tcl} has no KIT_LEFS")
    return re.findall(r"\{([^}]*)\}", match.group(1))


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF

def unescape(name):
    return name.replace("\\", "")


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}\s*$", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        die(f"cannot read {path}: {error}")
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        die(f"{path}: no UNITS")
    scale = float(units.group(1))
    box = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not box:
        die(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(v) / scale for v in box.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale, int(sy) / scale))
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        item = {"master": master, "status": None, "location": None, "orient": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            item["status"] = placed.group(1)
            item["location"] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            item["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            item["halo"] = tuple(int(v) / scale for v in halo.groups())
        components[name] = item
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            layer = re.search(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and placed:
                x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
                px, py = int(placed.group(1)), int(placed.group(2))
                if placed.group(3) not in ("N", "FN", "S", "FS"):
                    x1, y1, x2, y2 = y1, x1, y2, x2
                if placed.group(3) in ("S", "FS"):
                    y1, y2 = -y2, -y1
                if placed.group(3) in ("FN", "S"):
                    x1, x2 = -x2, -x1
                shapes.append((layer.group(1), (px + x1) / scale, (py + y1) / scale, (px + x2) / scale, (py + y2) / scale))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    nets = {}
    net_layers = {}
    for statement in section(text, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        connections = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[name] = connections
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (M\d+|Pad)", statement))
        if layers:
            net_layers[name] = layers
    design["nets"] = nets
    design["net_layers"] = net_layers

    special = {}
    for statement in section(text, "SPECIALNETS"):
        words = statement.split()
        name = unescape(words[1])
        use = re.search(r"\+ USE (\S+)", statement)
        special[name] = {"use": use.group(1) if use else None,
                         "layers": set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (M\d+|Pad)", statement))}
    design["special"] = special
    return design


# Geometry

def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def component_box(item, masters):
    width, height = masters[item["master"]]["size"]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = item["location"]
    return (x, y, x + width, y + height)


def core_box(design):
    if not design["rows"]:
        return None
    boxes = [(x, y, x + nx * sx, y + max(ny, 1) * (sy if sy else 0.27)) for _, x, y, nx, ny, sx, sy in design["rows"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def row_boxes(design, masters):
    boxes = []
    for site, x, y, nx, ny, sx, sy in design["rows"]:
        height = masters.get(site, {}).get("size", (0, 0.27))[1] if site in masters else 0.27
        boxes.append((x, y, x + nx * sx, y + height))
    return boxes


def pin_side(shape, die_box):
    _, x1, y1, x2, y2 = shape
    sides = []
    if abs(x1 - die_box[0]) < 1e-6:
        sides.append("west")
    if abs(x2 - die_box[2]) < 1e-6:
        sides.append("east")
    if abs(y1 - die_box[1]) < 1e-6:
        sides.append("south")
    if abs(y2 - die_box[3]) < 1e-6:
        sides.append("north")
    return sides


def planned_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("ev_"):
        return "west"
    if base.startswith("ro_"):
        return "east"
    if SOUTH_PORTS.match(base):
        return "south"
    return None


# Checks

def check_settings(report, args):
    report.check("settings", abs(args.utilization - UTILIZATION) < 1e-9,
                 f"flow utilization {args.utilization}, plan {UTILIZATION}")
    report.check("settings", abs(args.aspect - ASPECT) < 1e-9, f"flow aspect ratio {args.aspect}, plan {ASPECT}")
    report.check("settings", args.halo >= MIN_HALO_UM, f"flow macro halo {args.halo} um, plan at least {MIN_HALO_UM} um")
    layer = args.max_routing_layer
    report.check("settings", layer in SIGNAL_LAYERS,
                 f"flow top routing layer {layer}, plan {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def macros_of(design, masters):
    return {n: c for n, c in design["components"].items()
            if masters.get(c["master"], {}).get("class") in ("BLOCK", "RING", "PAD")}


def check_floorplan(report, design, masters):
    die_box = design["die"]
    width, height = die_box[2] - die_box[0], die_box[3] - die_box[1]
    aspect = width / height
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"die {width:.3f} x {height:.3f} um, west-east to south-north {aspect:.4f} (plan {ASPECT})")

    core = core_box(design)
    if core is None:
        report.check("utilization", False, f"{design['path']} has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    unknown = set()
    for item in design["components"].values():
        size = masters.get(item["master"], {}).get("size")
        if size is None:
            unknown.add(item["master"])
            continue
        area += size[0] * size[1]
    if unknown:
        report.check("utilization", False, f"masters without a LEF size: {sorted(unknown)[:5]}")
        return
    utilization = area / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"cells and macros {area:.1f} um2 over the core {core_area:.1f} um2: "
                 f"{100 * utilization:.2f}% (plan {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.1f})")


def check_macros(report, design, masters, stage):
    macros = macros_of(design, masters)
    if not macros:
        report.check("macros", False, f"{design['path']} holds no macro")
        return {}
    halos = {}
    bad_orient = [f"{n} {c['orient']}" for n, c in macros.items() if c["orient"] not in ORIENTATIONS]
    report.check("orientation", not bad_orient,
                 f"{len(macros)} macros in R0 or MY" if not bad_orient else f"not R0 or MY: {bad_orient[:4]}")
    small = []
    for name, item in macros.items():
        halo = item["halo"]
        if halo is None or min(halo) < MIN_HALO_UM - 1e-6:
            small.append(f"{name} {halo}")
            continue
        box = component_box(item, masters)
        halos[name] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
    report.check("halo", not small, f"{stage}: every macro keeps a halo of at least {MIN_HALO_UM} um"
                 if not small else f"{stage}: macros without a halo of {MIN_HALO_UM} um: {small[:4]}")
    return halos


def check_keepouts(report, design, masters, halos, stage):
    if design["rows"]:
        rows = [r for r in row_boxes(design, masters) if any(overlap(r, h) for h in halos.values())]
        report.check("halo", not rows, f"{stage}: no row inside a halo" if not rows
                     else f"{stage}: {len(rows)} rows inside a halo, first at {rows[0][:2]}")
    macros = macros_of(design, masters)
    intruders = []
    placed = 0
    for name, item in design["components"].items():
        if name in macros or item["location"] is None or item["status"] not in ("PLACED", "FIXED", "FIRM"):
            continue
        placed += 1
        box = component_box(item, masters)
        for macro, halo in halos.items():
            if overlap(box, halo):
                intruders.append(f"{name} in {macro}")
                break
    if placed:
        report.check("halo", not intruders, f"{stage}: none of {placed} placed cells in a halo" if not intruders
                     else f"{stage}: {len(intruders)} cells in a halo, first {intruders[0]}")


def check_pins(report, design, stage):
    wrong = []
    unplanned = []
    counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = planned_side(name)
        if side is None:
            unplanned.append(name)
            continue
        if not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        sides = pin_side(pin["shapes"][0], design["die"])
        if side not in sides:
            wrong.append(f"{name} on {'/'.join(sides) or 'no edge'}, planned {side}")
        counts[side] = counts.get(side, 0) + 1
    report.check("pins", not unplanned, f"{stage}: every signal pin has a planned side" if not unplanned
                 else f"{stage}: pins with no planned side: {unplanned[:5]}")
    summary = ", ".join(f"{n} {s}" for s, n in sorted(counts.items()))
    report.check("pins", not wrong and counts, f"{stage}: pins on their planned sides ({summary})" if not wrong
                 else f"{stage}: {len(wrong)} pins off their side, first {wrong[:3]}")


def check_layers(report, design, stage, supplies):
    bad = []
    for name, pin in design["pins"].items():
        for shape in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND"):
                if shape[0] != SUPPLY_PIN_LAYER:
                    bad.append(f"supply pin {name} on {shape[0]}")
            elif shape[0] not in SIGNAL_LAYERS:
                bad.append(f"pin {name} on {shape[0]}")
    for name, layers in design["net_layers"].items():
        above = sorted(layers - set(SIGNAL_LAYERS))
        if above:
            bad.append(f"net {name} on {above}")
    for name, net in design["special"].items():
        above = sorted(net["layers"] - set(SIGNAL_LAYERS))
        if above and net["use"] not in ("POWER", "GROUND"):
            bad.append(f"special net {name} ({net['use']}) on {above}")
    supply_pins = [n for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")]
    if supplies and len(supply_pins) < 2:
        bad.append(f"{len(supply_pins)} supply pins, expected VDD and VSS")
    routed = len(design["net_layers"])
    report.check("layers", not bad,
                 f"{stage}: signals on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]} ({routed} nets with wires), "
                 f"M8 and M9 only on supplies, {len(supply_pins)} supply pins on {SUPPLY_PIN_LAYER}"
                 if not bad else f"{stage}: {len(bad)} shapes on the wrong layer, first {bad[:3]}")


def check_scan(report, design, stage):
    components = design["components"]
    flops = {n: c for n, c in components.items() if FLOP.match(c["master"])}
    scan = {n for n, c in flops.items() if SCAN_FLOP.match(c["master"])}
    plain = [n for n in flops if n not in scan and not n.startswith(SYNCHRONIZERS)]
    report.check("scan", not plain, f"{stage}: {len(scan)} scan flops, every flop but the synchronizers"
                 if not plain else f"{stage}: {len(plain)} plain flops outside the synchronizers, first {plain[0]}")
    if not scan:
        report.check("scan", False, f"{stage}: no scan flop")
        return
    chains_in = sorted((n for n in design["pins"] if re.match(r"^scan_in\[\d+\]$", n)),
                       key=lambda n: int(re.search(r"\d+", n).group()))
    if not chains_in:
        report.check("scan", False, f"{stage}: no scan_in port")
        return

    # Follow each chain from its scan input through SI and QN
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    si_on_net = {}
    for name in scan:
        net = pin_net.get((name, "SI"))
        if net is not None:
            si_on_net.setdefault(net, []).append(name)
    # Buffers and inverters that repair put into a chain are passed through
    through = {}
    for name, item in components.items():
        if re.match(r"^(BUF|HB|INV)", item["master"]):
            source, sink = pin_net.get((name, "A")), pin_net.get((name, "Y"))
            if source and sink:
                through.setdefault(source, []).append(sink)

    def next_flops(net):
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            found += si_on_net.get(current, [])
            frontier += through.get(current, [])
        return found

    own = sum(1 for n in scan if pin_net.get((n, "SI")) is not None and pin_net.get((n, "SI")) == pin_net.get((n, "QN")))
    stitched = any(next_flops(pin_net.get(("PIN", p))) for p in chains_in if pin_net.get(("PIN", p)))
    if not stitched:
        per_chain = math.ceil(len(scan) / len(chains_in))
        report.note(f"{stage}: chains not stitched yet ({own} of {len(scan)} scan flops hold SI on their own QN)")
        report.check("scan", per_chain <= MAX_CHAIN,
                     f"{stage}: {len(scan)} scan flops over the planned {len(chains_in)} chains, "
                     f"{per_chain} a chain (at most {MAX_CHAIN})")
        return

    lengths = []
    seen = set()
    problems = []
    for port in chains_in:
        length = 0
        net = pin_net.get(("PIN", port))
        while net is not None:
            following = [f for f in next_flops(net) if f not in seen]
            if not following:
                break
            if len(following) > 1:
                problems.append(f"{port}: net {net} feeds {len(following)} SI pins")
            flop = following[0]
            seen.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
        lengths.append(length)
    missing = len(scan) - len(seen)
    report.check("scan", not problems and missing == 0 and max(lengths) <= MAX_CHAIN,
                 f"{stage}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (at most {MAX_CHAIN})"
                 + (f"; {missing} scan flops on no chain" if missing else "") + (f"; {problems[0]}" if problems else ""))


def run_checks(args):
    report = Report()
    lefs = kit_lefs(args.kit) + (args.lef or [])
    masters = read_lef_masters(lefs)
    for path in lefs:
        if "128x64" in os.path.basename(path):
            die(f"{path} is the withdrawn shape")
    check_settings(report, args)

    floorplan = read_def(args.floorplan)
    print(f"check_floorplan: floorplan {args.floorplan}: {len(floorplan['components'])} instances", flush=True)
    check_floorplan(report, floorplan, masters)
    halos = check_macros(report, floorplan, masters, "floorplan")
    check_keepouts(report, floorplan, masters, halos, "floorplan")
    check_pins(report, floorplan, "floorplan")
    check_layers(report, floorplan, "floorplan", False)

    if args.placed:
        placed = read_def(args.placed)
        print(f"check_floorplan: placed {args.placed}: {len(placed['components'])} instances", flush=True)
        halos = check_macros(report, placed, masters, "placed")
        check_keepouts(report, placed, masters, halos, "placed")
        check_pins(report, placed, "placed")
        check_layers(report, placed, "placed", True)
        check_scan(report, placed, "placed")
    else:
        check_scan(report, floorplan, "floorplan")

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


# Self-test: each broken copy must fail on its own check

def edit(text, pattern, replacement, count=1):
    result, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if made == 0:
        die(f"self-test edit found nothing for {pattern}")
    return result


def self_test(args):
    os.makedirs(args.scratch, exist_ok=True)
    floorplan_text = open(args.floorplan).read()
    placed_text = open(args.placed).read() if args.placed else None
    die_box = read_def(args.floorplan)["die"]
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", floorplan_text, re.M).group(1))

    def lower_half_rows(text):
        keep = [line for line in text.split("\n")
                if not (line.startswith("ROW ") and int(line.split()[4]) > die_box[3] * scale / 2)]
        return "\n".join(keep)

    def drop_chains(text):
        start = text.index("\nPINS ")
        end = text.index("\nEND PINS", start)
        pins = text[start:end]
        ports = re.findall(r"^    - (scan_in\\?\[\d+\\?\]) ", pins, re.M)
        if len(ports) < 2:
            die("self-test needs at least two scan_in ports")
        for port in ports[1:]:
            pins = re.sub(rf"^    - {re.escape(port)} [^;]*;\s*\n", "", pins, count=1, flags=re.M)
        return text[:start] + pins + text[end:]

    macro = r"(fakeregfile_64x64 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )FN"
    cases = [
        ("orientation R180", "floorplan", lambda t: edit(t, macro, r"\1S"), "FAIL orientation"),
        ("halo removed", "floorplan", lambda t: edit(t, r"(fakeregfile_64x64 [^;]*?) \+ HALO [\d ]+", r"\1"),
         "FAIL halo"),
        ("event pin on the east edge", "floorplan",
         lambda t: edit(t, r"(- ev_valid [^;]*?\+ PLACED \( )(-?\d+)", rf"\g<1>{int(die_box[2] * scale) - 100}"),
         "FAIL pins"),
        ("read-out pin on M8", "floorplan", lambda t: edit(t, r"(- ro_valid [^;]*?\+ LAYER )M4", r"\1M8"),
         "FAIL layers"),
        ("core rows halved", "floorplan", lower_half_rows, "FAIL utilization"),
        ("die stretched", "floorplan",
         lambda t: edit(t, r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                        lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) * 2} {m.group(2)} )"), "FAIL aspect"),
    ]
    if placed_text is not None:
        cases += [
            ("one scan chain for every flop", "placed", drop_chains, "a chain (at most"),
            ("plain flop", "placed",
             lambda t: edit(t, r"^(    - (?!u_core_rst_sync|u_cfg_rst_sync)\S+ )SDFHx(\d)_ASAP7_75t_(\w+) ",
                            r"\1DFFHQNx\2_ASAP7_75t_\3 "), "plain flops outside the synchronizers"),
            ("cell in a halo", "placed", lambda t: move_into_halo(t, scale), "FAIL halo"),
        ]

    # The unbroken inputs must pass, or a case could fail for another reason
    base = [sys.executable, os.path.abspath(__file__), "--kit", args.kit, "--floorplan", args.floorplan,
            "--utilization", str(args.utilization), "--aspect", str(args.aspect), "--halo", str(args.halo),
            "--max-routing-layer", args.max_routing_layer] + (["--placed", args.placed] if args.placed else [])
    result = subprocess.run(base, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-2000:], flush=True)
        print("check_floorplan: self-test FAIL: the unbroken inputs do not pass", flush=True)
        return 1
    print("check_floorplan: self-test: the unbroken inputs pass", flush=True)

    failures = 0
    for index, (label, which, mutate, expected) in enumerate(cases):
        source = floorplan_text if which == "floorplan" else placed_text
        broken = mutate(source)
        path = os.path.join(args.scratch, f"case{index}_{which}.def")
        with open(path, "w") as handle:
            handle.write(broken)
        command = [sys.executable, os.path.abspath(__file__), "--kit", args.kit,
                   "--utilization", str(args.utilization), "--aspect", str(args.aspect), "--halo", str(args.halo),
                   "--max-routing-layer", args.max_routing_layer]
        if which == "floorplan":
            command += ["--floorplan", path] + (["--placed", args.placed] if args.placed else [])
        else:
            command += ["--floorplan", args.floorplan, "--placed", path]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if "FAIL" in line and expected in line]
        if result.returncode == 1 and lines:
            print(f"check_floorplan: self-test PASS {label}: failed as expected, {lines[0].split(': ', 1)[1]}",
                  flush=True)
        else:
            failures += 1
            print(f"check_floorplan: self-test FAIL {label}: exit {result.returncode}, no '{expected}'", flush=True)
            print(result.stdout[-2000:], result.stderr[-2000:], flush=True)
    print(f"check_floorplan: self-test {len(cases) - failures} passed, {failures} failed", flush=True)
    return 1 if failures else 0


def move_into_halo(text, scale):
    """Move the first placed standard cell next to the first macro, inside its halo."""
    macro = re.search(r"fakeregfile_64x64 \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) \+ HALO (\d+)", text)
    if not macro:
        die("self-test found no macro with a halo")
    x, y = int(macro.group(1)), int(macro.group(2))
    halo = int(macro.group(4))
    target = f"( {x - halo // 2 - 100} {y + 10 * halo} )"
    return edit(text, r"^(    - \S+ (?!fakeregfile)\S+ \+ PLACED )\( -?\d+ -?\d+ \)", rf"\g<1>{target}")


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan, placement and flow settings to the plan.")
    parser.add_argument("--kit", required=True, help="kit.tcl with KIT_LEFS")
    parser.add_argument("--lef", action="append", help="further LEF")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--utilization", type=float, required=True, help="flow setting")
    parser.add_argument("--aspect", type=float, required=True, help="flow setting")
    parser.add_argument("--halo", type=float, required=True, help="flow setting, um")
    parser.add_argument("--max-routing-layer", required=True, help="flow setting")
    parser.add_argument("--self-test", action="store_true", help="run the check on broken copies")
    parser.add_argument("--scratch", default="build/place/selftest", help="folder for the broken copies")
    args = parser.parse_args()
    sys.exit(self_test(args) if args.self_test else run_checks(args))


if __name__ == "__main__":
    main()
