#!/usr/bin/env python3
"""Frozen SRAM placement and power grid"""

import argparse
import sys
import time
from collections import Counter, defaultdict

SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
SHOWN = 20


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.passes = 0
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'MISS'}  {name}: {detail}", flush=True)
        if passed:
            self.passes += 1
        else:
            self.misses += 1


def statements(lines, path, section):
    pending = []
    start = None
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith("END ") and not pending:
            if text.split() != ["END", section]:
                raise CheckError(f"{path}:{number}: '{text}' inside {section}")
            return
        if not pending:
            if not text.startswith("- "):
                raise CheckError(f"{path}:{number}: cannot parse '{text[:60]}' in {section}")
            start = number
        pending.append(text)
        if text.endswith(";"):
            yield start, " ".join(pending)
            pending = []
    raise CheckError(f"{path}: {section} has no END")


def read_component(layout, text, where, master):
    words = text.split()
    if len(words) < 3:
        raise CheckError(f"{where}: cannot parse component '{text[:60]}'")
    if words[2] != master:
        return
    place = None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in PLACEMENTS:
            status = words[index + 1]
            if status == "UNPLACED":
                place = (status, None, None)
            elif words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                raise CheckError(f"{where}: cannot parse the placement of {words[1]}")
            else:
                place = (status, (int(words[index + 3]), int(words[index + 4])), words[index + 6])
    layout["srams"][words[1]] = place or ("none", None, None)


def read_path(tokens, index, net, status, where):
    layer, width = tokens[index], int(tokens[index + 1])
    index += 2
    options = []
    while tokens[index] == "+" and tokens[index + 1] in PATH_OPTIONS:
        options.append((tokens[index + 1], tokens[index + 2]))
        index += 3
    elements = []
    previous = None
    while tokens[index] not in ("+", ";", "NEW"):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                raise CheckError(f"{where}: cannot parse the point ( {' '.join(values)} )")
            point = tuple(previous[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
            elements.append(point + tuple(int(value) for value in values[2:]))
            previous = point
            index = close + 1
        elif token == "MASK":
            elements.append(("MASK", tokens[index + 1]))
            index += 2
        else:
            if previous is None or token[0].isdigit() or token in ("(", ")", "*"):
                raise CheckError(f"{where}: cannot parse '{token}' in a {layer} shape of {net}")
            via = [token]
            index += 1
            if tokens[index] in ORIENTATIONS:
                via.append(tokens[index])
                index += 1
            if tokens[index] == "DO":
                via += tokens[index:index + 7]
                index += 7
            elements.append(tuple(via))
    if previous is None:
        raise CheckError(f"{where}: a {layer} shape of {net} has no points")

    # Write a plain segment from its lower end, so either direction matches
    if len(elements) == 2 and all(isinstance(element[0], int) for element in elements):
        elements.sort()
    shape = dict(options).get("SHAPE", "-")
    kind = "via" if any(isinstance(element[0], str) and element[0] != "MASK" for element in elements) else "wire"
    return index, (net, status, layer, width, shape, tuple(options), tuple(elements), kind)


def read_special_net(layout, text, where):
    tokens = text.split()
    net = tokens[1]
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    use = "-"
    status = None
    while tokens[index] != ";":
        if tokens[index] == "NEW" and status:
            index, item = read_path(tokens, index + 1, net, status, where)
            layout["shapes"][item] += 1
            continue
        if tokens[index] != "+":
            raise CheckError(f"{where}: cannot parse '{tokens[index]}' in special net {net}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING:
            status = keyword
            if keyword == "SHIELD":
                status += " " + tokens[index]
                index += 1
            index, item = read_path(tokens, index, net, status, where)
            layout["shapes"][item] += 1
        elif keyword in ("RECT", "POLYGON", "VIA"):
            end = index + 1
            while tokens[end] != ";" and not (tokens[end] == "+" and tokens[end + 1] != "MASK"):
                end += 1
            body = tuple(tokens[index:end])
            layout["shapes"][(net, keyword, body[0], 0, keyword, (), (body,), keyword.lower())] += 1
            index = end
        elif keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 1
        elif keyword in ("FIXEDBUMP", "PROPERTY"):
            while tokens[index] not in ("+", ";"):
                index += 1
        else:
            raise CheckError(f"{where}: unknown keyword '+ {keyword}' in special net {net}")
    layout["nets"][net] = use


def read_def(path, master):
    started = time.time()
    print(f"reading {path}", flush=True)
    layout = {"units": None, "srams": {}, "shapes": Counter(), "nets": {}}
    done = set()
    with open(path) as file:
        lines = enumerate(file, 1)
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            if len(words) != 3 or words[0] not in ("COMPONENTS", "SPECIALNETS") or words[2] != ";":
                continue
            section = words[0]
            count = 0
            for start, text in statements(lines, path, section):
                count += 1
                where = f"{path}, statement from line {start}"
                try:
                    if section == "COMPONENTS":
                        read_component(layout, text, where, master)
                    else:
                        read_special_net(layout, text, where)
                except (IndexError, ValueError):
                    raise CheckError(f"{where}: cannot parse the {section} statement '{text[:60]}'")
            if count != int(words[1]):
                raise CheckError(f"{path}: {section} announces {words[1]} statements and holds {count}")
            done.add(section)

            # Stop before the signal nets, which are most of a routed DEF
            if len(done) == 2:
                break
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in done:
            raise CheckError(f"{path}: no {section} section")
    if layout["units"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    print(f"{path}: {len(layout['srams'])} SRAMs, {len(layout['nets'])} special nets, "
          f"{sum(layout['shapes'].values())} grid shapes, read in {time.time() - started:.1f} s", flush=True)
    return layout


def describe(item):
    net, status, layer, width, shape, options, elements, kind = item
    parts = []
    for element in elements:
        if isinstance(element[0], int):
            parts.append("( " + " ".join(str(value) for value in element) + " )")
        else:
            parts.append(" ".join(element))
    return f"{net} {status} {layer} {width} {shape} " + " ".join(parts)


def check_srams(report, base, eco, master):
    print(f"checking the {master} instances", flush=True)
    if not base["srams"]:
        raise CheckError(f"the base holds no instance of {master}")
    only_base = sorted(set(base["srams"]) - set(eco["srams"]))
    only_eco = sorted(set(eco["srams"]) - set(base["srams"]))
    report.check("SRAM set", not only_base and not only_eco,
                 f"{len(base['srams'])} in the base, {len(eco['srams'])} in the ECO"
                 + (f", only in the base: {' '.join(only_base)}" if only_base else "")
                 + (f", only in the ECO: {' '.join(only_eco)}" if only_eco else ""))

    def microns(point, units):
        return "none" if point is None else f"( {point[0] / units:.3f} {point[1] / units:.3f} ) um"

    for name in sorted(set(base["srams"]) & set(eco["srams"])):
        base_status, base_origin, base_orient = base["srams"][name]
        eco_status, eco_origin, eco_orient = eco["srams"][name]
        base_text = microns(base_origin, base["units"])
        eco_text = microns(eco_origin, eco["units"])

        # Compare across the units exactly, because a rounded micron figure can hide a step of the grid
        same = base_origin is not None and eco_origin is not None and all(
            base_value * eco["units"] == eco_value * base["units"]
            for base_value, eco_value in zip(base_origin, eco_origin))
        report.check(f"{name} origin", same, base_text if same else f"base {base_text}, ECO {eco_text}")
        report.check(f"{name} orientation", base_orient == eco_orient,
                     str(base_orient) if base_orient == eco_orient else f"base {base_orient}, ECO {eco_orient}")
        report.check(f"{name} status", base_status == eco_status,
                     base_status if base_status == eco_status else f"base {base_status}, ECO {eco_status}")


def check_grid(report, base, eco):
    print("checking the special nets", flush=True)
    if not base["shapes"]:
        raise CheckError("the base has no special net shapes")
    for net in sorted(set(base["nets"]) | set(eco["nets"])):
        base_use = base["nets"].get(net, "absent")
        eco_use = eco["nets"].get(net, "absent")
        report.check(f"{net} net", base_use == eco_use,
                     f"USE {base_use}" if base_use == eco_use else f"base {base_use}, ECO {eco_use}")

    # Group the shapes by net, layer and type, so that a pass is one line a group
    groups = defaultdict(lambda: (Counter(), Counter()))
    for side, layout in enumerate((base, eco)):
        for item, count in layout["shapes"].items():
            groups[(item[0], item[2], item[4], item[7])][side][item] = count
    for key in sorted(groups):
        base_items, eco_items = groups[key]
        name = " ".join(key[:3]) + f" {key[3]}s"
        missing = base_items - eco_items
        added = eco_items - base_items
        if not missing and not added:
            report.check(name, True, f"shapes {sum(base_items.values())} match")
            continue
        shown = 0
        for side, items in (("only in the base", missing), ("only in the ECO", added)):
            for item, count in sorted(items.items()):
                for _ in range(count):
                    report.misses += 1
                    shown += 1
                    if shown <= SHOWN:
                        print(f"MISS  {name}: {side}: {describe(item)}", flush=True)
        if shown > SHOWN:
            print(f"MISS  {name}: {shown - SHOWN} more differing shapes not listed", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the signed-off layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--master", default=SRAM_MASTER, help="master of the frozen macros")
    arguments = parser.parse_args()

    started = time.time()
    report = Report()
    try:
        base = read_def(arguments.base, arguments.master)
        eco = read_def(arguments.eco, arguments.master)
        report.check("units", base["units"] == eco["units"],
                     f"base {base['units']}, ECO {eco['units']} per um")
        check_srams(report, base, eco, arguments.master)
        check_grid(report, base, eco)
    except (CheckError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"check_frozen_layout: cannot check: {error}", flush=True)
        return 2
    shapes = sum(base["shapes"].values())
    print(f"check_frozen_layout: {len(base['srams'])} SRAMs and {shapes} grid shapes of the base compared, "
          f"{report.passes} items pass, {report.misses} misses, {time.time() - started:.1f} s", flush=True)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
