#!/usr/bin/env python3
"""Corner copy of a SPEF file"""

import argparse
import sys


def log(message):
    print(f"scale_spef: {message}", flush=True)


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file by one factor")
    parser.add_argument("source", help="SPEF of the nominal extraction")
    parser.add_argument("target", help="SPEF to write")
    parser.add_argument("--factor", type=float, required=True, help="capacitance factor of the corner")
    args = parser.parse_args()

    nets = 0
    capacitors = 0
    section = None
    try:
        with open(args.source) as source, open(args.target, "w") as target:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    target.write(line)
                    continue
                keyword = words[0]

                # Scale the total of each net and every grounded or coupling capacitor
                if keyword == "*D_NET":
                    if len(words) != 3:
                        raise ValueError(f"line {number}: cannot read {line.strip()}")
                    line = f"*D_NET {words[1]} {scale_value(words[2], args.factor)}\n"
                    nets += 1
                    section = None
                elif keyword.startswith("*"):
                    section = keyword if keyword in ("*CAP", "*RES", "*CONN") else None
                elif section == "*CAP":
                    if len(words) not in (3, 4):
                        raise ValueError(f"line {number}: cannot read {line.strip()}")
                    words[-1] = scale_value(words[-1], args.factor)
                    line = " ".join(words) + "\n"
                    capacitors += 1
                target.write(line)
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1
    if nets == 0 or capacitors == 0:
        log(f"FAIL: {args.source} holds no net with capacitance")
        return 1
    log(f"wrote {args.target}: {nets} nets, {capacitors} capacitors scaled by {args.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
