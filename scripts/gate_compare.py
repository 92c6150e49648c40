#!/usr/bin/env python3
"""Clock-gate lockstep compare of wetzlar_hist"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "gate_compare_tb.sv")
MACRO_MODELS = [os.path.join(ROOT, "tb", "models", "sram_log_pkg.sv"),
                os.path.join(ROOT, "tb", "models", "fakeregfile_64x64.sv")]
GATE_CELLS = os.path.join(ROOT, "tb", "xcheck", "kit_cells.v")
PREFIX = "open_"
TOP = "gate_compare_tb"

# The test clock mux is built from kit cells that the gate models leave out
MUX_CELLS = """// Kit cells of the test clock mux
module INVx1_ASAP7_75t_L (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

OPEN_GATE = """// Root clock gate, held open
module {prefix}clock_gate (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic enable,
  input  logic test_enable,
  // verilator lint_on UNUSEDSIGNAL
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
"""

print_lock = threading.Lock()


def log(message):
    with print_lock:
        print(f"gate_compare: {message}", flush=True)


def fail(message):
    log(f"error: {message}")
    sys.exit(1)


def design_sources(design, rtl):
    """The design's files, taken from the RTL folder by their path under rtl/."""
    with open(design) as handle:
        listed = json.load(handle)["files"]
    sources = []
    for name in listed:
        relative = name[len("rtl/"):] if name.startswith("rtl/") else os.path.basename(name)
        path = os.path.join(rtl, relative)
        if not os.path.isfile(path):
            fail(f"{path} (listed in {design}) is missing")
        sources.append((relative, path))
    return sources


def make_copies(sources, out):
    """Copy the RTL as written, and a second time with its names prefixed and every gate open."""
    gated_dir = os.path.join(out, "gated")
    open_dir = os.path.join(out, "open")
    for folder in (gated_dir, open_dir):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

    texts = {}
    for relative, path in sources:
        with open(path) as handle:
            texts[relative] = handle.read()

    # Collect the declared modules and packages
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.M))
    if "clock_gate" not in names or "wetzlar_hist" not in names:
        fail("the RTL declares no clock_gate or no wetzlar_hist")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    gated_files = []
    open_files = []
    replaced = False
    for relative, path in sources:
        gated_path = os.path.join(gated_dir, relative)
        os.makedirs(os.path.dirname(gated_path), exist_ok=True)
        shutil.copyfile(path, gated_path)
        gated_files.append(gated_path)

        text = texts[relative]
        if re.search(r"^\s*module\s+clock_gate\b", text, re.M):
            if len(re.findall(r"^\s*module\s+\w+", text, re.M)) != 1:
                fail(f"{relative} declares more than clock_gate, which this script replaces whole")
            text = OPEN_GATE.format(prefix=PREFIX)
            replaced = True
        else:
            text = pattern.sub(lambda match: PREFIX + match.group(1), text)
        open_path = os.path.join(open_dir, relative)
        os.makedirs(os.path.dirname(open_path), exist_ok=True)
        with open(open_path, "w") as handle:
            handle.write(text)
        open_files.append(open_path)
    if not replaced:
        fail("no file declares clock_gate")

    sites = [relative for relative, text in texts.items() if re.search(r"^\s*clock_gate\s+\w+\s*\(", text, re.M)]
    log(f"copied {len(sources)} files twice, {len(names)} modules and packages prefixed with {PREFIX}, "
        f"clock_gate placed in {', '.join(sites)}")
    return gated_files, open_files


def build(args, gated_files, open_files, out):
    """Verilate both copies and the harness into one binary, reusing it when nothing changed."""
    cells = os.path.join(out, "mux_cells.v")
    with open(cells, "w") as handle:
        handle.write(MUX_CELLS)
    obj = os.path.join(out, "obj_trace" if args.trace else "obj")
    sources = MACRO_MODELS + [GATE_CELLS, cells] + gated_files + open_files + [BENCH]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "-j", str(args.threads), "--Mdir", obj, "--top-module", TOP, "-o", "gate_compare",
               "-I" + os.path.join(ROOT, "tb", "models")]
    if args.trace:
        command += ["--trace"]
    command += sources

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    binary = os.path.join(obj, "gate_compare")
    stamp = os.path.join(obj, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        log(f"reusing {binary}, built from the same sources")
        return binary

    shutil.rmtree(obj, ignore_errors=True)
    os.makedirs(obj)
    log("verilating: " + " ".join(command))
    start = time.time()
    build_log = os.path.join(out, "build.log")
    with open(build_log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.build_timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"verilator timed out after {args.build_timeout} s, see {build_log}")
    if code != 0 or not os.path.isfile(binary):
        with open(build_log) as handle:
            lines = handle.read().splitlines()
        for line in [line for line in lines if line.startswith("%Error")][:20] or lines[-20:]:
            print(line)
        fail(f"verilator failed with exit {code}, see {build_log}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    log(f"built {binary} in {time.time() - start:.0f} s")
    return binary


def run_seed(args, binary, out, seed):
    """Run one seed, echo its progress and return its outcome and the lines that explain it."""
    command = [binary, f"+seed={seed}", f"+cycles={args.cycles}", f"+progress={args.progress}"]
    if not args.resets:
        command.append("+no_resets")
    if args.trace:
        command += [f"+trace={os.path.join(out, f'seed{seed}.vcd')}", f"+dump_from={args.dump_from}"]
    log_path = os.path.join(out, f"seed{seed}.log")
    start = time.time()
    lines = []
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if line.startswith(("progress", "note", "DIFF", "  ", "GATE COMPARE", "summary", "%Error", "%Warning")):
                    with print_lock:
                        print(f"[seed {seed}] {line}", flush=True)
            process.wait()
        finally:
            timer.cancel()
    seconds = time.time() - start
    gates = {}
    for line in lines:
        match = re.match(r"gate (\S+): open (\d+), closed (\d+), opened (\d+) times", line)
        if match:
            gates[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
    passed = [line for line in lines if line.startswith("GATE COMPARE PASS")]
    failed = [line for line in lines if line.startswith("GATE COMPARE FAIL")]
    if seconds >= args.timeout:
        return seed, "time-out", f"killed after {args.timeout} s", seconds, gates
    if failed:
        return seed, "fail", failed[0], seconds, gates
    if process.returncode != 0:
        return seed, "crash", f"exit {process.returncode}, see {log_path}", seconds, gates
    if not passed:
        return seed, "crash", f"ended without a result line, see {log_path}", seconds, gates
    return seed, "pass", passed[0], seconds, gates


def report_gates(results):
    """Sum the gate activity over the seeds, so that a gate the stimulus never closed stands out."""
    totals = {}
    for *_, gates in results:
        for name, counts in gates.items():
            total = totals.setdefault(name, [0, 0, 0])
            for index, value in enumerate(counts):
                total[index] += value
    if not totals:
        log("no gate activity was reported")
        return
    width = max(len(name) for name in totals)
    print(f"{'gate':<{width}}  {'open edges':>12}  {'closed edges':>12}  {'openings':>9}")
    for name in sorted(totals):
        open_edges, closed_edges, openings = totals[name]
        print(f"{name:<{width}}  {open_edges:>12}  {closed_edges:>12}  {openings:>9}")
    idle = [name for name, (_, closed_edges, openings) in totals.items() if closed_edges == 0 or openings == 0]
    if idle:
        log(f"warning: never closed and reopened, so not checked: {', '.join(sorted(idle))}")


def main():
    parser = argparse.ArgumentParser(description="Compare wetzlar_hist cycle by cycle with a copy whose clock gates are open.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default rtl/)")
    parser.add_argument("--design", default=None,
                        help="design.json with the file list (default: the one next to the RTL folder, else the project's)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gate_compare"), help="build folder")
    parser.add_argument("--seeds", type=int, default=32, help="number of seeds")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=200000, help="clk cycles of traffic in each seed")
    parser.add_argument("--threads", type=int, default=4, help="build jobs and seeds run at once")
    parser.add_argument("--progress", type=int, default=50000, help="cycles between progress lines")
    parser.add_argument("--no-resets", dest="resets", action="store_false", help="no resets after the first")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each seed")
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--trace", action="store_true", help="write a VCD of both copies for each seed")
    parser.add_argument("--dump-from", type=int, default=0, help="first cycle of the trace")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not on the PATH")
    rtl = os.path.abspath(args.rtl)
    design = args.design
    if design is None:
        beside = os.path.join(os.path.dirname(rtl), "design.json")
        design = beside if os.path.isfile(beside) else os.path.join(ROOT, "design.json")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    log(f"RTL {rtl}, files from {design}, build folder {out}")

    start = time.time()
    gated_files, open_files = make_copies(design_sources(design, rtl), out)
    binary = build(args, gated_files, open_files, out)

    seeds = list(range(args.first_seed, args.first_seed + args.seeds))
    log(f"running seeds {seeds[0]} to {seeds[-1]}, {args.cycles} cycles each, {args.threads} at a time")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = [pool.submit(run_seed, args, binary, out, seed) for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            log(f"seed {result[0]}: {result[1]} in {result[3]:.0f} s")
            results.append(result)

    results.sort(key=lambda result: result[0])
    print()
    report_gates(results)
    print()
    print(f"{'seed':>6}  {'result':<9}  {'seconds':>7}  detail")
    for seed, outcome, detail, seconds, _ in results:
        print(f"{seed:>6}  {outcome:<9}  {seconds:7.0f}  {detail}")
    bad = [seed for seed, outcome, *_ in results if outcome != "pass"]
    print()
    if bad:
        log(f"FAIL: {len(bad)} of {len(results)} seeds did not pass ({', '.join(map(str, bad))}), "
            f"{time.time() - start:.0f} s in all")
        sys.exit(1)
    log(f"PASS: {len(results)} seeds, no difference, {time.time() - start:.0f} s in all")


if __name__ == "__main__":
    main()
