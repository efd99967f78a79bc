#!/usr/bin/env python3
"""Utilization of ssw"""

import argparse
import sys
import time
from pathlib import Path

import layout

# Spare cells, counted within the cells and reported beside them
SPARE_PREFIX = "spare_c"


def log(message):
    print(f"utilization: {message}", flush=True)


def utilization(path, sizes, sites):
    """Cell and SRAM area over the core box of one DEF"""
    started = time.time()
    design = layout.Layout(path)
    cell_area = 0.0
    sram_area = 0.0
    spare_area = 0.0
    unknown = set()
    for name, master in design.components:
        if layout.PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master == layout.SRAM_MASTER:
            sram_area += width * height
        else:
            cell_area += width * height
            if name.startswith(SPARE_PREFIX):
                spare_area += width * height
    if unknown:
        raise layout.LayoutError(f"no LEF size for {', '.join(sorted(unknown))}")
    x0, y0, x1, y1 = design.core_box(sites)
    core_area = (x1 - x0) * (y1 - y0)
    share = 100.0 * (cell_area + sram_area) / core_area
    line = (f"{path}: cells {cell_area:.0f} um2, SRAMs {sram_area:.0f} um2, "
            f"core {x1 - x0:.2f} x {y1 - y0:.2f} um ({core_area:.0f} um2), utilization {share:.2f}%")
    if spare_area:
        line += (f", spare cells {spare_area:.0f} um2 beside it ({100.0 * spare_area / cell_area:.2f}% of the cells, "
                 f"{100.0 * spare_area / core_area:.2f}% of the core)")
    log(f"{line} ({time.time() - started:.1f} s)")
    return share, line


def main():
    parser = argparse.ArgumentParser(description="Measure cell and SRAM area over core area")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, held to the target")
    parser.add_argument("--final", help="DEF of the final layout, reported")
    parser.add_argument("--target", type=float, default=54.0, help="floorplan utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in percent")
    parser.add_argument("--maximum", type=float, help="bound in percent that replaces the target, for a level in another's die")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    try:
        sizes = layout.read_macro_sizes()
        sites = layout.read_site_sizes()

        # Hold the floorplan to the target
        floorplan, floorplan_line = utilization(args.floorplan, sizes, sites)
        lines = [f"floorplan {floorplan_line}"]

        # Report the final layout
        if args.final:
            final, final_line = utilization(args.final, sizes, sites)
            lines.append(f"final {final_line}")
    except (OSError, layout.LayoutError) as error:
        log(f"FAIL: {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.maximum is not None:
        if floorplan > args.maximum:
            log(f"FAIL: floorplan at {floorplan:.2f}%, at most {args.maximum:.1f}%")
            return 1
        log(f"PASS: floorplan at {floorplan:.2f}%, at most {args.maximum:.1f}%")
        return 0
    if abs(floorplan - args.target) > args.tolerance:
        log(f"FAIL: floorplan at {floorplan:.2f}%, target {args.target:.1f}% +- {args.tolerance:.1f}")
        return 1
    log(f"PASS: floorplan at {floorplan:.2f}%, target {args.target:.1f}% +- {args.tolerance:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
