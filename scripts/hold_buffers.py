#!/usr/bin/env python3
"""Hold buffer area of ssw"""

import argparse
import re
import sys
import time
from pathlib import Path

import layout

# Hold repair names its cells holdN, and delay cells serve only hold
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dly\w+$")


def log(message):
    print(f"hold_buffers: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Measure the area of hold repair cells against the cell area")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--maximum", type=float, default=8.0, help="highest share in percent, not reached")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    started = time.time()
    try:
        sizes = layout.read_macro_sizes()
        design = layout.Layout(args.def_file)
    except (OSError, layout.LayoutError) as error:
        log(f"FAIL: {error}")
        return 1
    log(f"read {args.def_file}: {len(design.components)} components in {time.time() - started:.1f} s")

    # Sum the logic cell area and the hold cells within it
    cell_area = 0.0
    hold_area = 0.0
    by_master = {}
    other_delay = [0, 0.0]
    unknown = set()
    for name, master in design.components:
        if master == layout.SRAM_MASTER or layout.PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area = width * height
        cell_area += area
        if HOLD_NAME.match(name) or DELAY_MASTER.match(master):
            hold_area += area
            if not HOLD_NAME.match(name):
                other_delay[0] += 1
                other_delay[1] += area
            count, total = by_master.get(master, (0, 0.0))
            by_master[master] = (count + 1, total + area)
    if unknown:
        log(f"FAIL: no LEF size for {', '.join(sorted(unknown))}")
        return 1
    if cell_area == 0.0:
        log("FAIL: no standard cells found")
        return 1

    # Judge the share
    share = 100.0 * hold_area / cell_area
    lines = [f"{master}: {count} cells, {area:.1f} um2" for master, (count, area) in sorted(by_master.items())]
    lines.append(f"hold cells: {sum(count for count, _ in by_master.values())}, {hold_area:.1f} um2, "
                 f"of which {other_delay[0]} delay cells ({other_delay[1]:.1f} um2) carry other names")
    lines.append(f"standard cells without fill, decap and tap: {cell_area:.1f} um2")
    lines.append(f"share: {share:.2f}%")
    for line in lines:
        log(line)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    if share >= args.maximum:
        log(f"FAIL: hold cells take {share:.2f}% of cell area, limit under {args.maximum:.1f}%")
        return 1
    log(f"PASS: {share:.2f}% of cell area, under {args.maximum:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
