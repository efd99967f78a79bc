#!/usr/bin/env python3
"""Routing congestion and placement density maps"""

import argparse
import bisect
import math
import re
import shutil
import subprocess
import sys
import tempfile
import time
from array import array
from collections import Counter, defaultdict
from pathlib import Path

import layout

ROUTE_SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "ssw" / "global_route.tcl"
ADJUSTMENT = re.compile(r"^\s*set_global_routing_layer_adjustment\s+(Metal\d)\s+([\d.]+)", re.M)
DIRECTIONS = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}
SRAM_LAYERS = ("Metal2", "Metal3", "Metal4")
UNCOUNTED_LAYERS = ("Metal1", "TopMetal1", "TopMetal2")
NEAR_SRAM = 20.0
CHANNEL_GAP = 100.0
WINDOW = 4
SCALE = [(0.0, (0, 0, 110)), (0.5, (0, 170, 0)), (0.8, (240, 220, 0)), (1.0, (220, 0, 0)), (1.2, (220, 0, 0))]
OVER_SCALE, EMPTY = (220, 0, 220), (90, 90, 90)
SRAM_OUTLINE, MARKER_OUTLINE = (255, 255, 255), (0, 230, 230)
NUMBER = re.compile(r"-?\d+")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
MARKER = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
STARTED = time.time()


class MapError(Exception):
    pass


def log(message):
    print(f"route_map: {message} ({time.time() - STARTED:.1f} s)", file=sys.stderr, flush=True)


def read_def(path, sizes, sites):
    """Die, tracks, rows, cells, SRAMs and Metal5 straps of a DEF, in um"""
    design = {"tracks": {}, "rows": [], "cells": [], "srams": [], "obstructions": defaultdict(list)}
    section, statement, last, scale = None, "", (0.0, 0.0), None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split() or [""]
            try:
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                elif section == "COMPONENTS":
                    statement += " " + line.strip()
                    if statement.endswith(";"):
                        add_component(design, statement, scale, sizes)
                        statement = ""
                elif section == "SPECIALNETS" and ("ROUTED" in words or "NEW" in words):
                    start = words.index("NEW" if "NEW" in words else "ROUTED")
                    layer, width = words[start + 1], float(words[start + 2]) * scale / 2
                    points = []
                    for x, y in POINT.findall(line):
                        last = (last[0] if x == "*" else float(x) * scale, last[1] if y == "*" else float(y) * scale)
                        points.append(last)
                    # Take the straps, not the via stacks or their fill
                    if layer in DIRECTIONS and width > 0 and "DRCFILL" not in words and len(points) == 2:
                        (x0, x1), (y0, y1) = sorted(p[0] for p in points), sorted(p[1] for p in points)
                        design["obstructions"][layer].append((x0 - width, y0 - width, x1 + width, y1 + width))
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    scale = 1.0 / float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(float(v) * scale for v in NUMBER.findall(line)[2:4])
                elif words[0] == "TRACKS" and words[-2] in DIRECTIONS:
                    start, count, pitch = float(words[2]) * scale, int(words[4]), float(words[6]) * scale
                    design["tracks"][(words[-2], words[1])] = (start, count, pitch)
                elif words[0] == "ROW":
                    width, height = sites[words[2]]
                    x, y = float(words[3]) * scale, float(words[4]) * scale
                    step_x, step_y = float(words[11]) * scale or width, float(words[12]) * scale or height
                    design["rows"].append((x, y, x + (int(words[7]) - 1) * step_x + width,
                                           y + (int(words[9]) - 1) * step_y + height))
            except (ValueError, IndexError, KeyError, TypeError) as error:
                raise MapError(f"{path}:{number}: cannot read '{line.strip()[:60]}' ({error})")
    if scale is None or "die" not in design:
        raise MapError(f"{path} has no UNITS or DIEAREA line")
    if not design["cells"] or not design["srams"] or not design["rows"] or len(design["tracks"]) < 4:
        raise MapError(f"{path}: no standard cells, SRAMs, rows or signal layer tracks")
    for layer in SRAM_LAYERS:
        design["obstructions"][layer] += [box for _, box in design["srams"]]
    design["dbu"] = round(1 / scale)
    return design


def add_component(design, statement, scale, sizes):
    """Place a component, turned by its orientation, under its unit"""
    match = COMPONENT.search(statement)
    if not match:
        raise MapError(f"component without a placement: {statement[:80]}")
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        raise MapError(f"no LEF size for {master}")
    width, height = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
    box = (int(x) * scale, int(y) * scale, int(x) * scale + width, int(y) * scale + height)
    parts = re.split(r"(?<!\\)[./]", name)
    unit = parts[0].replace("\\", "") if len(parts) > 1 else "top level"
    design["srams" if master == layout.SRAM_MASTER else "cells"].append((unit, box))


def read_guides(path):
    """Guide boxes on the signal layers: net number, layer number and DEF coordinates"""
    boxes, layers = array("q"), list(DIRECTIONS)
    nets, inside = 0, False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside and len(words) == 1 and words[0] not in "()":
                nets += 1
            elif words == ["("] and not inside:
                inside = True
            elif words == [")"] and inside:
                inside = False
            elif inside and len(words) == 5 and all(NUMBER.fullmatch(word) for word in words[:4]):
                if words[4] in DIRECTIONS:
                    boxes.extend([nets, layers.index(words[4])] + [int(word) for word in words[:4]])
                elif words[4] not in UNCOUNTED_LAYERS:
                    raise MapError(f"{path}:{number}: unknown layer {words[4]}")
            else:
                raise MapError(f"{path}:{number}: cannot parse '{line.strip()[:60]}'")
    if inside or not boxes:
        raise MapError(f"{path}: {'ends inside a net' if inside else 'no guides on Metal2 to Metal5'}")
    log(f"{nets} nets, {len(boxes) // 6} guide boxes on Metal2 to Metal5")
    return boxes


def grid_edges(length, step):
    """Cell edges of a grid from 0, the last cell taking the remainder"""
    return [index * step for index in range(max(1, int(length // step)))] + [length]


def index_of(edges, value):
    return min(max(bisect.bisect_right(edges, value) - 1, 0), len(edges) - 2)


def spread(box, xs, ys, values, weight=1.0):
    """Add the area of a box to the grid cells it overlaps"""
    for i in range(index_of(xs, box[0]), index_of(xs, box[2]) + 1):
        width = min(box[2], xs[i + 1]) - max(box[0], xs[i])
        for j in range(index_of(ys, box[1]), index_of(ys, box[3]) + 1):
            height = min(box[3], ys[j + 1]) - max(box[1], ys[j])
            if width > 0 and height > 0:
                values[i][j] += weight * width * height


def edge_demand(boxes, design):
    """Gcell size, and per layer the nets that cross each gcell edge

    A guide box on one gcell is a via stack, which takes no track, so only
    boxes that run along the layer from gcell to gcell count. Each gcell holds
    the edge to its north (vertical layers) or east (horizontal) neighbour."""
    dbu, step = design["dbu"], math.gcd(*boxes[2::6], *boxes[3::6])
    if step < dbu:
        raise MapError(f"guide boxes are not whole gcells (common step {step / dbu} um)")
    xs, ys = grid_edges(round(design["die"][0] * dbu), step), grid_edges(round(design["die"][1] * dbu), step)
    nx, ny = len(xs) - 1, len(ys) - 1
    demand = [[[0] * ny for _ in range(nx)] for _ in DIRECTIONS]
    vertical = [direction == "V" for direction in DIRECTIONS.values()]
    crossed, net = set(), None
    for offset in range(0, len(boxes) + 6, 6):
        if offset == len(boxes) or boxes[offset] != net:
            for layer, i, j in crossed:
                demand[layer][i][j] += 1
            if offset == len(boxes):
                break
            crossed, net = set(), boxes[offset]
        layer, x0, y0, x1, y1 = boxes[offset + 1:offset + 6]
        i1, j1 = min((x1 - 1) // step, nx - 1), min((y1 - 1) // step, ny - 1)
        for i in range(min(x0 // step, nx - 1), i1 + vertical[layer]):
            for j in range(min(y0 // step, ny - 1), j1 + (not vertical[layer])):
                crossed.add((layer, i, j))
    return step / dbu, [x / dbu for x in xs], [y / dbu for y in ys], dict(zip(DIRECTIONS, demand))


def edge_capacity(design, xs, ys, adjustments):
    """Tracks free across each gcell edge after the adjustment, per layer"""
    capacity = {}
    for layer, direction in DIRECTIONS.items():
        start, count, pitch = design["tracks"][(layer, "X" if direction == "V" else "Y")]
        across, along = (xs, ys) if direction == "V" else (ys, xs)

        def tracks(low, high):
            first, last = (math.ceil(round((value - start) / pitch, 6)) for value in (low, high))
            return range(max(0, first), min(count, last))

        # Block a track that an obstruction covers over half the gcell, keeping
        # a wire's half width and spacing clear of it
        blocked, margin = defaultdict(set), 0.75 * pitch
        for box in design["obstructions"].get(layer, []):
            low, first, high, last = box if direction == "V" else (box[1], box[0], box[3], box[2])
            for a in range(index_of(across, low - margin), index_of(across, high + margin) + 1):
                covered = tracks(max(low - margin, across[a]), min(high + margin, across[a + 1]))
                for b in range(index_of(along, first), index_of(along, last) + 1):
                    if 2 * (min(last, along[b + 1]) - max(first, along[b])) >= along[b + 1] - along[b]:
                        blocked[(a, b)].update(covered)
        free = [[math.floor((len(tracks(across[a], across[a + 1])) - len(blocked[(a, b)])) *
                            (1.0 - adjustments[layer]) + 1e-6) for b in range(len(along) - 1)]
                for a in range(len(across) - 1)]

        # Give an edge at an SRAM the tracks of its open gcell, where the
        # router takes the wires to the SRAM pins
        edges = [[max(column[b], column[b + 1]) for b in range(len(column) - 1)] + [0] for column in free]
        capacity[layer] = edges if direction == "V" else [list(row) for row in zip(*edges)]
    return capacity


def describe(design, box):
    """Dominant unit in a window, and its place against the SRAMs"""
    areas = Counter()
    for unit, cell in design["cells"]:
        if box[0] <= (cell[0] + cell[2]) / 2 < box[2] and box[1] <= (cell[1] + cell[3]) / 2 < box[3]:
            areas[unit] += (cell[2] - cell[0]) * (cell[3] - cell[1])
    unit = "no cells"
    if areas:
        name, area = areas.most_common(1)[0]
        unit = f"{name} {100 * area / sum(areas.values()):.0f}%"
    for name_a, a in design["srams"]:
        for name_b, b in design["srams"]:
            for gap in ((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])), (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])):
                if 0 < min(gap[2] - gap[0], gap[3] - gap[1]) <= CHANNEL_GAP and \
                   gap[0] < box[2] and box[0] < gap[2] and gap[1] < box[3] and box[1] < gap[3]:
                    return unit, f"channel {name_a}/{name_b}"
    gap, name = min((math.hypot(max(s[0] - box[2], box[0] - s[2], 0), max(s[1] - box[3], box[1] - s[3], 0)), n)
                    for n, s in design["srams"])
    return unit, ("open" if gap > NEAR_SRAM else f"{gap:.0f} um from {name}" if gap else f"at the edge of {name}")


def window_sums(values, size):
    """Sums over every window of size x size grid cells, by its south-west cell"""
    nx, ny = len(values), len(values[0])
    prefix = [[0.0] * (ny + 1) for _ in range(nx + 1)]
    for i in range(nx):
        for j in range(ny):
            prefix[i + 1][j + 1] = (values[i][j] or 0) + prefix[i][j + 1] + prefix[i + 1][j] - prefix[i][j]
    return [[prefix[i + size][j + size] - prefix[i][j + size] - prefix[i + size][j] + prefix[i][j]
             for j in range(ny - size + 1)] for i in range(nx - size + 1)]


def report_worst(design, values, xs, ys, size, count):
    """Print the highest windows of size x size grid cells that do not overlap"""
    ranked = sorted(((v, i, j) for i, column in enumerate(values) for j, v in enumerate(column) if v), reverse=True)
    picked = []
    for value, i, j in ranked:
        if len(picked) < count and all(max(abs(i - p), abs(j - q)) >= size for p, q in picked):
            picked.append((i, j))
            box = (xs[i], ys[j], xs[i + size], ys[j + size])
            unit, place = describe(design, box)
            label = f"{value[1]} {100 * value[0]:4.0f}%" if isinstance(value, tuple) else f"{100 * value:4.0f}%"
            print(f"  ({box[0]:6.1f}, {box[1]:6.1f}) - ({box[2]:6.1f}, {box[3]:6.1f}) {label}  {unit}, {place}")


def colour(value):
    if value is None:
        return EMPTY
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if value <= high:
            fraction = max(0.0, (value - low) / (high - low))
            return tuple(round(a + fraction * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return OVER_SCALE


def write_picture(path, values, step, outlines):
    """Write a map north up, one square of pixels per grid cell, then reduce it"""
    nx, ny = len(values), len(values[0])
    scale = max(1, round(1200 / nx))
    rows = [b"".join(bytes(colour(values[i][j])) * scale for i in range(nx)) for j in range(ny)]
    pixels = [bytearray(row) for row in rows[::-1] for _ in range(scale)]
    for box, rgb in outlines:
        # Draw lines four pixels wide, which stay visible after the reduction
        x0, x1 = (min(nx * scale - 3, max(2, round(v / step * scale))) for v in (box[0], box[2]))
        y0, y1 = (min(ny * scale - 3, max(2, ny * scale - round(v / step * scale))) for v in (box[3], box[1]))
        for offset in range(-2, 2):
            for y in (y0 + offset, y1 + offset):
                pixels[y][3 * (x0 - 2):3 * (x1 + 2)] = bytes(rgb) * (x1 - x0 + 4)
            for y in range(y0 - 2, y1 + 2):
                for x in (x0 + offset, x1 + offset):
                    pixels[y][3 * x:3 * x + 3] = bytes(rgb)
    image = f"P6 {nx * scale} {ny * scale} 255\n".encode() + b"".join(pixels)
    if str(path).endswith(".ppm"):
        Path(path).write_bytes(image)
    else:
        with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
            raw.write(image)
            raw.flush()
            subprocess.run(["convert", raw.name, "-resize", "640x", "-colors", "64", str(path)], check=True)
    log(f"wrote {path} from {nx * scale} x {ny * scale} px")


def congestion(design, boxes, adjustments, markers, path):
    step, xs, ys, demand = edge_demand(boxes, design)
    log(f"gcell {step:g} um, {len(xs) - 1} x {len(ys) - 1} gcells")
    capacity = edge_capacity(design, xs, ys, adjustments)
    top = [[None] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    print(f"Congestion: nets across each gcell edge over its free tracks, {step:g} um gcells")
    print("layer   tracks  usage  mean   p99  >0.9  >1.0")
    for layer in DIRECTIONS:
        ratios, used, free = [], 0, 0
        for i, column in enumerate(capacity[layer]):
            for j, tracks in enumerate(column):
                if tracks:
                    ratios.append(demand[layer][i][j] / tracks)
                    used, free = used + demand[layer][i][j], free + tracks
                    top[i][j] = max(top[i][j] or (0.0, ""), (ratios[-1], layer))
        if not used:
            raise MapError(f"no {layer} demand on free tracks")
        usual = Counter(t for column in capacity[layer] for t in column if t).most_common(1)[0][0]
        print(f"{layer:7s} {usual:6d} {100 * used / free:5.1f}% {100 * sum(ratios) / len(ratios):4.0f}% "
              f"{100 * sorted(ratios)[int(0.99 * (len(ratios) - 1))]:4.0f}% {sum(r > 0.9 for r in ratios):5d} "
              f"{sum(r > 1.0 for r in ratios):5d}")

    # Rank windows of 4 x 4 gcells, as the router does, by their worst layer
    windows = [[None] * (len(ys) - WINDOW) for _ in range(len(xs) - WINDOW)]
    for layer in DIRECTIONS:
        sums = zip(window_sums(demand[layer], WINDOW), window_sums(capacity[layer], WINDOW))
        for i, (column_demand, column_capacity) in enumerate(sums):
            for j, (need, tracks) in enumerate(zip(column_demand, column_capacity)):
                if tracks:
                    windows[i][j] = max(windows[i][j] or (0.0, ""), (need / tracks, layer))
    print(f"Worst windows of {WINDOW} x {WINDOW} gcells (unit by cell area):")
    report_worst(design, windows, xs, ys, WINDOW, 10)

    # Draw each overflow marker five gcells wide, to be seen
    outlines = [(box, SRAM_OUTLINE) for _, box in design["srams"]]
    grow = 2 * step
    outlines += [((b[0] - grow, b[1] - grow, b[2] + grow, b[3] + grow), MARKER_OUTLINE) for b in markers]
    write_picture(path, [[v and v[0] for v in column] for column in top], step, outlines)


def density(design, size, path):
    xs, ys = grid_edges(design["die"][0], size), grid_edges(design["die"][1], size)
    free, used = ([[0.0] * (len(ys) - 1) for _ in range(len(xs) - 1)] for _ in range(2))

    # Count the rows, which the floorplan cuts round the SRAMs and their
    # halos, less any SRAM that still stands on one
    for row in design["rows"]:
        spread(row, xs, ys, free)
        for _, sram in design["srams"]:
            part = (max(row[0], sram[0]), max(row[1], sram[1]), min(row[2], sram[2]), min(row[3], sram[3]))
            if part[0] < part[2] and part[1] < part[3]:
                spread(part, xs, ys, free, -1.0)
    for _, cell in design["cells"]:
        spread(cell, xs, ys, used)
    values = [[used[i][j] / free[i][j] if free[i][j] > 0.01 * size ** 2 else None for j in range(len(ys) - 1)]
              for i in range(len(xs) - 1)]
    bins = [v for column in values for v in column if v is not None]
    if not any(bins):
        raise MapError("no standard-cell area in any bin")
    print(f"Placement density: cell area over free row area, {size:g} um bins")
    print(f"overall {100 * sum(map(sum, used)) / sum(map(sum, free)):.0f}%  mean {100 * sum(bins) / len(bins):.0f}%  "
          f"p99 {100 * sorted(bins)[int(0.99 * (len(bins) - 1))]:.0f}%  max {100 * max(bins):.0f}%")
    least = 0.01 * ((WINDOW - 1) * size) ** 2
    windows = [[u / f if f > least else None for u, f in zip(*pair)]
               for pair in zip(window_sums(used, WINDOW - 1), window_sums(free, WINDOW - 1))]
    print(f"Densest windows of {WINDOW - 1} x {WINDOW - 1} bins (unit by cell area):")
    report_worst(design, windows, xs, ys, WINDOW - 1, 5)
    write_picture(path, values, size, [(box, SRAM_OUTLINE) for _, box in design["srams"]])


def main():
    parser = argparse.ArgumentParser(description="Draw the routing congestion and placement density at global route")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF at global route")
    parser.add_argument("--guide", required=True, help="routing guides of the global router")
    parser.add_argument("--congestion", help="congestion report of the global router, for its overflow markers")
    parser.add_argument("--out-congestion", required=True, help="congestion picture, PNG 640 px wide or raw .ppm")
    parser.add_argument("--out-density", required=True, help="density picture, PNG 640 px wide or raw .ppm")
    parser.add_argument("--bin", type=float, default=10.0, help="density bin in um")
    args = parser.parse_args()

    try:
        pictures = (args.out_congestion, args.out_density)
        if not all(path.endswith(".ppm") for path in pictures) and not shutil.which("convert"):
            raise MapError("ImageMagick convert is not installed; name the pictures .ppm to write them raw")

        # Read the router's layer adjustments from the flow
        adjustments = {layer: float(share) for layer, share in ADJUSTMENT.findall(ROUTE_SCRIPT.read_text())}
        if set(adjustments) != set(DIRECTIONS):
            raise MapError(f"{ROUTE_SCRIPT} adjusts {sorted(adjustments)}, not Metal2 to Metal5")

        # Read the overflow markers
        markers = []
        if args.congestion:
            text = Path(args.congestion).read_text(errors="replace")
            markers = [tuple(map(float, match)) for match in MARKER.findall(text)]
            if text.count("bbox") != len(markers):
                raise MapError(f"{args.congestion}: {text.count('bbox')} markers, {len(markers)} parsed")
            log(f"{len(markers)} overflow markers in {args.congestion}")

        log(f"reading {args.def_file}")
        design = read_def(args.def_file, layout.read_macro_sizes(), layout.read_site_sizes())
        width, height = design["die"]
        log(f"{len(design['cells'])} cells, {len(design['srams'])} SRAMs, die {width:g} x {height:g} um")
        log(f"reading {args.guide}")
        congestion(design, read_guides(args.guide), adjustments, markers, args.out_congestion)
        density(design, args.bin, args.out_density)
    except (OSError, UnicodeError, subprocess.CalledProcessError, layout.LayoutError, MapError) as error:
        log(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
