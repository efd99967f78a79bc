#!/usr/bin/env python3
"""Floorplan and scan check of the placed ssw"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
GRADE_UTILIZATION = 0.60
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
DIE_HEIGHT_TOLERANCE = 0.01
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
NORTH_ROW = ["u_rec_ram0", "u_rec_ram1", "u_tab_ram_even"]
SOUTH_ROW = ["u_rec_ram2", "u_rec_ram3", "u_tab_ram_odd"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8
APB_CHAIN = 7
UNSCANNED = r"meta_q|u_core_reset\.stage[12]"
# Equal distances within half a database unit count as a tie
DISTANCE_TOLERANCE = 0.0005
ROW_HEIGHT = 3.78
SPARE_LIBRARY = "sg13g2_"
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_LEVELS = {"sg13g2_tielo": "lo", "sg13g2_tiehi": "hi"}
TIE_LOADS = 8


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'MISS'}  {name}: {detail}", flush=True)
        if not passed:
            self.misses += 1

    def skip(self, name, reason):
        print(f"skip  {name}: {reason}", flush=True)

    def note(self, name, detail):
        print(f"note  {name}: {detail}", flush=True)


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if SRAM_MASTER not in sizes:
        raise CheckError(f"no LEF gives {SRAM_MASTER}")
    return sizes, directions


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "ports": {}, "blockages": [], "nets": {}, "rows": [], "row_lines": []}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS line")
    scale = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    design["die"] = [int(value) / scale for value in match.groups()]
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale,
                               (y + (count_y - 1) * step_y) / scale))
        design["row_lines"] += [(x / scale, (x + count_x * step_x) / scale, (y + index * step_y) / scale)
                                for index in range(count_y)]

    def section(name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            return None, []
        statements = [" ".join(item.split()) for item in found.group(2).split(";") if item.strip()]
        return int(found.group(1)), statements

    count, statements = section("COMPONENTS")
    if count is None or count != len(statements):
        raise CheckError(f"{path}: COMPONENTS section missing or miscounted")
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*)", statement)
        if not match:
            raise CheckError(f"{path}: unreadable component '{statement[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][name] = (master, location)

    count, statements = section("PINS")
    if count is None:
        raise CheckError(f"{path}: no PINS section")
    for statement in statements:
        match = re.match(r"- (\S+) \+ NET \S+(.*)", statement)
        if not match:
            raise CheckError(f"{path}: unreadable pin '{statement[:60]}'")
        name, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        design["pins"][name] = (layers, location, direction.group(1) if direction else None)

        # Keep every port's shapes and placement for the comparison with a base
        ports = []
        for port in rest.split("+ PORT")[1:] or [rest]:
            shapes = re.findall(r"\+ LAYER (\S+)[^()]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            shapes = sorted((layer, tuple(int(value) / scale for value in box)) for layer, *box in shapes)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if place:
                place = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
            ports.append((tuple(shapes), place))
        design["ports"][name] = ports

    count, statements = section("BLOCKAGES")
    for statement in statements:
        match = re.match(r"- PLACEMENT (\+ SOFT )?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            box = [int(value) / scale for value in match.groups()[1:]]
            design["blockages"].append(("soft" if match.group(1) else "hard", box))

    count, statements = section("NETS")
    if count is None or count != len(statements):
        raise CheckError(f"{path}: NETS section missing or miscounted")
    for statement in statements:
        match = re.match(r"- (\S+)(.*)", statement)
        if not match:
            raise CheckError(f"{path}: unreadable net '{statement[:60]}'")
        name, rest = match.groups()
        # Take the connections, which stand ahead of the first property and the wiring
        connections = rest.split(" + ")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return design


def read_settings(flow, keys):
    settings = {}
    floorplan = (flow / "floorplan.tcl").read_text()
    for key in keys:
        match = re.search(rf"^set {key} ([0-9.]+)", floorplan, re.M)
        if not match:
            raise CheckError(f"{flow / 'floorplan.tcl'}: no 'set {key}'")
        settings[key] = float(match.group(1))
    layers = []
    for script in sorted(flow.glob("*.tcl")):
        for line in script.read_text().splitlines():
            for match in re.finditer(r"(?:-signal|-clock|set routing_layers) (\w+)-(\w+)", line):
                layers += [(script.name, layer) for layer in match.groups()]
            for match in re.finditer(r"-(?:hor|ver)_layers \{([^}]*)\}", line):
                layers += [(script.name, layer) for layer in match.group(1).split()]
    if not layers:
        raise CheckError(f"{flow}: no routing layer or pin layer setting found")
    settings["layers"] = layers
    return settings


def check_floorplan(report, floorplan, sizes, settings, bound=None, target=None):
    print("checking the floorplan", flush=True)
    if not floorplan["rows"]:
        raise CheckError("the floorplan DEF has no rows")
    core = [min(row[0] for row in floorplan["rows"]), min(row[1] for row in floorplan["rows"]),
            max(row[2] for row in floorplan["rows"]), max(row[3] for row in floorplan["rows"]) + ROW_HEIGHT]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, (master, _) in floorplan["components"].items():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        area += width * height
    utilization = area / core_area
    if target is not None:
        wanted, tolerance = target
        report.skip("utilization setting", "the level sets its own die height and target, "
                    "so floorplan.tcl's utilization does not size the die")
        report.check("utilization", abs(utilization - wanted) <= tolerance,
                     f"{100 * utilization:.2f}% of a {core_area:.0f} um2 core, "
                     f"target {100 * wanted:.2f}% +- {100 * tolerance:.2f}")
    elif bound is None:
        report.check("utilization setting", settings["utilization"] == UTILIZATION,
                     f"floorplan.tcl asks {settings['utilization']:.2f}, target {UTILIZATION:.2f}")
        report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{100 * utilization:.2f}% of a {core_area:.0f} um2 core")
    else:
        report.check("utilization bound", utilization <= bound,
                     f"{100 * utilization:.2f}% of a {core_area:.0f} um2 core, at most {100 * bound:.2f}% "
                     f"(in the base's die this bound replaces the {UTILIZATION:.2f} setting and target)")
    die = floorplan["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("aspect setting", settings["aspect"] == ASPECT,
                 f"floorplan.tcl asks {settings['aspect']:.2f}, target {ASPECT:.2f}")
    report.check("die aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.4f}")
    return core


def check_die(report, stages, height, max_area):
    print("checking the die", flush=True)
    sizes = [(stage, die[2] - die[0], die[3] - die[1]) for stage, die in stages]
    if height is not None:
        wrong = [f"{stage} {die_height:.3f} um" for stage, _, die_height in sizes
                 if abs(die_height - height) > DIE_HEIGHT_TOLERANCE + 1e-9]
        report.check("die height", not wrong,
                     f"{sizes[0][2]:.2f} um at every stage, level asks {height:.2f} um" if not wrong
                     else f"{', '.join(wrong)}, level asks {height:.2f} um within {DIE_HEIGHT_TOLERANCE} um")
    if max_area is not None:
        areas = [(stage, width * die_height) for stage, width, die_height in sizes]
        over = [f"{stage} {area:.0f} um2" for stage, area in areas if area > max_area]
        report.check("die area limit", not over,
                     f"{areas[0][1]:.0f} um2 at every stage, at most {max_area:.0f} um2" if not over
                     else f"{', '.join(over)}, at most {max_area:.0f} um2")


def describe_die(die):
    return f"({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um"


def describe_port_difference(name, ports, base_ports):
    places = [place for _, place in ports]
    base_places = [place for _, place in base_ports]
    if None in places or len(places) != len(base_places):
        return f"{name} has {len(places)} ports, {places.count(None)} unplaced, base {len(base_places)}"
    if [place[:2] for place in places] != [place[:2] for place in base_places]:
        x, y, _ = places[0]
        base_x, base_y, _ = base_places[0]
        return f"{name} at ({x:.3f}, {y:.3f}) um, base ({base_x:.3f}, {base_y:.3f})"
    if [place[2] for place in places] != [place[2] for place in base_places]:
        return f"{name} turned {places[0][2]}, base {base_places[0][2]}"
    layers = [layer for shapes, _ in ports for layer, _ in shapes]
    base_layers = [layer for shapes, _ in base_ports for layer, _ in shapes]
    if layers != base_layers:
        return f"{name} on {' '.join(layers) or 'no layer'}, base {' '.join(base_layers)}"
    if ports != base_ports:
        return f"{name} shape differs from the base's"
    return None


def srams_of(design):
    return {name: location for name, (master, location) in design["components"].items() if master == SRAM_MASTER}


def read_base(path):
    base = read_def(path)
    if not base["pins"]:
        raise CheckError(f"{path}: no signal pins to compare")
    unplaced = [name for name, ports in base["ports"].items() if any(place is None for _, place in ports)]
    if unplaced:
        raise CheckError(f"{path}: {len(unplaced)} pins unplaced, {unplaced[0]} first")
    base_srams = srams_of(base)
    if not base_srams:
        raise CheckError(f"{path}: no {SRAM_MASTER} to compare")
    unplaced = [name for name, location in base_srams.items() if location is None]
    if unplaced:
        raise CheckError(f"{path}: {unplaced[0]} is not placed")
    return base


def check_base(report, design, floorplan, base):
    print("checking against the base", flush=True)
    base_srams = srams_of(base)

    # Compare the die of both stages
    stages = (("placed", design["die"]), ("floorplan", floorplan["die"]))
    differ = [f"{stage} {describe_die(die)}" for stage, die in stages if die != base["die"]]
    report.check("die area", not differ, f"{describe_die(design['die'])}, the same as the base"
                 if not differ else f"{', '.join(differ)}, base {describe_die(base['die'])}")

    # Compare the signal pins by name
    missing = sorted(set(base["pins"]) - set(design["pins"]))
    extra = sorted(set(design["pins"]) - set(base["pins"]))
    detail = [f"{len(missing)} missing ({', '.join(missing[:5])})"] if missing else []
    detail += [f"{len(extra)} not in the base ({', '.join(extra[:5])})"] if extra else []
    report.check("base pin names", not detail, f"{len(base['pins'])} in each" if not detail else "; ".join(detail))
    common = sorted(set(base["pins"]) & set(design["pins"]))
    differences = []
    for name in common:
        direction = design["pins"][name][2]
        base_direction = base["pins"][name][2]
        if direction != base_direction:
            differences.append(f"{name} {direction}, base {base_direction}")
            continue
        difference = describe_port_difference(name, design["ports"][name], base["ports"][name])
        if difference:
            differences.append(difference)
    report.check("base pins", bool(common) and not differences,
                 f"{len(common)} signal pins compared, same place, layers and direction" if not differences
                 else f"{len(differences)} of {len(common)} differ: {'; '.join(differences[:5])}")

    # Compare the SRAM places by instance name
    differences = []
    for name, location in sorted(base_srams.items()):
        master, placed = design["components"].get(name, (None, None))
        if master != SRAM_MASTER:
            differences.append(f"{name} not found")
        elif placed is None:
            differences.append(f"{name} unplaced")
        elif placed[1:] != location[1:]:
            differences.append(f"{name} at ({placed[1]:.3f}, {placed[2]:.3f}) {placed[3]}, "
                               f"base ({location[1]:.3f}, {location[2]:.3f}) {location[3]}")
    differences += [f"{name} not in the base" for name in sorted(set(srams_of(design)) - set(base_srams))]
    report.check("base SRAMs", not differences,
                 f"{len(base_srams)} compared, same name, place and orientation" if not differences
                 else "; ".join(differences[:5]))


def check_srams(report, design, sizes, core):
    print("checking the SRAMs", flush=True)
    width, height = sizes[SRAM_MASTER]
    placed = {}
    for name, (master, location) in design["components"].items():
        if master == SRAM_MASTER:
            placed[name.split(".")[0]] = (name, location)
    report.check("SRAM count", len(placed) == 6, f"{len(placed)} of {SRAM_MASTER}")
    for row, orient, edge in ((NORTH_ROW, "N", core[3] - height), (SOUTH_ROW, "FS", core[1])):
        xs = []
        for wrapper in row:
            if wrapper not in placed:
                report.check(wrapper, False, "not found")
                continue
            name, location = placed[wrapper]
            if location is None or location[0] not in ("FIXED", "PLACED"):
                report.check(wrapper, False, f"{name} is not placed")
                continue
            _, x, y, orientation = location
            facing = "south" if orient == "N" else "north"
            report.check(f"{wrapper} orientation", orientation == orient,
                         f"{name} is {orientation}, pins face {facing} only as {orient}")
            report.check(f"{wrapper} row", abs(y - edge) < 0.001,
                         f"lower edge at {y:.3f} um, core edge row at {edge:.3f} um")
            report.check(f"{wrapper} grid", round(x * 1000) % 5 == 0 and round(y * 1000) % 5 == 0,
                         f"origin ({x:.3f}, {y:.3f}) on the 0.005 um grid")
            xs.append(x)
        if len(xs) == 3:
            report.check(f"{row[-1]} east end", xs[0] < xs[1] < xs[2] and abs(xs[2] + width - core[2]) < 0.001,
                         f"columns at {', '.join(f'{x:.2f}' for x in xs)} um, east edge {xs[2] + width:.2f} um")
    return placed


def inside(box, x0, y0, x1, y1):
    # Allow half a database unit, since sums of micron figures carry rounding
    slack = 0.0005
    return box[0] <= x0 + slack and box[1] <= y0 + slack and box[2] >= x1 - slack and box[3] >= y1 - slack


def check_blockages(report, design, sizes, placed):
    print("checking keep-outs", flush=True)
    width, height = sizes[SRAM_MASTER]
    hard = [box for kind, box in design["blockages"] if kind == "hard"]
    soft = [box for kind, box in design["blockages"] if kind == "soft"]
    for wrapper, (name, location) in sorted(placed.items()):
        if location is None:
            continue
        _, x, y, _ = location
        halo = [box for box in hard if inside(box, x - 1.0, y - 1.0, x + width + 1.0, y + height + 1.0)]
        report.check(f"{wrapper} halo", bool(halo), "a hard placement blockage reaches 1 um or more round it")
    for row in (NORTH_ROW, SOUTH_ROW):
        columns = [placed[wrapper][1] for wrapper in row if wrapper in placed and placed[wrapper][1]]
        for west, east in zip(columns, columns[1:]):
            gap = (west[1] + width, west[2], east[1], west[2] + height)
            covered = any(inside(box, *gap) for box in soft)
            report.check("channel blockage", covered,
                         f"soft blockage over {gap[0]:.2f} to {gap[2]:.2f} um at y {gap[1]:.2f} um")


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, placed, settings):
    print("checking pins and layers", flush=True)
    die = design["die"]
    south_limit = placed["u_rec_ram2"][1][1] if "u_rec_ram2" in placed and placed["u_rec_ram2"][1] else None
    wanted = [
        (r"^(adc_|clk$|rst_n$)", "west"),
        (r"^(wcs_|srv_)", "east"),
        (r"^(apb_|pclk$|presetn$|scan_|test_mode$)", "south"),
    ]
    misses = []
    above = []
    for name, (layers, location, _) in sorted(design["pins"].items()):
        if location is None:
            misses.append(f"{name} unplaced")
            continue
        side = pin_side(location, die)
        expected = [edge for pattern, edge in wanted if re.match(pattern, name)]
        if not expected:
            misses.append(f"{name} has no planned side")
        elif side != expected[0]:
            misses.append(f"{name} on the {side} edge, planned {expected[0]}")
        elif side == "south" and (south_limit is None or location[0] >= south_limit):
            misses.append(f"{name} at x {location[0]:.2f} um is not west of u_rec_ram2")
        above += [f"{name} on {layer}" for layer in layers if layer not in SIGNAL_LAYERS]
    report.check("pin sides", not misses, f"{len(design['pins'])} signal pins" if not misses else "; ".join(misses[:5]))
    report.check("pin layers", not above, "all on Metal1 to Metal5" if not above else "; ".join(above[:5]))
    high = [f"{script}: {layer}" for script, layer in settings["layers"] if layer not in SIGNAL_LAYERS]
    report.check("layer settings", not high, f"{len(settings['layers'])} layer names in the flow"
                 if not high else "; ".join(high))


def connect(design, directions):
    components = design["components"]
    drivers = {}
    readers = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port and port[2] == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = components.get(instance, (None,))[0]
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise CheckError(f"net {net}: no LEF direction for {instance} {pin}")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                readers.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
    return drivers, readers, net_of


def from_scan_en(design, netlist, net, depth=0, inverted=False):
    drivers, _, net_of = netlist
    driver = drivers.get(net)
    if driver is None or depth > 64:
        return False
    instance, pin = driver
    if instance == "PIN":
        return pin == "scan_en" and not inverted
    master = design["components"][instance][0]
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return from_scan_en(design, netlist, net_of.get((instance, "A")), depth + 1, inverted)
    if re.match(r"sg13g2_inv_", master):
        return from_scan_en(design, netlist, net_of.get((instance, "A")), depth + 1, not inverted)
    return False


def check_chains(report, design, netlist):
    print("checking scan chains", flush=True)
    components = design["components"]
    drivers, readers, net_of = netlist

    def clock_root(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = components[instance][0]
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            return clock_root(net_of.get((instance, "A")), depth + 1)
        if re.match(r"sg13g2_s?lgcp", master):
            return clock_root(net_of.get((instance, "CLK")), depth + 1)
        return None

    # Follow buffers, and inverters in pairs, which timing repair puts on a
    # flop's output to split its scan load from its logic load
    def next_flops(net, depth=0, inverted=False):
        found = []
        for instance, pin in readers.get(net, []):
            master = components[instance][0]
            if pin == "SCD":
                if not inverted:
                    found.append(instance)
            elif re.match(r"sg13g2_(buf|dlygate)", master) and depth < 16:
                output = net_of.get((instance, "X"))
                if output:
                    found += next_flops(output, depth + 1, inverted)
            elif re.match(r"sg13g2_inv_", master) and depth < 16:
                output = net_of.get((instance, "Y"))
                if output:
                    found += next_flops(output, depth + 1, not inverted)
        return found

    def reaches_port(net, port, depth=0, inverted=False):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN" and pin == port:
                return not inverted
            master = components.get(instance, (None,))[0]
            if master and re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A" and depth < 16:
                output = net_of.get((instance, "X"))
                if output and reaches_port(output, port, depth + 1, inverted):
                    return True
            if master and re.match(r"sg13g2_inv_", master) and pin == "A" and depth < 16:
                output = net_of.get((instance, "Y"))
                if output and reaches_port(output, port, depth + 1, not inverted):
                    return True
            # Pass the scan_out gate, whose other input is scan_en
            if master and re.match(r"sg13g2_and2_", master) and pin in ("A", "B") and depth < 16:
                other = net_of.get((instance, "B" if pin == "A" else "A"))
                output = net_of.get((instance, "X"))
                if output and from_scan_en(design, netlist, other) and reaches_port(output, port, depth + 1, inverted):
                    return True
        return False

    complete = 0
    chains = {}
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        net = net_of.get(("PIN", scan_in))
        flops = []
        problem = None
        while net is not None:
            if reaches_port(net, scan_out):
                break
            following = next_flops(net)
            if len(following) != 1:
                problem = f"net {net} feeds {len(following)} scan inputs"
                break
            flop = following[0]
            if flop in flops:
                problem = f"loop at {flop}"
                break
            flops.append(flop)
            net = net_of.get((flop, "Q"))
        else:
            problem = problem or "the chain stops at an unconnected output"
        if not flops and problem is None:
            problem = "no flops"
        roots = {clock_root(net_of.get((flop, "CLK"))) for flop in flops}
        expected = "pclk" if chain == APB_CHAIN else "clk"
        if problem is None and roots != {expected}:
            problem = f"clocked from {sorted(str(root) for root in roots)}, planned {expected} only"
        if problem is None and any(re.search(UNSCANNED, flop) for flop in flops):
            problem = "holds a synchronizer's first stage"
        report.check(f"chain {chain}", problem is None,
                     f"{len(flops)} flops on {expected}" if problem is None else problem)
        complete += problem is None
        chains[chain] = flops if problem is None else None
    report.check("chain count", complete == CHAINS, f"{complete} of {CHAINS} chains complete")
    return chains


# Orient a pin shape's corner about the pin's origin
def turn(x, y, orientation):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}[orientation]


def pin_centre(design, name):
    corners = []
    for shapes, place in design["ports"].get(name, []):
        if place is None:
            return None
        x, y, orientation = place
        if not shapes:
            corners.append((x, y))
        for _, box in shapes:
            for corner in ((box[0], box[1]), (box[2], box[3])):
                dx, dy = turn(*corner, orientation)
                corners.append((x + dx, y + dy))
    if not corners:
        return None
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def check_chain_ends(report, design, chains):
    print("checking scan chain ends", flush=True)
    components = design["components"]
    for chain, flops in sorted(chains.items()):
        name = f"chain {chain} ends"
        if flops is None:
            report.check(name, False, "the chain is incomplete, so its ends cannot be checked")
            continue
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        pins = {pin: pin_centre(design, pin) for pin in (scan_in, scan_out)}
        unplaced = [pin for pin, centre in pins.items() if centre is None]
        unplaced += [flop for flop in flops if components[flop][1] is None]
        if unplaced:
            report.check(name, False, f"{', '.join(unplaced[:3])} not placed")
            continue

        # Measure from each flop's origin to the pin centres
        def distance(flop, pin):
            _, x, y, _ = components[flop][1]
            return ((x - pins[pin][0]) ** 2 + (y - pins[pin][1]) ** 2) ** 0.5

        first = flops[0]
        nearest_in = min(flops, key=lambda flop: distance(flop, scan_in))
        first_ok = distance(first, scan_in) <= distance(nearest_in, scan_in) + DISTANCE_TOLERANCE
        detail = f"first flop {distance(first, scan_in):.2f} um from {scan_in}"
        if not first_ok:
            detail += f" ({nearest_in} is nearer, {distance(nearest_in, scan_in):.2f} um)"

        # Take the last flop among the rest, as the stitching does
        last = flops[-1]
        if len(flops) == 1:
            last_ok = True
            detail += f", and it is the last, {distance(last, scan_out):.2f} um from {scan_out}"
        else:
            nearest_out = min(flops[1:], key=lambda flop: distance(flop, scan_out))
            last_ok = distance(last, scan_out) <= distance(nearest_out, scan_out) + DISTANCE_TOLERANCE
            detail += f", last flop {distance(last, scan_out):.2f} um from {scan_out}"
            if not last_ok:
                detail += f" ({nearest_out} is nearer, {distance(nearest_out, scan_out):.2f} um)"
        report.check(name, first_ok and last_ok, detail)


# Take MASTER:COUNT items split by commas, or the flow's MASTER COUNT pairs
def parse_mix(text):
    words = re.split(r"[\s,:]+", text.strip())
    if len(words) % 2:
        raise ValueError(f"'{text}' does not pair every master with a count")
    mix = {}
    for master, count in zip(words[::2], words[1::2]):
        if not re.fullmatch(r"\w+", master) or not count.isdigit():
            raise ValueError(f"'{master} {count}' is not a master and a count")
        if master in mix:
            raise ValueError(f"{master} is given twice")
        mix[master] = int(count)
    return mix


def find_spares(report, design, prefix):
    print("checking spare cells", flush=True)
    pattern = re.compile(rf"{re.escape(prefix)}c(\d+)_(\w+)_(\d+)")
    spares = {}
    unreadable = []
    resized = []
    for name, (master, location) in design["components"].items():
        if not name.startswith(prefix):
            continue
        match = pattern.fullmatch(name)
        if not match:
            unreadable.append(name)
            continue
        if SPARE_LIBRARY + match.group(2) != master:
            resized.append(f"{name} is {master}")
        spares[name] = (int(match.group(1)), master, location)
    problems = [f"{len(unreadable)} names unread ({', '.join(unreadable[:3])})"] if unreadable else []
    problems += [f"{len(resized)} not the master of their name ({'; '.join(resized[:3])})"] if resized else []
    if not spares:
        problems.append(f"no cell named {prefix}cNN_<master>_<k>")
    report.check("spare masters", not problems, "; ".join(problems) or
                 f"{len(spares)} cells named {prefix}cNN_<master>_<k>, each of its own name's master")
    return spares


def check_spare_counts(report, spares, clusters, mix):
    found = Counter(master for _, master, _ in spares.values())
    fixed = Counter(master for _, master, location in spares.values() if location and location[0] == "FIXED")
    by_cluster = defaultdict(Counter)
    for cluster, master, _ in spares.values():
        by_cluster[cluster][master] += 1

    # Print the counts by master
    masters = list(mix) + sorted(set(found) - set(mix))
    width = max(len(master) for master in masters + ["Total"])
    print(f"      {'Master':<{width}}  Cluster  Expected  Found  Fixed", flush=True)
    for master in masters:
        print(f"      {master:<{width}}  {mix.get(master, 0):7d}  {mix.get(master, 0) * clusters:8d}  "
              f"{found[master]:5d}  {fixed[master]:5d}", flush=True)
    print(f"      {'Total':<{width}}  {sum(mix.values()):7d}  {sum(mix.values()) * clusters:8d}  "
          f"{sum(found.values()):5d}  {sum(fixed.values()):5d}", flush=True)

    # Compare clusters, totals and each cluster with the plan
    planned = set(range(clusters))
    missing = [f"c{cluster:02d}" for cluster in sorted(planned - set(by_cluster))]
    extra = [f"c{cluster:02d}" for cluster in sorted(set(by_cluster) - planned)]
    problems = [f"{len(missing)} missing ({', '.join(missing[:5])})"] if missing else []
    problems += [f"{len(extra)} beyond the plan ({', '.join(extra[:5])})"] if extra else []
    report.check("spare clusters", not problems, f"c00 to c{clusters - 1:02d}, {clusters} clusters"
                 if not problems else f"{len(by_cluster)} found, {clusters} planned: {'; '.join(problems)}")
    wrong = [f"{master} {found[master]} of {mix.get(master, 0) * clusters}"
             for master in masters if found[master] != mix.get(master, 0) * clusters]
    report.check("spare count", not wrong, f"{sum(found.values())} cells, {clusters} times a mix of "
                 f"{sum(mix.values())}" if not wrong else "; ".join(wrong[:6]))
    uneven = []
    for cluster, counts in sorted(by_cluster.items()):
        differ = [f"{master} {counts[master]} of {mix.get(master, 0)}"
                  for master in masters if counts[master] != mix.get(master, 0)]
        if differ:
            uneven.append(f"c{cluster:02d} {', '.join(differ)}")
    report.check("spare mix", not uneven, f"{len(by_cluster)} clusters hold the mix exactly"
                 if not uneven else f"{len(uneven)} clusters differ: {'; '.join(uneven[:4])}")
    loose = [f"{name} {location[0] if location else 'unplaced'}"
             for name, (_, _, location) in sorted(spares.items()) if location is None or location[0] != "FIXED"]
    report.check("spare placement", not loose, f"{len(spares)} cells FIXED"
                 if not loose else f"{len(loose)} not FIXED: {', '.join(loose[:5])}")


def cluster_centres(spares, sizes):
    boxes = {}
    for name, (cluster, master, location) in spares.items():
        if location is None:
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} of {name}")
        _, x, y, orientation = location
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = boxes.setdefault(cluster, [x, y, x + width, y + height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    return {cluster: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for cluster, box in boxes.items()}


def check_spare_distance(report, design, spares, sizes, bound):
    print("checking the distance to spare cells", flush=True)
    if not design["row_lines"]:
        raise CheckError("the placed DEF has no rows")
    centres = cluster_centres(spares, sizes)
    if not centres:
        report.check("spare distance", False, "no spare cluster is placed")
        return
    ordered = sorted((x, y, cluster) for cluster, (x, y) in centres.items())
    columns = [-math.inf] + [x for x, _, _ in ordered] + [math.inf]

    # Split each row edge at the cluster columns. Within a piece the distance
    # to the nearest cluster west rises and to the nearest east falls, both
    # at slope 1, so the farthest point is where they meet or at an end.
    worst = (-1.0, None, None)
    for west_end, east_end, row_y in design["row_lines"]:
        for y in (row_y, row_y + ROW_HEIGHT):
            west = [(math.inf, None)]
            for x, centre_y, cluster in ordered:
                west.append(min(west[-1], (abs(y - centre_y) - x, cluster), key=lambda item: item[0]))
            east = [(math.inf, None)]
            for x, centre_y, cluster in reversed(ordered):
                east.append(min(east[-1], (abs(y - centre_y) + x, cluster), key=lambda item: item[0]))
            east.reverse()
            for piece in range(len(ordered) + 1):
                low, high = max(west_end, columns[piece]), min(east_end, columns[piece + 1])
                if low > high:
                    continue
                (west_offset, west_cluster), (east_offset, east_cluster) = west[piece], east[piece]
                if west_cluster is None:
                    x = low
                elif east_cluster is None:
                    x = high
                else:
                    x = min(max((east_offset - west_offset) / 2, low), high)
                distance, cluster = min((x + west_offset, west_cluster), (east_offset - x, east_cluster),
                                        key=lambda item: item[0])
                if distance > worst[0]:
                    worst = (distance, (x, y), cluster)
    distance, (x, y), cluster = worst
    centre = centres[cluster]
    detail = (f"worst {distance:.1f} um at ({x:.2f}, {y:.2f}), nearest c{cluster:02d} centred at "
              f"({centre[0]:.2f}, {centre[1]:.2f}), over {len(centres)} placed clusters")
    if bound is None:
        report.note("spare distance", detail)
    else:
        report.check("spare distance", distance <= bound, f"{detail}, at most {bound:g} um")


def usage_table(spares, used, prefix, order, title):
    usable = {name: spare for name, spare in spares.items() if spare[1] not in TIE_PINS}
    masters = Counter(master for _, master, _ in usable.values())
    clusters = Counter(cluster for cluster, _, _ in usable.values())
    used_masters = Counter(usable[name][1] for name in used)
    used_clusters = defaultdict(list)
    for name in sorted(used):
        used_clusters[usable[name][0]].append(name)
    lines = [title, ""]

    # Tabulate by master
    width = max(len(master) for master in list(masters) + ["Master"])
    rule = f"{'=' * width}  ====  ===="
    lines += [rule, f"{'Master':<{width}}  Used  Left", rule]
    for master in sorted(masters, key=lambda master: (order.index(master) if master in order else len(order), master)):
        lines.append(f"{master:<{width}}  {used_masters[master]:4d}  {masters[master] - used_masters[master]:4d}")
    lines += [f"{'Total':<{width}}  {len(used):4d}  {len(usable) - len(used):4d}", rule, ""]

    # Tabulate the clusters in use, and the rest in one line
    rule = "=======  ====  ====  ==========="
    lines += [rule, "Cluster  Used  Left  Cells used", rule]
    for cluster, names in sorted(used_clusters.items()):
        cells = ", ".join(name[len(prefix):].split("_", 1)[1] for name in names)
        lines.append(f"c{cluster:02d}      {len(names):4d}  {clusters[cluster] - len(names):4d}  {cells}")
    untouched = [cluster for cluster in clusters if cluster not in used_clusters]
    left = sum(clusters[cluster] for cluster in untouched)
    lines += [f"Others   {0:4d}  {left:4d}  none, in {len(untouched)} clusters", rule]
    return lines


def check_spare_use(report, design, directions, netlist, spares, prefix, chains, unused):
    print("checking spare connections", flush=True)
    components = design["components"]
    drivers, _, net_of = netlist

    # Take the tie nets that the cluster's own tie cell drives
    tie_nets = {}
    strays = []
    pattern = re.compile(rf"{re.escape(prefix)}c(\d+)_(lo|hi)_\d+")
    for net in design["nets"]:
        match = pattern.fullmatch(net)
        if not match:
            continue
        cluster, level = int(match.group(1)), match.group(2)
        driver = drivers.get(net, (None, None))[0]
        spare = spares.get(driver)
        if spare is None or spare[0] != cluster or TIE_LEVELS.get(spare[1]) != level:
            strays.append(f"{net} from {driver or 'nothing'}")
            continue
        tie_nets[net] = (cluster, level)
    if strays:
        detail = f"{len(strays)} not from their cluster's tie cell: {'; '.join(strays[:4])}"
    elif not tie_nets:
        detail = f"no net named {prefix}cNN_lo_<k> or {prefix}cNN_hi_<k>"
    else:
        detail = f"{len(tie_nets)} nets, each from a tie cell of its own cluster"
    report.check("spare tie nets", bool(tie_nets) and not strays, detail)

    # Count the loads of every tie cell in the design
    loads = {}
    for name, (master, _) in components.items():
        if master in TIE_PINS:
            net = net_of.get((name, TIE_PINS[master]))
            loads[name] = len(design["nets"][net]) - 1 if net else 0
    heavy = [f"{name} {count}" for name, count in sorted(loads.items()) if count > TIE_LOADS]
    if heavy:
        detail = f"{len(heavy)} over {TIE_LOADS} loads: {', '.join(heavy[:5])}"
    elif not loads:
        detail = "no tie cell"
    else:
        most = max(loads, key=loads.get)
        detail = (f"{len(loads)} tie cells, {sum(name in spares for name in loads)} of them spare, "
                  f"at most {loads[most]} loads ({most}), limit {TIE_LOADS}")
    report.check("tie loads", bool(loads) and not heavy, detail)

    # Sort the spares into used and left. A flop counts as used by its D or
    # RESET_B alone, because its clock and scan pins are wired in A0 already.
    used = {}
    misplaced = []
    for name, (cluster, master, _) in sorted(spares.items()):
        if master in TIE_PINS:
            continue
        pins = directions.get(master)
        if not pins:
            raise CheckError(f"no LEF pins for {master} of {name}")
        flop = "CLK" in pins
        inputs = ["D", "RESET_B"] if flop else sorted(pin for pin, direction in pins.items() if direction == "INPUT")
        reasons = []
        wrong_level = []
        for pin in inputs:
            net = net_of.get((name, pin))
            tie = tie_nets.get(net)
            if tie is None or tie[0] != cluster:
                reasons.append(f"{pin} on {net}" if net else f"{pin} open")
            elif tie[1] != ("hi" if pin == "RESET_B" else "lo"):
                wrong_level.append(f"{name} {pin} on {net}")
        outputs = [] if flop else [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        for pin in outputs:
            net = net_of.get((name, pin))
            if net and len(design["nets"][net]) > 1:
                reasons.append(f"{pin} drives {net}")
        if reasons:
            used[name] = reasons
        else:
            misplaced += wrong_level
    report.check("spare ties", not misplaced, "every spare left is tied low, RESET_B high" if not misplaced
                 else f"tied the wrong way, {len(misplaced)} in all: {'; '.join(misplaced[:4])}")

    # Check that every spare flop sits on a whole chain and shifts with scan_en
    flops = [name for name, (_, master, _) in sorted(spares.items()) if "CLK" in directions.get(master, {})]
    chained = {flop for members in chains.values() if members for flop in members}
    outside = [f"{flop} on no whole chain" for flop in flops if flop not in chained]
    outside += [f"{flop} SCE not from scan_en" for flop in flops
                if flop in chained and not from_scan_en(design, netlist, net_of.get((flop, "SCE")))]
    if not flops:
        outside.append("no spare flop")
    report.check("spare flop scan", not outside, "; ".join(outside[:4]) or
                 f"{len(flops)} spare flops, each on a whole chain with SCE from scan_en")

    for name, reasons in sorted(used.items()):
        print(f"      used {name}: {', '.join(reasons)}", flush=True)
    if unused:
        report.check("spare use", not used, "no spare used" if not used
                     else f"{len(used)} used: {', '.join(sorted(used)[:5])}")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, before any cell is added")
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--base", help="layout DEF of the base, whose die, pins and SRAM places must be kept")
    parser.add_argument("--max-utilization", type=float,
                        help=f"utilization bound at the floorplan with --base, default {GRADE_UTILIZATION:.2f}")
    parser.add_argument("--utilization", type=float,
                        help="utilization target at the floorplan of a level that sets its own die, "
                             f"in place of the {UTILIZATION:.2f} of floorplan.tcl")
    parser.add_argument("--tolerance", type=float,
                        help=f"tolerance of --utilization, default {UTILIZATION_TOLERANCE}")
    parser.add_argument("--die-height", type=float, help="die height of the level, um")
    parser.add_argument("--max-die-area", type=float, help="die area limit, um2")
    parser.add_argument("--chain-ends", action="store_true",
                        help="check that each chain starts and ends at the flops nearest its scan pins")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="name prefix of the spare cells, which turns their checks on")
    parser.add_argument("--spare-clusters", type=int, metavar="COUNT", help="planned number of spare clusters")
    parser.add_argument("--spare-mix", metavar="MASTER:COUNT,...",
                        help="cells of each spare cluster by master, also as the flow's 'MASTER COUNT ...'")
    parser.add_argument("--spare-distance", type=float, metavar="UM",
                        help="bound on the Manhattan distance from any row point to the nearest cluster")
    parser.add_argument("--spare-usage", metavar="FILE", help="write the table of spares used and left to FILE")
    parser.add_argument("--spares-unused", action="store_true", help="fail on any spare in use")
    arguments = parser.parse_args()
    spare_options = (arguments.spare_clusters, arguments.spare_mix, arguments.spare_distance, arguments.spare_usage)
    if arguments.spares is None and (any(value is not None for value in spare_options) or arguments.spares_unused):
        parser.error("the --spare options apply only with --spares")
    mix = None
    if arguments.spares is not None:
        if arguments.spare_clusters is None or arguments.spare_mix is None:
            parser.error("--spares needs --spare-clusters and --spare-mix")
        if arguments.spare_clusters < 1:
            parser.error("--spare-clusters must be at least 1")
        if arguments.spare_distance is not None and arguments.spare_distance <= 0:
            parser.error("--spare-distance must be above 0")
        try:
            mix = parse_mix(arguments.spare_mix)
        except ValueError as error:
            parser.error(f"--spare-mix: {error}")
    if arguments.max_utilization is not None and arguments.base is None:
        parser.error("--max-utilization applies only with --base")
    if arguments.tolerance is not None and arguments.utilization is None:
        parser.error("--tolerance applies only with --utilization")
    if arguments.utilization is not None and arguments.base is not None:
        parser.error("--utilization and --base each set the utilization check, give one")
    target = None
    if arguments.utilization is not None:
        tolerance = UTILIZATION_TOLERANCE if arguments.tolerance is None else arguments.tolerance
        if not 0 < arguments.utilization <= 1 or not 0 <= tolerance < 1:
            parser.error("--utilization must be above 0 and at most 1, --tolerance at least 0 and below 1")
        target = (arguments.utilization, tolerance)
    for option, value in (("--die-height", arguments.die_height), ("--max-die-area", arguments.max_die_area)):
        if value is not None and value <= 0:
            parser.error(f"{option} must be above 0")
    bound = None
    if arguments.base is not None:
        bound = GRADE_UTILIZATION if arguments.max_utilization is None else arguments.max_utilization
        if not 0 < bound <= 1:
            parser.error("--max-utilization must be above 0 and at most 1")

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / f"sg13g2_sram/lef/{SRAM_MASTER}.lef"]
    report = Report()
    try:
        print(f"reading {arguments.floorplan} and {arguments.placed}", flush=True)
        sizes, directions = read_lef(lefs + [Path(path) for path in arguments.lef])
        # Skip the utilization setting, which the base's die or the level's own target overrides
        keys = ("utilization", "aspect") if bound is None and target is None else ("aspect",)
        settings = read_settings(Path(arguments.flow), keys)
        floorplan = read_def(arguments.floorplan)
        design = read_def(arguments.placed)
        base = None
        if bound is not None:
            print(f"reading the base {arguments.base}", flush=True)
            base = read_base(arguments.base)
        core = check_floorplan(report, floorplan, sizes, settings, bound, target)
        if arguments.die_height is not None or arguments.max_die_area is not None:
            check_die(report, (("floorplan", floorplan["die"]), ("placed", design["die"])),
                      arguments.die_height, arguments.max_die_area)
        if base is not None:
            check_base(report, design, floorplan, base)
        placed = check_srams(report, design, sizes, core)
        check_blockages(report, design, sizes, placed)
        check_pins(report, design, placed, settings)
        netlist = connect(design, directions)
        chains = check_chains(report, design, netlist)
        if arguments.chain_ends:
            check_chain_ends(report, design, chains)
        if mix is not None:
            spares = find_spares(report, design, arguments.spares)
            check_spare_counts(report, spares, arguments.spare_clusters, mix)
            check_spare_distance(report, design, spares, sizes, arguments.spare_distance)
            used = check_spare_use(report, design, directions, netlist, spares, arguments.spares, chains,
                                   arguments.spares_unused)
            lines = usage_table(spares, used, arguments.spares, list(mix),
                                f"Spare cells used and left in {arguments.placed}")
            print("\n".join(f"      {line}" if line else "" for line in lines), flush=True)
            if arguments.spare_usage:
                Path(arguments.spare_usage).parent.mkdir(parents=True, exist_ok=True)
                Path(arguments.spare_usage).write_text("\n".join(lines) + "\n")
                print(f"wrote {arguments.spare_usage}", flush=True)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}", flush=True)
        return 2
    print(f"check_floorplan: {report.misses} misses", flush=True)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
