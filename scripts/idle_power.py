#!/usr/bin/env python3
"""Idle to full-load power ratio of the standard cells of wetzlar_hist"""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim import TimedOut, run_logged  # noqa: E402

BENCH = "tb/wetzlar_hist_tb.sv"
MACRO_MODELS = ["tb/models/sram_log_pkg.sv", "tb/models/fakeregfile_64x64.sv"]
OWN_CELLS = "tb/xcheck/kit_cells.v"
SCOPE = "wetzlar_hist_tb/dut"
WINDOWS = (("load", "load_start_ns", "load_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CORNERS = ("SS", "TT", "FF")
JUDGED_CORNER = "SS"

# Unit of an instance by its name, first match wins. Logic that synthesis left
# unnamed is counted on its own, since flat netlists keep only register names.
UNITS = [
    ("channel update", r"^g_chan\[\d\]\.u_chan\.u_update\."),
    ("channel queue", r"^g_chan\[\d\]\.u_chan\.u_queue\."),
    ("channel merge", r"^g_chan\[\d\]\.u_chan\.u_merge\."),
    ("channel, other", r"^g_chan\["),
    ("shot table", r"^u_frontend\.u_ring\.u_shots\."),
    ("event ring", r"^u_frontend\.u_ring\."),
    ("input and FIFO", r"^u_frontend\.u_input\."),
    ("allocator", r"^u_frontend\.u_allocator\."),
    ("front-end control", r"^u_frontend\."),
    ("read-out", r"^u_readout\."),
    ("AXI registers", r"^u_axi\."),
    ("counters", r"^u_counters\."),
    ("reset and clock control", r"^u_(core_rst_sync|cfg_rst_sync|clk_mux|cfg_clock)"),
    ("clock tree", r"^(clkbuf|clkload|delaybuf|load_slew|\w+_clock_delay|macro_clock_buffer|regs_)"),
    ("hold buffers", r"^hold\d"),
    ("port buffers", r"^(input|output)\d"),
    ("repair buffers", r"^(place|rebuffer|split|clone|wire|max_cap|max_length|eco)\d"),
    ("fill, decap and taps", r"^(FILLER|TAP_)"),
    ("unnamed logic", r"^_\d+_$"),
    ("other", r""),
]

# Bound into the bench, which stays as it is, to write the VCD
DUMP_MODULE = """// VCD of the design under test
module power_dump;
  string path;
  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "power.vcd";
    $dumpfile(path);
    $dumpvars(0, wetzlar_hist_tb.dut);
  end
endmodule

bind wetzlar_hist_tb power_dump u_power_dump ();
"""


def log(message):
    print(f"idle_power: {message}", flush=True)


def fail(message):
    print(f"idle_power: error: {message}", flush=True)
    sys.exit(1)


def build(args, out):
    """Verilate the workload bench around the netlist, with VCD tracing."""
    dump = os.path.join(out, "power_dump.sv")
    with open(dump, "w") as handle:
        handle.write(DUMP_MODULE)
    obj = os.path.join(out, "obj")
    # Yosys names most nets with a leading underscore, which Verilator leaves out of a trace by default
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-j", str(args.threads), "--Mdir", obj,
               "--top-module", "wetzlar_hist_tb", "-o", "bench", "-Itb/models"] + MACRO_MODELS + \
              [args.models, OWN_CELLS, args.netlist, BENCH, dump]
    binary = os.path.join(obj, "bench")
    stamp = os.path.join(obj, "command.txt")
    sources = MACRO_MODELS + [args.models, OWN_CELLS, args.netlist, BENCH]
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == " ".join(command) \
            and all(os.path.getmtime(source) < os.path.getmtime(binary) for source in sources):
        log(f"reusing {binary}, which is newer than its sources")
        return binary
    log("verilating: " + " ".join(command))
    try:
        code, lines, seconds = run_logged(command, os.path.join(out, "build.log"), args.timeout, echo_prefix="%Error")
    except TimedOut as error:
        fail(str(error))
    if code != 0 or not os.path.isfile(binary):
        for line in lines[-20:]:
            print(line)
        fail(f"verilator failed with exit {code}")
    with open(stamp, "w") as handle:
        handle.write(" ".join(command))
    log(f"built {binary} in {seconds:.0f} s")
    return binary


def simulate(args, binary, out):
    """Run the workload on the netlist and take the window times it prints."""
    vcd = os.path.join(out, "workload.vcd")
    command = [os.path.abspath(binary), f"+test={args.test}", f"+vcd={os.path.abspath(vcd)}",
               f"+period_ns={args.period_ns}"]
    log("running: " + " ".join(command))
    try:
        code, lines, seconds = run_logged(command, os.path.join(out, "workload.log"), args.timeout,
                                          echo_prefix="FIGURE")
    except TimedOut as error:
        fail(str(error))
    log(f"ran in {seconds:.0f} s")
    if code != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        for line in lines[-10:]:
            print(line)
        fail(f"the workload run did not pass on {args.netlist} (exit {code})")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) ([-0-9.]+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    windows = {}
    for name, start, end in WINDOWS:
        if start not in figures or end not in figures:
            fail(f"the workload run printed no FIGURE {start} or {end}")
        if figures[end] <= figures[start]:
            fail(f"the {name} window is empty ({figures[start]} to {figures[end]} ns)")
        windows[name] = (figures[start], figures[end])
        log(f"{name} window {figures[start]:.3f} to {figures[end]:.3f} ns")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(f"the run wrote no VCD at {vcd}")
    log(f"VCD of {os.path.getsize(vcd) / 1e6:.0f} MB")
    return vcd, windows


def slice_vcd(vcd, windows, out):
    """Write one VCD a window, starting at time 0 with every value as it stood at the window's start."""
    with open(vcd) as handle:
        header = []
        for line in handle:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{vcd} has no $enddefinitions")
        scale = None
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", text)
        if match:
            scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        if scale is None:
            fail(f"{vcd} has no timescale that can be read")

        # Window bounds in VCD ticks
        bounds = sorted((int(round(start / scale)), int(round(end / scale)), name)
                        for name, (start, end) in windows.items())
        values = {}
        outputs = {}
        now = 0
        pending = list(bounds)
        active = []

        def open_window(name):
            path = os.path.join(out, f"{name}.vcd")
            stream = open(path, "w")
            stream.writelines(header)
            stream.write("#0\n$dumpvars\n")
            for code, value in values.items():
                stream.write(value + "\n")
            stream.write("$end\n")
            outputs[name] = path
            return stream

        for line in handle:
            if line.startswith("#"):
                now = int(line[1:])
                while pending and pending[0][0] <= now:
                    start, end, name = pending.pop(0)
                    active.append((start, end, name, open_window(name)))
                for window in list(active):
                    start, end, name, stream = window
                    if now > end:
                        stream.write(f"#{end - start}\n")
                        stream.close()
                        active.remove(window)
                    else:
                        stream.write(f"#{now - start}\n")
                continue
            if line.startswith("$"):
                continue
            line = line.rstrip("\n")
            if not line:
                continue
            if line[0] in "bBrR":
                code = line.split()[-1]
            else:
                code = line[1:]
            values[code] = line
            for _, _, _, stream in active:
                stream.write(line + "\n")
        for start, end, name, stream in active:
            stream.write(f"#{end - start}\n")
            stream.close()
    if pending or set(outputs) != set(windows):
        fail(f"{vcd} ends before the windows {', '.join(name for _, _, name in pending)}")
    for name, path in outputs.items():
        log(f"{name} window: {path}, {os.path.getsize(path) / 1e6:.0f} MB")
    return outputs


def start_window_power(args, name, corner, vcd, out):
    """Start the power run of one window at one corner, in an OpenROAD session of its own."""
    tag = f"{name}.{corner}"
    report = os.path.join(out, f"{tag}.power.rpt")
    instances = os.path.join(out, f"{tag}.instances.txt") if corner == JUDGED_CORNER else ""
    for stale in (report, instances):
        if stale and os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, KIT_TCL=args.kit, POWER_DB=args.db, POWER_SDC=args.sdc,
                       POWER_SPEF=args.spef or "", POWER_VCD=vcd, POWER_SCOPE=SCOPE, POWER_REPORT=report,
                       POWER_CLOCK_TREE="1" if args.clock_tree else "0", POWER_CORNER=corner,
                       POWER_INSTANCES=instances)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "scripts/idle_power.tcl"]
    log(f"{tag}: " + " ".join(command))
    handle = open(os.path.join(out, f"{tag}.openroad.log"), "w")
    process = subprocess.Popen(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, text=True)
    return {"name": name, "corner": corner, "tag": tag, "report": report, "instances": instances,
            "process": process, "handle": handle, "log": handle.name}


def finish_window_power(args, run):
    """Wait for one power run and read its groups."""
    name, tag, report = run["name"], run["tag"], run["report"]
    try:
        run["process"].wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        run["process"].kill()
        fail(f"openroad timed out after {args.timeout} s on {tag}")
    run["handle"].close()
    with open(run["log"]) as handle:
        output = handle.read()
    for line in output.splitlines():
        if line.startswith("idle_power:") or "Error" in line or line.startswith("[ERROR"):
            print(line, flush=True)
    if run["process"].returncode != 0:
        fail(f"openroad failed with exit {run['process'].returncode} on {tag}")
    if not os.path.isfile(report):
        fail(f"openroad wrote no report for {tag}")
    if run["instances"] and not os.path.isfile(run["instances"]):
        fail(f"openroad wrote no instance powers for {tag}")
    process = argparse.Namespace(stdout=output)

    # Pins with activity from the window, against every pin that power counts
    annotated = re.search(r"^vcd\s+(\d+)$", process.stdout, flags=re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", process.stdout, flags=re.M)
    if annotated is None or unannotated is None:
        fail(f"OpenROAD reported no activity annotation for {tag}")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    share = 100.0 * annotated / max(1, annotated + unannotated)
    log(f"{tag}: activity from the VCD on {annotated} of {annotated + unannotated} pins ({share:.1f}%)")
    if share < args.min_annotated_pct:
        fail(f"{tag}: only {share:.1f}% of the pins have activity from the VCD, "
             f"at least {args.min_annotated_pct:g}% needed")

    # Read the power groups
    groups = {}
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in GROUPS:
                if len(fields) < 5:
                    fail(f"cannot read '{line.strip()}' in {report}")
                groups[fields[0]] = [float(value) for value in fields[1:5]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{report} has no row for {', '.join(missing)}")
    total = groups["Total"][3]
    cells = total - groups["Macro"][3] - groups["Pad"][3]
    leakage = sum(groups[group][2] for group in ("Sequential", "Combinational", "Clock"))
    log(f"{tag}: total {total * 1e3:.3f} mW, macros {groups['Macro'][3] * 1e3:.3f} mW, "
        f"standard cells {cells * 1e3:.3f} mW (sequential {groups['Sequential'][3] * 1e3:.3f}, "
        f"combinational {groups['Combinational'][3] * 1e3:.3f}, clock {groups['Clock'][3] * 1e3:.3f}, "
        f"of which leakage {leakage * 1e3:.3f})")
    return cells


def read_instances(path):
    powers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                fail(f"cannot read '{line.strip()}' in {path}")
            powers[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
    if not powers:
        fail(f"{path} holds no instance")
    return powers


def unit_table(idle_file, load_file, out):
    """Standard-cell power by unit at the judged corner, dynamic and leakage, for both windows."""
    idle, load = read_instances(idle_file), read_instances(load_file)
    if set(idle) != set(load):
        fail(f"{idle_file} and {load_file} name different instances")
    patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
    table = {unit: [0, 0.0, 0.0, 0.0, 0.0] for unit, _ in UNITS}
    for name, (master, idle_power) in idle.items():
        if master.startswith("fakeregfile"):
            continue
        unit = next(unit for unit, pattern in patterns if pattern.search(name))
        row = table[unit]
        load_power = load[name][1]
        row[0] += 1
        row[1] += idle_power[0] + idle_power[1]
        row[2] += idle_power[2]
        row[3] += load_power[0] + load_power[1]
        row[4] += load_power[2]
    lines = [f"{'Unit':24s} {'Cells':>7s} {'Idle dyn':>9s} {'Idle leak':>9s} {'Load dyn':>9s} {'Load leak':>9s}",
             f"{'':24s} {'':>7s} {'(uW)':>9s} {'(uW)':>9s} {'(uW)':>9s} {'(uW)':>9s}"]
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for unit, row in sorted(table.items(), key=lambda item: -(item[1][1] + item[1][2])):
        if row[0] == 0:
            continue
        lines.append(f"{unit:24s} {row[0]:7d} {row[1] * 1e6:9.1f} {row[2] * 1e6:9.1f} {row[3] * 1e6:9.1f} "
                     f"{row[4] * 1e6:9.1f}")
        total = [a + b for a, b in zip(total, row)]
    lines.append(f"{'Standard cells':24s} {total[0]:7d} {total[1] * 1e6:9.1f} {total[2] * 1e6:9.1f} "
                 f"{total[3] * 1e6:9.1f} {total[4] * 1e6:9.1f}")
    path = os.path.join(out, f"units.{JUDGED_CORNER}.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"power by unit at {JUDGED_CORNER}, written to {path}:")
    for line in lines:
        print(f"  {line}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle over power at full load.")
    parser.add_argument("--netlist", required=True, help="gate-level netlist to simulate")
    parser.add_argument("--db", required=True, help="database of the same netlist, for power")
    parser.add_argument("--spef", help="extracted parasitics; without them, parasitics are estimated from placement")
    parser.add_argument("--clock-tree", action="store_true", help="the database has a built clock tree")
    parser.add_argument("--models", required=True, help="kit cell models written from Liberty")
    parser.add_argument("--kit", required=True, help="kit views (kit.tcl)")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="0.943")
    parser.add_argument("--max-pct", type=float, required=True, help="largest idle share allowed, in percent")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0,
                        help="smallest share of pins that must take their activity from the VCD")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("verilator", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    for path in [args.netlist, args.db, args.models, args.kit, args.sdc, BENCH, OWN_CELLS] + MACRO_MODELS + \
            ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)
    if args.spef:
        log(f"parasitics from {args.spef}")
    else:
        log("no SPEF given: parasitics are estimated from placement, so the figures are placement estimates")

    binary = build(args, args.out)
    vcd, windows = simulate(args, binary, args.out)
    sliced = slice_vcd(vcd, windows, args.out)
    # Every window at every corner, a few sessions at a time
    pending = [(name, corner) for corner in CORNERS for name, _, _ in WINDOWS]
    running, runs = [], []
    while pending or running:
        while pending and len(running) < max(1, args.threads):
            name, corner = pending.pop(0)
            running.append(start_window_power(args, name, corner, sliced[name], args.out))
        run = running.pop(0)
        run["cells"] = finish_window_power(args, run)
        runs.append(run)
    power = {(run["name"], run["corner"]): run["cells"] for run in runs}

    unit_table(*(next(run["instances"] for run in runs if run["name"] == name and run["corner"] == JUDGED_CORNER)
                 for name in ("idle", "load")), args.out)

    ratios = {}
    for corner in CORNERS:
        if power[("load", corner)] <= 0:
            fail(f"standard-cell power at full load is not positive at {corner}")
        ratios[corner] = 100.0 * power[("idle", corner)] / power[("load", corner)]
        log(f"{corner}: idle {power[('idle', corner)] * 1e3:.3f} mW over load {power[('load', corner)] * 1e3:.3f} mW "
            f"= {ratios[corner]:.1f}%")
    ratio = ratios[JUDGED_CORNER]
    verdict = "PASS" if ratio <= args.max_pct else "FAIL"
    log(f"{verdict} idle {power[('idle', JUDGED_CORNER)] * 1e3:.3f} mW over load "
        f"{power[('load', JUDGED_CORNER)] * 1e3:.3f} mW = {ratio:.1f}% at {JUDGED_CORNER} (limit {args.max_pct:g}%; "
        + ", ".join(f"{corner} {ratios[corner]:.1f}%" for corner in CORNERS if corner != JUDGED_CORNER) + ")")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
