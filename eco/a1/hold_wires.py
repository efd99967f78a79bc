#!/usr/bin/env python3
"""Held wires of the A1 metal-only change"""

import argparse
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"

# Layers that the changed nets may use, Metal1 only for pin access
ECO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
ECO_CUTS = ("Via1", "Via2", "Via3")

WIRING_START = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
NONDEFAULT = re.compile(r"\s*\+\s+NONDEFAULTRULE\s+(\S+)")


class HoldError(Exception):
    pass


def log(message):
    print(f"hold_wires: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


class Tech:
    """Default wire widths and via layers of the technology LEF"""

    def __init__(self, path):
        self.widths = {}
        self.via_layers = {}
        self.via_rects = {}
        block = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0].upper()

            # Follow the top-level blocks, which end with their own name
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) > 1:
                    block, name, layer_type = keyword, words[1], None
                    if block == "VIA":
                        self.via_layers[name] = []
                        self.via_rects[name] = []
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, name = keyword, keyword
                continue
            if keyword == "END" and len(words) > 1 and words[1] == name:
                block = None
                continue

            if block == "LAYER" and keyword == "TYPE":
                layer_type = words[1].rstrip(";")
            elif block == "LAYER" and keyword == "WIDTH" and layer_type == "ROUTING" and name not in self.widths:
                self.widths[name] = float(words[1].rstrip(";"))
            elif block == "VIA" and keyword == "LAYER":
                self.via_layers[name].append(words[1].rstrip(";"))
            elif block == "VIA" and keyword == "RECT":
                box = [float(word.rstrip(";")) for word in words[1:5]]
                self.via_rects[name].append((self.via_layers[name][-1], *box))
        if not self.widths or not self.via_layers:
            raise HoldError(f"no routing layers or vias found in {path}")


class Design:
    """A DEF file, with its NETS section cut into one entry a net"""

    def __init__(self, path, tech):
        self.path = Path(path)
        if not self.path.is_file():
            raise HoldError(f"{path} not found")
        with open(self.path, errors="replace") as handle:
            self.lines = handle.readlines()
        self.units = None
        self.rules = {}
        self.vias = {}
        self.nets_begin = self.nets_end = None
        self.specials_begin = None
        self.entries = {}
        self.order = []
        self._parse(tech)

    def _parse(self, tech):
        section = None
        rule = None
        entry_start = None
        for index, line in enumerate(self.lines):
            if section == "NETS":
                if line.startswith("END NETS"):
                    self.nets_end = index
                    section = None
                    continue
                if line.startswith("    - "):
                    entry_start = index
                if entry_start is not None and line.rstrip().endswith(";"):
                    name = plain(self.lines[entry_start].split()[1])
                    self.entries[name] = (entry_start, index + 1)
                    self.order.append(name)
                    entry_start = None
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END":
                section = None
            elif words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
                if section == "SPECIALNETS":
                    self.specials_begin = index
                elif section == "NETS":
                    self.nets_begin = index
            elif section == "VIAS" and words[0] == "-":
                match = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match:
                    self.vias[words[1]] = list(match.groups())
            elif section == "NONDEFAULTRULES" and words[0] == "-":
                rule = self.rules.setdefault(words[1], {})
            elif section == "NONDEFAULTRULES" and words[:2] == ["+", "LAYER"]:
                width = int(words[words.index("WIDTH") + 1])
                extension = int(words[words.index("WIREEXT") + 1]) if "WIREEXT" in words else width // 2
                rule[words[2]] = (width, extension)
        if self.units is None or self.nets_begin is None or self.nets_end is None:
            raise HoldError(f"{self.path}: no UNITS or no complete NETS section")
        self.via_layers = dict(tech.via_layers)
        self.via_layers.update(self.vias)
        self.tech = tech

    def cut_of(self, via):
        return next(layer for layer in self.via_layers[via] if layer not in self.tech.widths)

    def wire(self, layer, rule):
        """Width and end extension of a wire on a layer under a rule"""
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.tech.widths:
            raise HoldError(f"no default width for layer {layer}")
        width = round(self.tech.widths[layer] * self.units)
        return width, width // 2

    def text(self, name):
        begin, end = self.entries[name]
        return "".join(self.lines[begin:end])

    def split(self, name):
        """Header and wiring of a net entry, without the closing semicolon"""
        text = self.text(name).rstrip()
        if not text.endswith(";"):
            raise HoldError(f"{self.path}: net {name} does not end with a semicolon")
        text = text[:-1].rstrip()
        match = WIRING_START.search(text)
        if not match:
            return text, ""
        return text[:match.start()].rstrip(), text[match.start():]


def read_changed(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(plain(line))
    if not names:
        raise HoldError(f"{path} names no net")
    return names


def parse_wiring(text, design, rule=None, lines=None):
    """Metal rectangles, vias and segment lengths of a regular net's wiring,
    as the router reads them: a wire extends past each end point by half its
    width, or by the rule's or the point's own extension. A list given as
    lines gains each wire's centre line, (layer, x1, y1, x2, y2)."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    rects = []
    vias = []
    segments = []
    position = 0
    layer = width = extension = last = None
    while position < len(tokens):
        token = tokens[position]

        # Start a path on its layer, under the net's rule or a taper
        if token == "NEW" or token == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position += 1 if token == "NEW" else 2
            layer = tokens[position]
            position += 1
            path_rule = rule
            while tokens[position] in ("TAPER", "TAPERRULE", "MASK", "STYLE"):
                if tokens[position] == "STYLE":
                    raise HoldError(f"wire style {tokens[position + 1]} is not supported")
                if tokens[position] == "TAPER":
                    path_rule = None
                    position += 1
                else:
                    path_rule = tokens[position + 1] if tokens[position] == "TAPERRULE" else path_rule
                    position += 2
            width, extension = design.wire(layer, path_rule)
            last = None
            continue
        if token == ";":
            break
        if token == "+":
            raise HoldError(f"unexpected net option {tokens[position + 1]} inside the wiring")
        if token == "MASK":
            position += 2
            continue

        # Draw a segment to each point, except to a virtual one
        if token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            point, position = read_point(tokens, position + virtual, last, extension)
            if last is not None and not virtual:
                rects.append((layer, *segment_box(last, point, width)))
                segments.append((layer, abs(point[0] - last[0]) + abs(point[1] - last[1])))
                if lines is not None:
                    lines.append((layer, last[0], last[1], point[0], point[1]))
            last = point
            continue

        # Place a patch relative to the last point
        if token == "RECT":
            dx1, dy1, dx2, dy2 = (int(tokens[position + offset]) for offset in (2, 3, 4, 5))
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            position += 7
            continue

        # Place a via and go on from it on its other metal
        if token not in design.via_layers:
            raise HoldError(f"unknown via or keyword {token}")
        vias.append((layer, token, last[0], last[1]))
        metals = [name for name in design.via_layers[token] if name in design.tech.widths]
        layer = metals[-1] if layer == metals[0] else metals[0]
        width, extension = design.wire(layer, rule)
        last = (last[0], last[1], extension)
        position += 1
    return rects, vias, segments


def read_point(tokens, position, last, extension):
    words = []
    position += 1
    while tokens[position] != ")":
        words.append(tokens[position])
        position += 1
    x = last[0] if words[0] == "*" else int(words[0])
    y = last[1] if words[1] == "*" else int(words[1])
    if len(words) > 2 and words[2] != "*":
        extension = int(words[2])
    return (x, y, extension), position + 1


def segment_box(start, end, width):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    if x1 == x2 and y1 == y2:
        reach = max(e1, e2, half)
        return x1 - reach, y1 - reach, x1 + reach, y1 + reach
    if x1 == x2:
        low, high = (e1, e2) if y1 < y2 else (e2, e1)
        return x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high
    if y1 == y2:
        low, high = (e1, e2) if x1 < x2 else (e2, e1)
        return min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half
    raise HoldError(f"diagonal wire from ({x1} {y1}) to ({x2} {y2})")


def net_shapes(design, name, header, wiring, lines=None):
    rule = NONDEFAULT.search(header)
    try:
        return parse_wiring(wiring, design, rule.group(1) if rule else None, lines)
    except (HoldError, IndexError, ValueError) as error:
        raise HoldError(f"net {name}: cannot read its wiring ({error})") from None


def first_difference(before, after):
    """First line that differs between two texts, as it reads in each"""
    old, new = before.splitlines(), after.splitlines()
    for index in range(max(len(old), len(new))):
        old_line = old[index].strip() if index < len(old) else "nothing"
        new_line = new[index].strip() if index < len(new) else "nothing"
        if old_line != new_line:
            return f"'{old_line}' became '{new_line}'"
    return "in white space"


def special_entry(header, rects, vias):
    """A special net with exactly the metal of a regular net"""

    # Leave out the non-default rule, which a special net does not take. A
    # held clock net then keeps only the default spacing from new wires.
    lines = [NONDEFAULT.sub("", header)]
    for layer, x1, y1, x2, y2 in rects:
        # Cover a patch whose sides are both odd by two overlapping rectangles
        # one unit narrower, because the DEF reader refuses such a special RECT
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )")
            x1 += 1
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    keyword = "+ FIXED"
    for layer, via, x, y in vias:
        lines.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}")
        keyword = "NEW"
    return "\n".join(lines) + " ;\n"


def hold(arguments):
    start = time.time()
    tech = Tech(arguments.lef)
    design = Design(arguments.def_file, tech)
    changed = read_changed(arguments.changed)
    missing = [name for name in changed if name not in design.entries]
    if missing:
        raise HoldError(f"changed nets not in {design.path}: {' '.join(missing[:10])}")
    log(f"read {design.path}: {len(design.entries)} nets, {len(changed)} changed")

    # Find the tapped nets, whose A0 wiring stays whole
    taps = {}
    if arguments.base:
        base = Design(arguments.base, tech)
        taps = tap_ports(design, base, changed)
        log(f"read {base.path}: {len(taps)} tapped nets keep their wiring")

    # Turn every other net into a special net with its own shapes
    changed_set = set(changed)
    specials = []
    shape_count = 0
    for name in design.order:
        if name in changed_set:
            continue
        header, wiring = design.split(name)
        rects, vias, _ = net_shapes(design, name, header, wiring)
        shape_count += len(rects) + len(vias)
        specials.append(special_entry(header, rects, vias))
    log(f"held {len(specials)} nets with {shape_count} shapes")

    # Keep the changed nets as regular nets, without wiring. A tapped net's
    # A0 pins and its A0 shapes off the layers of the change are held as a
    # special net of another name, and its shapes on those layers become a
    # scratch port of the net, to which the router connects the new pins.
    regular = []
    ports = []
    for name in changed:
        header, wiring = design.split(name)
        if wiring:
            log(f"net {name} still has wiring in the patched DEF, which the scratch DEF leaves out")
        if name not in taps:
            regular.append(header + " ;\n")
            continue
        old, new, port, held = taps[name]
        def_name = design.lines[design.entries[name][0]].split()[1]
        held_pins = " ".join(f"( {instance} {pin} )" for instance, pin in old)
        specials.append(special_entry(f"    - {def_name}{TAP_SUFFIX} {held_pins} + USE SIGNAL", held, []))
        new_pins = " ".join(f"( {instance} {pin} )" for instance, pin in new)
        regular.append(f"    - {def_name} ( PIN {def_name}{TAP_SUFFIX} ) {new_pins} + USE SIGNAL ;\n")
        layers = "\n".join(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in port)
        ports.append(f"    - {def_name}{TAP_SUFFIX} + NET {def_name} + DIRECTION INPUT + USE SIGNAL\n"
                     f"      + PORT\n{layers}\n        + FIXED ( 0 0 ) N ;\n")
        log(f"tapped net {name}: {len(new)} new pins, a port of {len(port)} shapes, {len(held)} shapes held")

    # Write the scratch DEF, with the held nets after the supplies
    lines = design.lines
    if design.specials_begin is None:
        supplies_begin = supplies_end = design.nets_begin
        supplies = []
    else:
        supplies_begin = design.specials_begin
        supplies_end = lines.index("END SPECIALNETS\n", supplies_begin)
        supplies = lines[supplies_begin + 1:supplies_end]
        supplies_end += 1
    supply_count = int(lines[supplies_begin].split()[1]) if supplies else 0

    # Add the tapped nets' scratch ports to the pins
    if ports:
        pins_begin = next((index for index, line in enumerate(lines[:supplies_begin]) if line.startswith("PINS ")), None)
        if pins_begin is None:
            raise HoldError(f"{design.path} has no PINS section ahead of the special nets")
        pins_end = lines.index("END PINS\n", pins_begin)
        pin_count = int(lines[pins_begin].split()[1])
        lines = lines[:pins_begin] + [f"PINS {pin_count + len(ports)} ;\n"] + lines[pins_begin + 1:pins_end] + \
            ports + lines[pins_end:]
        shift = len(ports)
        supplies_begin += shift
        supplies_end += shift
        nets_begin, nets_end = design.nets_begin + shift, design.nets_end + shift
    else:
        nets_begin, nets_end = design.nets_begin, design.nets_end
    with open(arguments.out, "w") as out:
        out.writelines(lines[:supplies_begin])
        out.write(f"SPECIALNETS {supply_count + len(specials)} ;\n")
        out.writelines(supplies)
        out.writelines(specials)
        out.write("END SPECIALNETS\n")
        out.writelines(lines[supplies_end:nets_begin])
        out.write(f"NETS {len(regular)} ;\n")
        out.writelines(regular)
        out.writelines(lines[nets_end:])
    log(f"wrote {arguments.out} in {time.time() - start:.1f} s")
    return 0


PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def pins_of(header):
    return sorted((plain(instance), pin) for instance, pin in PIN.findall(header) if instance != "PIN")


# A tapped net keeps its A0 wiring whole, and the router adds only a branch
# from its new pins to that wiring, which it reaches as the pin of a scratch
# port laid over the wiring's shapes on the layers of the change
TAP_SUFFIX = "__a0"
TAP_LAYERS = ("Metal2", "Metal3", "Metal4")


def tapped_nets(design, base, changed):
    """Changed nets that only gain pins and whose A0 wiring leaves the
    layers of the change: their A0 wiring stays, and only the branch to the
    new pins is routed"""
    taps = {}
    for name in changed:
        if name not in base.entries:
            continue
        base_header, base_wiring = base.split(name)
        if not base_wiring or "( PIN " in base_header:
            continue
        rects, vias, _ = net_shapes(base, name, base_header, base_wiring)
        high = {layer for layer, *_ in rects if layer not in ECO_METALS} | \
               {base.cut_of(via) for _, via, _, _ in vias if base.cut_of(via) not in ECO_CUTS}
        old = [pin for pin in PIN.findall(base_header) if pin[0] != "PIN"]
        now = [pin for pin in PIN.findall(design.split(name)[0]) if pin[0] != "PIN"]
        old_plain = {(plain(instance), pin) for instance, pin in old}
        added = [(instance, pin) for instance, pin in now if (plain(instance), pin) not in old_plain]
        kept = {(plain(instance), pin) for instance, pin in now} >= old_plain
        if high and kept and added:
            taps[name] = (old, added, rects, vias)
    return taps


def via_metal(design, vias):
    """The metal rectangles of vias"""
    boxes = []
    for _, via, x, y in vias:
        if via not in design.tech.via_rects:
            raise HoldError(f"via {via} has no shapes in the technology LEF")
        for layer, x1, y1, x2, y2 in design.tech.via_rects[via]:
            if layer in design.tech.widths:
                boxes.append((layer, x + round(x1 * design.units), y + round(y1 * design.units),
                              x + round(x2 * design.units), y + round(y2 * design.units)))
    return boxes


# A branch joins the wiring of its net where one of its wires or vias ends on
# a centre line or at a via of that wiring, on the same metal. The
# extraction builds a net's wire graph from those points: a branch that only
# overlaps the net's metal elsewhere, on a patch or a via's enclosure, is an
# island of the graph although the metal is connected, and the net reads as
# partly extracted.

class Graph:
    """The points and centre lines of a net's wiring, by metal"""

    def __init__(self, design, lines, vias):
        self.points = defaultdict(set)
        self.lines = defaultdict(list)
        self.vias = []
        for layer, x1, y1, x2, y2 in lines:
            self.lines[layer].append((x1, y1, x2, y2))
            self.points[layer] |= {(x1, y1), (x2, y2)}
        for _, via, x, y in vias:
            metals = tuple(layer for layer in design.via_layers[via] if layer in design.tech.widths)
            self.vias.append((metals, (x, y)))
            for layer in metals:
                self.points[layer].add((x, y))

    def holds(self, layer, point):
        """Whether a point lies on the graph on a metal"""
        if point in self.points[layer]:
            return True
        x, y = point
        return any(min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
                   for x1, y1, x2, y2 in self.lines[layer])

    def nearest(self, layer, point):
        """Points of the graph on a metal in line with a point, nearest
        first: its points, and the feet of the point on its centre lines"""
        x, y = point
        found = set(self.points[layer])
        for x1, y1, x2, y2 in self.lines[layer]:
            found.add((min(max(x, min(x1, x2)), max(x1, x2)), min(max(y, min(y1, y2)), max(y1, y2))))
        return sorted((q for q in found if q[0] == x or q[1] == y), key=lambda q: (abs(q[0] - x) + abs(q[1] - y), q))

    def pieces(self):
        """The connected pieces of the graph, each a sorted list of
        (layer, point)"""
        nodes = sorted((layer, point) for layer, points in self.points.items() for point in points)
        parent = {node: node for node in nodes}

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for layer, lines in self.lines.items():
            for x1, y1, x2, y2 in lines:
                for point in self.points[layer]:
                    if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2):
                        parent[root((layer, point))] = root((layer, (x1, y1)))
        for metals, point in self.vias:
            for layer in metals[1:]:
                parent[root((layer, point))] = root((metals[0], point))
        pieces = defaultdict(list)
        for node in nodes:
            pieces[root(node)].append(node)
        return [pieces[key] for key in sorted(pieces)]


def islands(base_graph, branch_graph):
    """The pieces of a branch that join its net's A0 graph nowhere: no point
    of the piece lies on the A0 graph, and no A0 point on the piece's lines"""
    left = []
    for piece in branch_graph.pieces():
        nodes = set(piece)
        if any(base_graph.holds(layer, point) for layer, point in piece):
            continue
        lines = [(layer, line) for layer, layer_lines in branch_graph.lines.items() for line in layer_lines
                 if (layer, line[:2]) in nodes]
        if any(min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
               for layer, (x1, y1, x2, y2) in lines for x, y in base_graph.points.get(layer, ())):
            continue
        left.append(piece)
    return left


def on_metal(layer, point, boxes):
    return any(box[0] == layer and box[1] <= point[0] <= box[3] and box[2] <= point[1] <= box[4] for box in boxes)


def join_branch(design, name, base_shapes, branch_shapes):
    """Wires that join each piece of a branch to its net's A0 graph where
    the piece lands on A0 metal off that graph, each inside the metal
    already there, so that no shape changes. base_shapes and branch_shapes
    are (rects, vias, lines)."""
    base_graph = Graph(design, base_shapes[2], base_shapes[1])
    branch_graph = Graph(design, branch_shapes[2], branch_shapes[1])
    base_metal = base_shapes[0] + via_metal(design, base_shapes[1])
    metal = base_metal + branch_shapes[0] + via_metal(design, branch_shapes[1])
    joins = []
    for piece in islands(base_graph, branch_graph):
        join = None
        for layer, point in piece:
            if not on_metal(layer, point, base_metal) or layer not in design.tech.widths:
                continue
            width = round(design.tech.widths[layer] * design.units)
            for target in base_graph.nearest(layer, point):
                if covered((layer, *segment_box((*point, 0), (*target, 0), width)), metal):
                    join = f"{layer} ( {point[0]} {point[1]} 0 ) ( {target[0]} {target[1]} 0 )"
                    break
            if join:
                break
        if join is None:
            layer, point = piece[0]
            raise HoldError(f"tapped net {name}: a piece of the branch at ({point[0]} {point[1]}) on {layer} joins its "
                            f"A0 wiring nowhere, and no wire inside the metal joins it")
        joins.append(join)
    return joins


def tap_shapes(design, rects, vias, near):
    """The A0 shapes of a tapped net, split into the scratch port and the
    held shapes. The router wires every piece of a port, so the port is one
    piece: the shapes on one layer of the change that touch each other,
    nearest to the new pins' cells at the point near."""
    # A special net takes no rectangle on a cut layer: the cut stays covered
    # by its metal on both sides, which new wires keep apart
    shapes = sorted(set(rects) | set(via_metal(design, vias)))

    # Join the shapes on each layer of the change that touch into pieces
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, (layer, ax1, ay1, ax2, ay2) in enumerate(shapes):
        if layer not in TAP_LAYERS:
            continue
        for second in range(first + 1, len(shapes)):
            other, bx1, by1, bx2, by2 = shapes[second]
            if other == layer and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                parent[root(second)] = root(first)
    pieces = defaultdict(list)
    for index, (layer, *_) in enumerate(shapes):
        if layer in TAP_LAYERS:
            pieces[root(index)].append(index)
    if not pieces:
        raise HoldError("no wiring on the layers of the change to tap")

    # Take the piece nearest to the new pins, the longest of equals
    def distance(piece):
        gaps = []
        for index in piece:
            _, x1, y1, x2, y2 = shapes[index]
            gaps.append(max(x1 - near[0], 0, near[0] - x2) + max(y1 - near[1], 0, near[1] - y2))
        area = sum((shapes[i][3] - shapes[i][1]) * (shapes[i][4] - shapes[i][2]) for i in piece)
        return min(gaps), -area

    chosen = set(min(pieces.values(), key=distance))
    port = [shapes[index] for index in sorted(chosen)]
    held = [shape for index, shape in enumerate(shapes) if index not in chosen]
    return port, held


def covered(box, rects):
    """Whether the union of rectangles covers a box"""
    _, x1, y1, x2, y2 = box
    rects = [rect for rect in rects if rect[0] == box[0] and rect[1] < x2 and x1 < rect[3] and rect[2] < y2 and y1 < rect[4]]
    xs = sorted({x1, x2} | {min(max(rect[1], x1), x2) for rect in rects} | {min(max(rect[3], x1), x2) for rect in rects})
    ys = sorted({y1, y2} | {min(max(rect[2], y1), y2) for rect in rects} | {min(max(rect[4], y1), y2) for rect in rects})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(rect[1] <= left and right <= rect[3] and rect[2] <= bottom and top <= rect[4] for rect in rects):
                return False
    return True


def tap_ports(design, base, changed):
    """Each tapped net's A0 pins, new pins, A0 shapes and scratch port"""
    taps = tapped_nets(design, base, changed)
    places = placements(design) if taps else {}
    ports = {}
    for name, (old, new, rects, vias) in taps.items():
        origins = [places[plain(instance)] for instance, _ in new]
        near = (sum(x for x, _ in origins) // len(origins), sum(y for _, y in origins) // len(origins))
        port, held = tap_shapes(design, rects, vias, near)
        ports[name] = (old, new, port, held)
    return ports


PATCH = re.compile(r"^(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*$")


def branch_wiring(wiring, port):
    """A tapped net's routed wiring without the patches that the router laid
    over its scratch port, which is A0's own metal"""
    parts = re.split(r"\s+NEW\s+", re.sub(r"^\+\s+ROUTED\s+", "", wiring.strip()))
    kept, dropped = [], 0
    for part in parts:
        match = PATCH.match(part.strip())
        if match:
            layer = match.group(1)
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in match.groups()[1:])
            if covered((layer, x + dx1, y + dy1, x + dx2, y + dy2), port):
                dropped += 1
                continue
        kept.append(part.strip())
    return kept, dropped


def placements(design):
    """Origins of the placed cells of a DEF"""
    places = {}
    section = False
    for line in design.lines[:design.nets_begin]:
        if line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[plain(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return places


def splice(arguments):
    start = time.time()
    tech = Tech(arguments.lef)
    design = Design(arguments.def_file, tech)
    routed = Design(arguments.routed, tech)
    changed = read_changed(arguments.changed)
    log(f"read {design.path} and {routed.path}")

    # Find the tapped nets again
    taps = {}
    if arguments.base:
        base = Design(arguments.base, tech)
        taps = tap_ports(design, base, changed)
        log(f"read {base.path}: {len(taps)} tapped nets keep their wiring")

    # Take each changed net's wiring from the routed DEF. A tapped net keeps
    # its A0 wiring, and gains the routed branch to its new pins.
    replaced = {}
    for name in changed:
        if name not in design.entries or name not in routed.entries:
            raise HoldError(f"changed net {name} is missing from one of the DEF files")
        header, _ = design.split(name)
        routed_header, wiring = routed.split(name)
        if name in taps:
            old, new, port, _ = taps[name]
            if pins_of(routed_header) != sorted((plain(instance), pin) for instance, pin in new):
                raise HoldError(f"the router changed the new pins of tapped net {name}")
            if not wiring:
                raise HoldError(f"tapped net {name} has no branch to its new pins")
            net_shapes(design, name, routed_header, wiring)
            kept, dropped = branch_wiring(wiring, port)
            base_header, base_wiring = base.split(name)
            base_lines, branch_lines = [], []
            base_rects, base_vias, _ = net_shapes(base, name, base_header, base_wiring, base_lines)
            branch_rects, branch_vias, _ = net_shapes(design, name, routed_header,
                                                      "+ ROUTED " + " NEW ".join(kept), branch_lines)
            joins = join_branch(design, name, (base_rects, base_vias, base_lines),
                                (branch_rects, branch_vias, branch_lines))
            replaced[design.entries[name][0]] = f"{header}\n      {base_wiring}\n      NEW " + \
                "\n      NEW ".join(kept + joins) + " ;\n"
            log(f"tapped net {name}: A0 wiring kept, {len(kept)} branch shapes added, {dropped} patches over A0 metal "
                f"left out, {len(joins)} joins inside A0 metal")
            continue
        if pins_of(header) != pins_of(routed_header):
            raise HoldError(f"the router changed the pins of net {name}")
        net_shapes(design, name, routed_header, wiring)
        if wiring:
            replaced[design.entries[name][0]] = f"{header}\n      {wiring} ;\n"
        else:
            replaced[design.entries[name][0]] = f"{header} ;\n"

    # Copy the patched DEF with those entries replaced
    ends = {design.entries[name][0]: design.entries[name][1] for name in changed}
    with open(arguments.out, "w") as out:
        index = 0
        while index < len(design.lines):
            if index in replaced:
                out.write(replaced[index])
                index = ends[index]
            else:
                out.write(design.lines[index])
                index += 1
    routed_count = sum(1 for text in replaced.values() if "+ ROUTED" in text)
    log(f"wrote {arguments.out} with {routed_count} routed changed nets in {time.time() - start:.1f} s")
    return 0


def compare(arguments):
    start = time.time()
    tech = Tech(arguments.lef)
    before = Design(arguments.before, tech)
    after = Design(arguments.after, tech)
    changed = read_changed(arguments.changed)
    changed_set = set(changed)
    log(f"read {before.path} and {after.path}")
    faults = []

    # Everything outside the nets is unchanged
    ahead = ("".join(before.lines[:before.nets_begin + 1]), "".join(after.lines[:after.nets_begin + 1]))
    if ahead[0] != ahead[1]:
        faults.append(f"the sections ahead of the nets differ: {first_difference(*ahead)}")
    behind = ("".join(before.lines[before.nets_end:]), "".join(after.lines[after.nets_end:]))
    if behind[0] != behind[1]:
        faults.append(f"the sections after the nets differ: {first_difference(*behind)}")
    if before.order != after.order:
        faults.append("the nets or their order differ")

    lengths = defaultdict(int)
    cuts = defaultdict(int)

    # Every held net is unchanged, byte for byte
    held = 0
    for name in before.order:
        if name in changed_set or name not in after.entries:
            continue
        held += 1
        if before.text(name) != after.text(name):
            faults.append(f"held net {name} differs: {first_difference(before.text(name), after.text(name))}")
    log(f"compared {held} held nets")

    # A tapped net keeps its A0 wiring, word for word, ahead of its branch
    base = Design(arguments.base, tech) if arguments.base else None
    tapped = set()
    if base:
        taps = tapped_nets(before, base, changed)
        for name in taps:
            base_wiring = base.split(name)[1]
            if name in after.entries and after.split(name)[1].startswith(base_wiring):
                tapped.add(name)
            else:
                faults.append(f"tapped net {name} does not keep its A0 wiring")

    # The changed nets keep their pins and use only the layers of the change,
    # a tapped net in its branch
    rerouted = 0
    for name in changed:
        if name not in after.entries or name not in before.entries:
            faults.append(f"changed net {name} is missing")
            continue
        header, wiring = after.split(name)
        if pins_of(header) != pins_of(before.split(name)[0]):
            faults.append(f"changed net {name} has other pins than in the patched DEF")
        if not wiring:
            if len(pins_of(header)) > 1:
                faults.append(f"changed net {name} has no wiring")
            continue
        rerouted += 1
        if name in tapped:
            branch = wiring[len(base.split(name)[1]):].strip()
            if not branch.startswith("NEW "):
                faults.append(f"tapped net {name} has no branch after its A0 wiring")
                continue
            wiring = "+ ROUTED " + branch[4:]
            base_header, base_wiring = base.split(name)
            base_lines, branch_lines = [], []
            base_rects, base_vias, _ = net_shapes(base, name, base_header, base_wiring, base_lines)
            branch_rects, branch_vias, _ = net_shapes(after, name, header, wiring, branch_lines)
            left = islands(Graph(after, base_lines, base_vias), Graph(after, branch_lines, branch_vias))
            base_metal = base_rects + via_metal(after, base_vias)
            for piece in left[:3]:
                landed = [f"({x} {y}) on {layer}" for layer, (x, y) in piece if on_metal(layer, (x, y), base_metal)]
                where = f"lands on A0 metal off its wiring at {landed[0]}" if landed else "does not reach its A0 metal"
                layer, (x, y) = piece[0]
                faults.append(f"tapped net {name}: the branch piece at ({x} {y}) on {layer} {where}, an island of "
                              f"the extraction's wire graph")
        rects, vias, segments = net_shapes(after, name, header, wiring)
        for layer, *_ in rects:
            if layer not in ECO_METALS:
                faults.append(f"changed net {name} has metal on {layer}")
        for layer, length in segments:
            lengths[layer] += length
        for _, via, _, _ in vias:
            cut = after.cut_of(via)
            cuts[cut] += 1
            if cut not in ECO_CUTS:
                faults.append(f"changed net {name} has a via {via} on {cut}")

    # Against A0, every held net is unchanged too, and no changed net had
    # wiring on the layers that the change must keep, unless the patch
    # declares that it gives that wiring up
    notes = []
    if arguments.patch:
        declared = set()
        for line in Path(arguments.patch).read_text().splitlines():
            words = line.split()
            if words[:2] == ["#", "tap"] and len(words) == 3:
                declared.add(plain(words[2]))
        for name in sorted(declared - tapped):
            faults.append(f"the patch names {name} as tapped, but it does not keep its A0 wiring with a branch")
        for name in sorted(tapped - declared):
            faults.append(f"tapped net {name} is not named as tapped in the patch")
    if base:
        log(f"read {base.path}, {len(tapped)} tapped nets keep their A0 wiring")
        for name in after.order:
            if name in changed_set:
                continue
            if name not in base.entries:
                faults.append(f"held net {name} is not in {base.path}")
            elif base.text(name) != after.text(name):
                faults.append(f"held net {name} differs from {base.path}: {first_difference(base.text(name), after.text(name))}")
        for name in changed:
            if name not in base.entries or name in tapped:
                continue
            rects, vias, _ = net_shapes(base, name, *base.split(name))
            lost = sorted({layer for layer, *_ in rects if layer not in ECO_METALS} |
                          {base.cut_of(via) for _, via, _, _ in vias if base.cut_of(via) not in ECO_CUTS})
            if lost:
                faults.append(f"changed net {name} lost its wiring on {' '.join(lost)}, which the base layers must keep")

    # Report the wiring of the change
    rows = [f"{'layer':8} {'wire um':>9} {'vias':>5}"]
    for layer in sorted(set(lengths) | set(cuts), key=lambda name: (name[-1], name.startswith("Via"))):
        if layer in cuts:
            rows.append(f"{layer:8} {'':>9} {cuts[layer]:5}")
        else:
            rows.append(f"{layer:8} {lengths[layer] / after.units:9.1f}")
    rows.append(f"{'total':8} {sum(lengths.values()) / after.units:9.1f} {sum(cuts.values()):5}")
    report = [f"{rerouted} changed nets routed, {held} held nets compared", *rows]
    for note in notes:
        report.append(f"NOTE: {note}")
    for fault in faults[:20]:
        report.append(f"FAIL: {fault}")
    if len(faults) > 20:
        report.append(f"FAIL: {len(faults) - 20} more differences")
    report.append("FAIL" if faults else "PASS")
    for line in report:
        log(line)
    if arguments.report:
        Path(arguments.report).write_text("\n".join(report) + "\n")
    log(f"done in {time.time() - start:.1f} s")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="write the scratch DEF for the router")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--base", help="the base DEF, A0's final one, whose wiring the tapped nets keep")
    hold_parser.add_argument("--lef", default=TECH_LEF)
    splice_parser = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--base", help="the base DEF, A0's final one, whose wiring the tapped nets keep")
    splice_parser.add_argument("--lef", default=TECH_LEF)
    compare_parser = commands.add_parser("compare", help="check the held wires and the layers of the change")
    compare_parser.add_argument("--before", required=True)
    compare_parser.add_argument("--after", required=True)
    compare_parser.add_argument("--changed", required=True)
    compare_parser.add_argument("--base", help="the base DEF, A0's final one")
    compare_parser.add_argument("--report")
    compare_parser.add_argument("--patch", help="the connection patch, whose '# tap NET' lines name the tapped nets")
    compare_parser.add_argument("--lef", default=TECH_LEF)
    arguments = parser.parse_args()
    try:
        return {"hold": hold, "splice": splice, "compare": compare}[arguments.command](arguments)
    except HoldError as error:
        log(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
