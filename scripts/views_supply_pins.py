#!/usr/bin/env python3
"""Supply pins of a timing model"""

import argparse
import re
import sys


def log(message):
    print(f"views_supply_pins: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(
        description="Turn the supply ports that write_timing_model writes as plain input pins into pg_pin groups, "
                    "with a voltage_map at the library's nominal voltage.")
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    with open(args.model, encoding="utf-8") as handle:
        text = handle.read()

    # Supply ports as written, with no arc and no load
    for supply, pg_type in ((args.power, "primary_power"), (args.ground, "primary_ground")):
        pattern = re.compile(r'^( *)pin\("' + re.escape(supply) + r'"\) \{\n'
                             r' *direction : input;\n'
                             r' *capacitance : 0\.0+;\n'
                             r' *\}\n', flags=re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            log(f"{args.model}: {len(found)} plain pins {supply}, expected exactly one")
            return 1
        text = pattern.sub(lambda match: f'{match.group(1)}pg_pin("{supply}") {{\n'
                                         f'{match.group(1)}  voltage_name : {supply};\n'
                                         f'{match.group(1)}  pg_type : {pg_type};\n'
                                         f'{match.group(1)}}}\n', text)
        log(f"{supply}: pg_pin, {pg_type}")

    # Voltage map after the nominal voltage
    nominal = re.search(r"^( *)nom_voltage\s*:\s*([0-9.]+)\s*;\n", text, flags=re.M)
    if not nominal:
        log(f"{args.model}: no nom_voltage")
        return 1
    indent, voltage = nominal.groups()
    voltage_map = f"{indent}voltage_map ({args.power}, {voltage});\n{indent}voltage_map ({args.ground}, 0.0);\n"
    text = text[:nominal.end()] + voltage_map + text[nominal.end():]
    log(f"voltage_map {args.power} {voltage} V, {args.ground} 0 V")

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
