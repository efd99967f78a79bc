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


def parse_wiring(text, design, rule=None):
    """Metal rectangles, vias and segment lengths of a regular net's wiring,
    as the router reads them: a wire extends past each end point by half its
    width, or by the rule's or the point's own extension."""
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


def net_shapes(design, name, header, wiring):
    rule = NONDEFAULT.search(header)
    try:
        return parse_wiring(wiring, design, rule.group(1) if rule else None)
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

    # Keep the changed nets as regular nets, without wiring
    regular = []
    for name in changed:
        header, wiring = design.split(name)
        if wiring:
            log(f"net {name} still has wiring in the patched DEF, which the scratch DEF leaves out")
        regular.append(header + " ;\n")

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
    with open(arguments.out, "w") as out:
        out.writelines(lines[:supplies_begin])
        out.write(f"SPECIALNETS {supply_count + len(specials)} ;\n")
        out.writelines(supplies)
        out.writelines(specials)
        out.write("END SPECIALNETS\n")
        out.writelines(lines[supplies_end:design.nets_begin])
        out.write(f"NETS {len(regular)} ;\n")
        out.writelines(regular)
        out.writelines(lines[design.nets_end:])
    log(f"wrote {arguments.out} in {time.time() - start:.1f} s")
    return 0


PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def pins_of(header):
    return sorted((plain(instance), pin) for instance, pin in PIN.findall(header))


def splice(arguments):
    start = time.time()
    tech = Tech(arguments.lef)
    design = Design(arguments.def_file, tech)
    routed = Design(arguments.routed, tech)
    changed = read_changed(arguments.changed)
    log(f"read {design.path} and {routed.path}")

    # Take each changed net's wiring from the routed DEF
    replaced = {}
    for name in changed:
        if name not in design.entries or name not in routed.entries:
            raise HoldError(f"changed net {name} is missing from one of the DEF files")
        header, _ = design.split(name)
        routed_header, wiring = routed.split(name)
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

    # The changed nets keep their pins and use only the layers of the change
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
    given_up = set()
    if arguments.patch:
        for line in Path(arguments.patch).read_text().splitlines():
            words = line.split()
            if words[:2] == ["#", "metal5"] and len(words) == 3:
                given_up.add(plain(words[2]))
    if arguments.base:
        base = Design(arguments.base, tech)
        log(f"read {base.path}")
        for name in after.order:
            if name in changed_set:
                continue
            if name not in base.entries:
                faults.append(f"held net {name} is not in {base.path}")
            elif base.text(name) != after.text(name):
                faults.append(f"held net {name} differs from {base.path}: {first_difference(base.text(name), after.text(name))}")
        for name in changed:
            if name not in base.entries:
                continue
            rects, vias, _ = net_shapes(base, name, *base.split(name))
            lost = sorted({layer for layer, *_ in rects if layer not in ECO_METALS} |
                          {base.cut_of(via) for _, via, _, _ in vias if base.cut_of(via) not in ECO_CUTS})
            if lost and name in given_up:
                notes.append(f"changed net {name} gave up its wiring on {' '.join(lost)}, as the patch declares")
            elif lost:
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
    hold_parser.add_argument("--lef", default=TECH_LEF)
    splice_parser = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--lef", default=TECH_LEF)
    compare_parser = commands.add_parser("compare", help="check the held wires and the layers of the change")
    compare_parser.add_argument("--before", required=True)
    compare_parser.add_argument("--after", required=True)
    compare_parser.add_argument("--changed", required=True)
    compare_parser.add_argument("--base", help="the base DEF, A0's final one")
    compare_parser.add_argument("--report")
    compare_parser.add_argument("--patch", help="the connection patch, whose '# metal5 NET' lines name nets that give up Metal5")
    compare_parser.add_argument("--lef", default=TECH_LEF)
    arguments = parser.parse_args()
    try:
        return {"hold": hold, "splice": splice, "compare": compare}[arguments.command](arguments)
    except HoldError as error:
        log(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
