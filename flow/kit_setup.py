#!/usr/bin/env python3
"""ASAP7 kit views for wetzlar_hist"""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeregfile_128x64"
MACRO = "fakeregfile_64x64"
FLAVOURS = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
# Synthesis and repair map to these; RVT serves only leakage recovery after routing
FILL_FLAVOURS = ("L", "SL")
CORNERS = ["SS", "TT", "FF"]
# Liberty groups with the release that the platform reads
LIB_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}


def log(message):
    print(f"kit_setup: {message}", flush=True)


def fail(message):
    print(f"kit_setup: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def is_withdrawn(path):
    return WITHDRAWN in path.name


def stale(source, target):
    return not target.exists() or target.stat().st_mtime < source.stat().st_mtime


def copy_view(source, target):
    if is_withdrawn(source):
        fail(f"refusing to copy withdrawn view {source}")
    if not source.is_file():
        fail(f"missing kit file {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    if stale(source, target):
        shutil.copy2(source, target)
    return target


def copy_liberty(source, folder):
    """Copy one Liberty file, decompressed."""
    if is_withdrawn(source):
        fail(f"refusing to copy withdrawn view {source}")
    name = source.name[:-3] if source.name.endswith(".gz") else source.name
    target = folder / name
    folder.mkdir(parents=True, exist_ok=True)
    if stale(source, target):
        opener = gzip.open if source.name.endswith(".gz") else open
        with opener(source, "rb") as reader, open(target, "wb") as writer:
            shutil.copyfileobj(reader, writer)
    return target


def single(pattern_dir, pattern):
    matches = sorted(p for p in pattern_dir.glob(pattern) if not is_withdrawn(p))
    if len(matches) != 1:
        fail(f"expected one match for {pattern} in {pattern_dir}, found {len(matches)}")
    return matches[0]


def make_list(values):
    return " \\\n    ".join(str(v) for v in values)


def tcl_list(values):
    return "[list \\\n    " + " \\\n    ".join("{" + str(v) + "}" for v in values) + "]"


def main():
    parser = argparse.ArgumentParser(description="Copy the ASAP7 views that the flow reads into the build folder.")
    parser.add_argument("--out", default="build/kit", help="output folder (default build/kit)")
    parser.add_argument("--platform", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(args.platform or Path(flow_home) / "platforms" / "asap7").resolve()
    out = Path(os.path.abspath(args.out))
    if not platform.is_dir():
        fail(f"no ASAP7 platform at {platform}")
    log(f"platform {platform}")
    log(f"output {out}")

    # Name the withdrawn shape's views that stay behind
    withdrawn = sorted(p for p in platform.rglob("*") if p.is_file() and is_withdrawn(p))
    for path in withdrawn:
        log(f"leaving out withdrawn view {path.relative_to(platform)}")
    log(f"{len(withdrawn)} views of {WITHDRAWN} left out")

    variables = {}

    # Technology and cell LEFs
    lef_dir = platform / "lef"
    tech_lef = copy_view(lef_dir / "asap7_tech_1x_201209.lef", out / "lef" / "asap7_tech_1x_201209.lef")
    cell_lefs = []
    for flavour, tag in FLAVOURS.items():
        source = lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        cell_lefs.append(copy_view(source, out / "lef" / source.name))
    macro_lef = copy_view(lef_dir / f"{MACRO}.lef", out / "lef" / f"{MACRO}.lef")
    variables["KIT_TECH_LEF"] = [tech_lef]
    variables["KIT_SC_LEFS"] = cell_lefs
    variables["KIT_MACRO_LEFS"] = [macro_lef]
    variables["KIT_LEFS"] = [tech_lef] + cell_lefs + [macro_lef]

    # Cell Liberty by corner and flavour
    lib_dir = platform / "lib" / "NLDM"
    lib_out = out / "lib"
    for corner in CORNERS:
        corner_libs = []
        for flavour in FLAVOURS:
            flavour_libs = []
            for group, release in LIB_GROUPS.items():
                source = single(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}.lib*")
                flavour_libs.append(copy_liberty(source, lib_out))
            variables[f"KIT_LIB_{corner}_{flavour}"] = flavour_libs
            variables[f"KIT_SEQ_LIB_{corner}_{flavour}"] = [flavour_libs[-1]]
            corner_libs += flavour_libs
        variables[f"KIT_SC_LIB_{corner}"] = corner_libs
        log(f"corner {corner}: {len(corner_libs)} cell Liberty files")

    # Macro views, typical Liberty only
    macro_lib = copy_liberty(lib_dir / f"{MACRO}.lib", lib_out)
    variables["KIT_MACRO_LIB"] = [macro_lib]
    for corner in CORNERS:
        variables[f"KIT_LIB_{corner}"] = variables[f"KIT_SC_LIB_{corner}"] + [macro_lib]
    log(f"{MACRO}: LEF and typical Liberty; the same view serves every corner")
    macro_gds = sorted(p for p in (platform / "gds").glob(f"{MACRO}*.gds*"))
    if macro_gds:
        variables["KIT_MACRO_GDS"] = [copy_view(p, out / "gds" / p.name) for p in macro_gds]
    else:
        variables["KIT_MACRO_GDS"] = []
        log(f"{MACRO}: the kit has no GDS, so the stream must allow it empty")
    variables["KIT_GDS_ALLOW_EMPTY"] = ["fakeram.*", "fakeregfile.*"]

    # Cell GDS
    variables["KIT_SC_GDS"] = [
        copy_view(platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds", out / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds")
        for tag in FLAVOURS.values()
    ]

    # Platform Tcl and rules for later stages
    tcl_out = out / "tcl"
    variables["KIT_SET_RC_TCL"] = [copy_view(platform / "setRC.tcl", tcl_out / "setRC.tcl")]
    variables["KIT_TAPCELL_TCL"] = [copy_view(platform / "openRoad" / "tapcell.tcl", tcl_out / "tapcell.tcl")]
    variables["KIT_MAKE_TRACKS_TCL"] = [copy_view(platform / "openRoad" / "make_tracks.tcl", tcl_out / "make_tracks.tcl")]
    variables["KIT_FASTROUTE_TCL"] = [copy_view(platform / "fastroute.tcl", tcl_out / "fastroute.tcl")]
    variables["KIT_PDN_TCL"] = [
        copy_view(platform / "openRoad" / "pdn" / "grid_strategy-M1-M2-M5-M6.tcl", tcl_out / "grid_strategy-M1-M2-M5-M6.tcl")
    ]
    variables["KIT_LIBERTY_SUPPRESSIONS_TCL"] = [
        copy_view(platform / "liberty_suppressions.tcl", tcl_out / "liberty_suppressions.tcl")
    ]
    variables["KIT_RCX_RULES"] = [copy_view(platform / "rcx_patterns.rules", out / "rcx" / "rcx_patterns.rules")]
    variables["KIT_DRC_DECK"] = [copy_view(platform / "drc" / "asap7.lydrc", out / "klayout" / "asap7.lydrc")]

    # Stream set-up with absolute LEF paths, because a relative one counts from the DEF's folder
    lyp = copy_view(platform / "KLayout" / "asap7.lyp", out / "klayout" / "asap7.lyp")
    lyt_text = (platform / "KLayout" / "asap7.lyt").read_text()
    lyt_text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{lyp.parent}</base-path>", lyt_text)
    lyt_text = re.sub(r"<layer-properties_file>.*?</layer-properties_file>",
                      f"<layer-properties_file>{lyp}</layer-properties_file>", lyt_text)
    lef_entries = "".join(f"<lef-files>{p}</lef-files>" for p in variables["KIT_LEFS"])
    lyt_text, count = re.subn(r"(\s*<lef-files>.*?</lef-files>)+", "\n   " + lef_entries, lyt_text, count=1)
    if count != 1:
        fail("no lef-files entry in the platform's .lyt")
    lyt = out / "klayout" / "asap7.lyt"
    lyt.write_text(lyt_text)
    variables["KIT_LYT"] = [lyt]
    variables["KIT_LYP"] = [lyp]

    # Cells the flow names
    variables["KIT_TAP_CELL"] = ["TAPCELL_ASAP7_75t_L"]
    variables["KIT_TIEHI_CELL_AND_PORT"] = ["TIEHIx1_ASAP7_75t_L", "H"]
    variables["KIT_TIELO_CELL_AND_PORT"] = ["TIELOx1_ASAP7_75t_L", "L"]
    variables["KIT_FILL_CELLS"] = [f"{cell}{tag}" for tag in FILL_FLAVOURS for cell in
                                   ["FILLERxp5_ASAP7_75t_", "FILLER_ASAP7_75t_", "DECAPx1_ASAP7_75t_",
                                    "DECAPx2_ASAP7_75t_", "DECAPx4_ASAP7_75t_", "DECAPx6_ASAP7_75t_",
                                    "DECAPx10_ASAP7_75t_"]]
    variables["KIT_WITHDRAWN_MASTER"] = [WITHDRAWN]

    # Check that no copied view names the withdrawn shape
    for path in sorted(out.rglob("*")):
        if not path.is_file() or path.name in ("kit.mk", "kit.tcl"):
            continue
        with open(path, "rb") as handle:
            if WITHDRAWN.encode() in handle.read():
                fail(f"{path} names the withdrawn {WITHDRAWN}")
    log(f"no copied view names {WITHDRAWN}")

    # Write the make and Tcl lists
    header = "# ASAP7 views for wetzlar_hist, written by flow/kit_setup.py\n\n"
    with open(out / "kit.mk", "w") as handle:
        handle.write(header)
        handle.write(f"KIT_DIR := {out}\n")
        for name, values in variables.items():
            handle.write(f"{name} := {make_list(values)}\n")
    with open(out / "kit.tcl", "w") as handle:
        handle.write(header)
        handle.write(f"set KIT_DIR {{{out}}}\n")
        for name, values in variables.items():
            handle.write(f"set {name} {tcl_list(values) if values else '[list]'}\n")
    log(f"wrote {out / 'kit.mk'} and {out / 'kit.tcl'} ({len(variables)} variables)")


if __name__ == "__main__":
    main()
