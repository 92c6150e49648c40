#!/usr/bin/env python3
"""Withdrawn macro check"""

import argparse
import os
import re
import shutil
import subprocess
import sys

WITHDRAWN = "fakeregfile_128x64"
EXIT_FOUND = 1
EXIT_UNREADABLE = 2
ODB_TIMEOUT_S = 900


class Unreadable(Exception):
    pass


def log(message):
    print(f"check_withdrawn: {message}", flush=True)


# Verilog netlists

def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PARAMS = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"


def verilog_instances(path, master):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = strip_verilog(handle.read())
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")

    modules = list(re.finditer(rf"\bmodule\s+({IDENT})(.*?)\bendmodule\b", text, flags=re.S))
    if not modules:
        raise Unreadable(f"{path} holds no module, so it is not a Verilog netlist")
    if len(re.findall(r"\bmodule\b", text)) != len(modules):
        raise Unreadable(f"{path}: a module has no endmodule")

    name = re.escape(master)
    mention = re.compile(rf"(?<![\w$]){name}(?![\w$])")
    instance = re.compile(rf"(?<![\w$])\\?{name}(?![\w$])\s*{PARAMS}({IDENT})\s*(\[[^\]]*\]\s*)?\(", re.S)
    found = []
    classified = 0
    for module in modules:
        module_name = module.group(1)
        if module_name.lstrip("\\") == master:
            classified += 1
            log(f"note: {path} defines module {master}; only its instances count")
        body = module.group(2)
        for match in instance.finditer(body):
            found.append(f"{module_name}/{match.group(1).lstrip(chr(92))}{(match.group(2) or '').strip()}")
            classified += 1
    mentions = len(mention.findall(text))
    if mentions != classified:
        raise Unreadable(f"{path}: {mentions} mentions of {master}, but only {classified} parsed as an "
                         f"instance or a module definition")
    return found, len(modules)


# OpenDB databases

def odb_worker(path, master):
    """Runs under openroad -python; prints one line per instance and a closing status."""
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        print("STATUS unreadable read_db failed", flush=True)
        return
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print("STATUS unreadable the database has no block", flush=True)
        return

    count = 0
    pending = [chip.getBlock()]
    while pending:
        block = pending.pop()
        pending.extend(block.getChildren())
        for inst in block.getInsts():
            count += 1
            if inst.getMaster().getName() == master:
                print(f"INSTANCE {block.getName()}/{inst.getName()}", flush=True)
        for mod_inst in block.getModInsts():
            if mod_inst.getMaster().getName() == master:
                print(f"INSTANCE {block.getName()}/{mod_inst.getHierarchicalName()}", flush=True)
    for lib in db.getLibs():
        for lib_master in lib.getMasters():
            if lib_master.getName() == master:
                print(f"MASTER {lib.getName()}", flush=True)
    print(f"STATUS ok {count}", flush=True)


def example_worker(path, master):
    """Runs under openroad -python; writes a database with one instance of the master, read from no view."""
    import odb

    db = odb.dbDatabase.create()
    tech = odb.dbTech_create(db, "example")
    lib = odb.dbLib_create(db, "example_lib", tech, "/")
    macro = odb.dbMaster_create(lib, master)
    macro.setWidth(1000)
    macro.setHeight(1000)
    macro.setType("BLOCK")
    macro.setFrozen()
    block = odb.dbBlock_create(odb.dbChip_create(db, tech), "withdrawn_shape")
    odb.dbInst_create(block, macro, "u_ring_mem_wide")
    odb.write_db(db, path)
    print("STATUS ok 1", flush=True)


def run_openroad(arguments, timeout):
    openroad = os.environ.get("OPENROAD_EXE") or shutil.which("openroad")
    if not openroad:
        raise Unreadable("openroad is not on PATH and OPENROAD_EXE is unset")
    command = [openroad, "-python", "-exit", "-no_init", "-no_splash", os.path.abspath(__file__)] + arguments
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"openroad did not finish within {timeout} s")


def odb_instances(path, master):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}: no such file")
    result = run_openroad(["--odb-worker", "--master", master, path], ODB_TIMEOUT_S)

    found = []
    status = None
    for line in result.stdout.splitlines():
        if line.startswith("INSTANCE "):
            found.append(line.split(" ", 1)[1])
        elif line.startswith("MASTER "):
            log(f"note: library {line.split(' ', 1)[1]} in {path} holds master {master}")
        elif line.startswith("STATUS "):
            status = line.split(" ", 2)[1:]
    if result.returncode != 0 or status is None or status[0] != "ok":
        detail = " ".join(status[1:]) if status else (result.stderr.strip().splitlines() or ["no output"])[-1]
        raise Unreadable(f"openroad could not read {path} (exit {result.returncode}): {detail}")
    return found, int(status[1])


def main():
    parser = argparse.ArgumentParser(description=f"Fail on any instance of the withdrawn {WITHDRAWN}.")
    parser.add_argument("inputs", nargs="+", help="Verilog netlists (.v, .sv) or OpenDB databases (.odb)")
    parser.add_argument("--master", default=WITHDRAWN, help=argparse.SUPPRESS)
    parser.add_argument("--odb-worker", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--example-worker", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--write-example-odb", action="store_true",
                        help="write a database with one instance of the master to the single input path, to test this check")
    args = parser.parse_args()

    if args.odb_worker:
        odb_worker(args.inputs[0], args.master)
        return 0
    if args.example_worker:
        example_worker(args.inputs[0], args.master)
        return 0
    if args.write_example_odb:
        result = run_openroad(["--example-worker", "--master", args.master, args.inputs[0]], 120)
        if result.returncode != 0 or "STATUS ok" not in result.stdout:
            log(f"FAIL could not write {args.inputs[0]}: {result.stderr.strip()}")
            return EXIT_UNREADABLE
        log(f"wrote {args.inputs[0]} with one instance of {args.master}")
        return 0

    status = 0
    for path in args.inputs:
        log(f"reading {path}")
        try:
            if path.endswith(".odb"):
                found, count = odb_instances(path, args.master)
                what = f"{count} instances"
            elif re.search(r"\.(v|sv|vg|vh)$", path):
                found, count = verilog_instances(path, args.master)
                what = f"{count} modules"
            else:
                raise Unreadable(f"{path}: neither a Verilog netlist nor an .odb")
        except Unreadable as error:
            log(f"FAIL {error}")
            status = max(status, EXIT_UNREADABLE)
            continue
        if found:
            log(f"FAIL {path}: {len(found)} instance(s) of withdrawn {args.master}:")
            for name in found:
                print(f"  {name}", flush=True)
            status = max(status, EXIT_FOUND)
        else:
            log(f"PASS {path}: no {args.master} among {what}")
    return status


if __name__ == "__main__":
    sys.exit(main())
