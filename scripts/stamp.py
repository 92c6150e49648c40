#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs"""

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the SHA-256 of the inputs and settings changes, "
                    "so that make reruns a stage on a change of content and never on a date alone.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    lines = []
    for setting in sorted(args.setting):
        lines.append(f"setting {setting}")
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            print(f"stamp: error: {args.stamp}: input {path} is missing", file=sys.stderr)
            sys.exit(1)
        lines.append(f"{file_digest(path)}  {path}")
    text = "\n".join(lines) + "\n"
    summary = hashlib.sha256(text.encode()).hexdigest()
    text = f"sha256 {summary}\n" + text

    stage = os.path.basename(args.stamp)
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                print(f"stamp: {stage}: inputs unchanged ({summary[:12]})")
                return
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stamp: {stage}: inputs changed ({summary[:12]}), stage will run")


if __name__ == "__main__":
    main()
