#!/usr/bin/env python3
"""Pin table of a layout"""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$",
                 re.S)


def main():
    parser = argparse.ArgumentParser(description="Write the pins of a DEF as a table for the pin stage.")
    parser.add_argument("def_path")
    parser.add_argument("--title", required=True, help="first comment line, naming the layout")
    arguments = parser.parse_args()

    # Read the units and the pins
    text = open(arguments.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not pins:
        sys.exit(f"pin_table: {arguments.def_path} has no UNITS line or PINS section")
    rows = []
    for statement in pins.group(1).split(";"):
        if not statement.strip():
            continue
        found = PIN.match(statement)
        if not found:
            sys.exit(f"pin_table: cannot read pin {statement.strip()[:60]}")
        rows.append(found.groups())

    # Write one pin a line, in database units
    print(f"# {arguments.title}")
    print(f"# Written by scripts/pin_table.py from that layout's DEF: name, layer, pin box and location")
    print(f"units {units.group(1)}")
    for row in rows:
        print(" ".join(row))
    print(f"pin_table: {len(rows)} pins", file=sys.stderr)


if __name__ == "__main__":
    main()
