#!/usr/bin/env python3
"""Instances touched by the stepping B ECO"""

import argparse
import re
import sys
import time
from pathlib import Path

import layout

# Hold repair names its cells holdN, and delay cells serve only hold
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dly\w+$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def log(message):
    print(f"eco_report: {message}", flush=True)


def read_placement(path):
    """Master, status, origin and orientation of every component"""
    if not Path(path).is_file():
        raise layout.LayoutError(f"{path} not found")
    cells = {}
    in_components = False
    pending = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if not in_components:
                if line.startswith("COMPONENTS "):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = layout.COMPONENT.match(line)
            if match:
                pending = [match.group(1).replace("\\", ""), match.group(2), ""]
            if pending is None:
                raise layout.LayoutError(f"{path}: line outside a component: {line.strip()}")
            pending[2] += line
            if line.rstrip().endswith(";"):
                name, master, text = pending
                found = PLACEMENT.search(text)
                if not found:
                    raise layout.LayoutError(f"{path}: {name} has no placement")
                cells[name] = (master, found.group(1), int(found.group(2)), int(found.group(3)), found.group(4))
                pending = None
    if not in_components or not cells:
        raise layout.LayoutError(f"{path} has no components")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO added, resized and moved")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--maximum", type=float, default=4.0, help="highest share of touched instances in percent")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    started = time.time()
    try:
        sizes = layout.read_macro_sizes()
        base = read_placement(args.base)
        eco = read_placement(args.eco)
    except (OSError, layout.LayoutError) as error:
        log(f"FAIL: {error}")
        return 2
    log(f"read {len(base)} base and {len(eco)} ECO components in {time.time() - started:.1f} s")

    # Compare every instance but fill, which holds no logic
    def logic(cells):
        return {name: cell for name, cell in cells.items() if not layout.PHYSICAL_ONLY.match(cell[0])}

    base_logic = logic(base)
    eco_logic = logic(eco)
    added = sorted(name for name in eco_logic if name not in base_logic)
    removed = sorted(name for name in base_logic if name not in eco_logic)
    resized = sorted(name for name in eco_logic if name in base_logic and eco_logic[name][0] != base_logic[name][0])
    moved = sorted(name for name in eco_logic
                   if name in base_logic and eco_logic[name][2:] != base_logic[name][2:])
    unknown = sorted({cell[0] for cell in eco_logic.values() if cell[0] not in sizes})
    if unknown:
        log(f"FAIL: no LEF size for {', '.join(unknown)}")
        return 2

    # Sum the areas of the hold cells, added and in all
    def area(name):
        width, height = sizes[eco_logic[name][0]]
        return width * height

    def is_hold(name):
        return HOLD_NAME.match(name) or DELAY_MASTER.match(eco_logic[name][0])

    cell_area = sum(area(name) for name, cell in eco_logic.items() if cell[0] != layout.SRAM_MASTER)
    added_hold = [name for name in added if is_hold(name)]
    added_hold_area = sum(area(name) for name in added_hold)
    hold_area = sum(area(name) for name in eco_logic if is_hold(name))
    touched = len(added) + len(resized) + len(set(moved) - set(added))
    share = 100.0 * touched / len(base_logic)

    lines = [
        f"base instances (fill left out): {len(base_logic)}",
        f"added: {len(added)}, of which hold cells {len(added_hold)}",
        f"resized: {len(resized)}",
        f"moved: {len(moved)}",
        f"removed: {len(removed)}",
        f"touched: {touched}, {share:.2f}% of the base's instances",
        f"hold cells added: {added_hold_area:.1f} um2, {100.0 * added_hold_area / cell_area:.2f}% of cell area",
        f"hold cells in all: {hold_area:.1f} um2 of {cell_area:.1f} um2 cell area, {100.0 * hold_area / cell_area:.2f}%",
    ]
    masters = {}
    for name in added:
        masters[eco_logic[name][0]] = masters.get(eco_logic[name][0], 0) + 1
    lines += [f"added {master}: {count}" for master, count in sorted(masters.items())]
    lines += [f"resized {name}: {base_logic[name][0]} to {eco_logic[name][0]}" for name in resized]
    lines += [f"moved {name}" for name in moved]
    lines += [f"removed {name}" for name in removed]
    for line in lines[:8]:
        log(line)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out}")
    if share > args.maximum:
        log(f"FAIL: {share:.2f}% of instances touched, limit {args.maximum:.1f}%")
        return 1
    log(f"PASS: {share:.2f}% of instances touched, limit {args.maximum:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
