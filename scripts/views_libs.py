#!/usr/bin/env python3
"""Clock gate arcs for the view sessions"""

import argparse
import os
import re
import sys


def log(message):
    print(f"views_libs: {message}", flush=True)


# The condition on each ICG's CLK to GCLK arc, which follows its timing type
CONDITION = re.compile(r'(^[ \t]*timing_type : combinational\w*;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n',
                       flags=re.M)


def main():
    parser = argparse.ArgumentParser(
        description="Copy sequential libraries with the condition taken off each clock gate's clock arc. "
                    "OpenSTA passes no rising edge through a gate whose SE is held at 1 while the condition stands, "
                    "which leaves the registers behind it untimed in scan shift.")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.libs:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        gates = len(re.findall(r"^\s*cell\s*\(\s*ICG", text, flags=re.M))
        text, removed = CONDITION.subn(r"\1", text)
        if gates == 0 or removed != gates:
            log(f"FAIL {path}: {removed} conditions removed for {gates} clock gates")
            return 1
        out = os.path.join(args.out, os.path.basename(path))
        with open(out, "w", encoding="utf-8") as handle:
            handle.write(text)
        log(f"wrote {out}, {removed} clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
