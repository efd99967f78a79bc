#!/usr/bin/env python3
"""Interchange of two abstract LEFs"""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SIMPLE = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE",
          "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
MACRO_KEYS = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
DEFAULTS = {"ORIGIN": ["0 0"]}
MACRO_STATEMENTS = set(MACRO_KEYS) | {"SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK", "POWER"}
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


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return word


def canonical(word):
    value = number(word)
    return word if isinstance(value, str) else format(value.normalize(), "f")


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as file:
            for line_number, line in enumerate(file, 1):
                self.words += [(word, line_number) for word in line.split("#")[0].split()]
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise CheckError(f"{self.path}: ends inside a statement or block")
        self.index += 1
        return self.words[self.index - 1][0]

    def fail(self, text):
        line = self.words[min(self.index, len(self.words)) - 1][1]
        raise CheckError(f"{self.path}:{line}: {text}")

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_to(self, *end):
        while [word for word, _ in self.words[self.index:self.index + len(end)]] != list(end):
            self.next()
        self.index += len(end)

    def shapes(self):
        found = Counter()
        layer = None
        while (word := self.next()) != "END":
            values = self.statement()
            if word == "LAYER":
                layer = " ".join(values)
            elif word in ("CLASS", "WIDTH"):
                found[(word, " ".join(values))] += 1
            elif word in ("RECT", "POLYGON", "PATH", "VIA"):
                if layer is None and word != "VIA":
                    self.fail(f"{word} before any LAYER")
                values = [number(value) for value in values]
                if word == "RECT" and len(values) >= 4:
                    x0, y0, x1, y1 = values[-4:]
                    values = values[:-4] + [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                found[(layer if word != "VIA" else "-", word) + tuple(values)] += 1
            else:
                self.fail(f"cannot parse '{word}' in a PORT or OBS")
        return found

    def pin(self, name):
        pin = {"ports": 0, "shapes": Counter(), "other": {}}
        while (word := self.next()) != "END":
            if word == "PORT":
                pin["ports"] += 1
                pin["shapes"] += self.shapes()
            elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
                pin["other"].setdefault(word, []).append(" ".join(self.statement()))
            else:
                self.fail(f"cannot parse '{word}' in PIN {name}")
        if self.next() != name:
            self.fail(f"PIN {name} is not ended by its own name")
        pin["direction"] = " ".join(pin["other"].pop("DIRECTION", ["absent"]))
        pin["use"] = " ".join(pin["other"].pop("USE", ["SIGNAL"]))
        return pin

    def macro(self, name):
        macro = {"statements": {}, "pins": {}, "obs": Counter()}
        while (word := self.next()) != "END":
            if word == "PIN":
                pin = self.next()
                macro["pins"][pin] = self.pin(pin)
            elif word == "OBS":
                macro["obs"] += self.shapes()
            elif word == "DENSITY":
                self.skip_to("END")
            elif word in MACRO_STATEMENTS:
                values = [canonical(value) for value in self.statement()]
                macro["statements"].setdefault(word, []).append(" ".join(values))
            else:
                self.fail(f"cannot parse '{word}' in MACRO {name}")
        if self.next() != name:
            self.fail(f"MACRO {name} is not ended by its own name")
        return macro

    def library(self):
        macros = {}
        while self.index < len(self.words):
            word = self.next()
            if word == "MACRO":
                name = self.next()
                macros[name] = self.macro(name)
            elif word == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a block")
                break
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_to("END", word)
            elif word in NAMED_BLOCKS:
                self.skip_to("END", self.next())
            elif word in SIMPLE:
                self.statement()
            else:
                self.fail(f"cannot parse '{word}'")
        if not macros:
            raise CheckError(f"{self.path}: no MACRO")
        return macros


def describe(shape):
    return " ".join(str(value) for value in shape)


def pin_fields(pin):
    fields = {"DIRECTION": pin["direction"], "USE": pin["use"], "PORT count": pin["ports"]}
    for key, values in pin["other"].items():
        if not key.startswith("ANTENNA"):
            fields[key] = " ; ".join(values)
    return fields


def compare_shapes(report, name, first, second):
    differences = [(shape, "only in A") for shape in sorted((first - second).elements(), key=str)]
    differences += [(shape, "only in B") for shape in sorted((second - first).elements(), key=str)]
    for shape, side in differences[:SHOWN]:
        print(f"MISS  {name} shape: {side}: {describe(shape)}", flush=True)
    if len(differences) > SHOWN:
        print(f"MISS  {name} shape: {len(differences) - SHOWN} more differing shapes not listed", flush=True)
    report.misses += len(differences)
    return not differences


def compare_macro(report, name, first, second):
    print(f"comparing MACRO {name}", flush=True)
    keys = MACRO_KEYS + sorted((set(first["statements"]) | set(second["statements"])) - set(MACRO_KEYS))
    for key in keys:
        default = DEFAULTS.get(key, ["absent"])
        values = [" ; ".join(macro["statements"].get(key, default)) for macro in (first, second)]
        report.check(f"{name} {key}", values[0] == values[1],
                     values[0] if values[0] == values[1] else f"A {values[0]}, B {values[1]}")

    # Compare each pin present in both
    pins = sorted(set(first["pins"]) | set(second["pins"]))
    for pin in pins:
        if pin not in first["pins"] or pin not in second["pins"]:
            report.check(f"pin {pin}", False, f"only in {'A' if pin in first['pins'] else 'B'}")
            continue
        a, b = first["pins"][pin], second["pins"][pin]
        passed = True
        fields = [pin_fields(a), pin_fields(b)]
        for field in sorted(set(fields[0]) | set(fields[1])):
            values = [str(side.get(field, "absent")) for side in fields]
            if values[0] != values[1]:
                report.check(f"pin {pin} {field}", False, f"A {values[0]}, B {values[1]}")
                passed = False
        passed = compare_shapes(report, f"pin {pin}", a["shapes"], b["shapes"]) and passed
        if passed:
            shapes = sum(a["shapes"].values())
            report.check(f"pin {pin}", True, f"{a['direction']} {a['use']}, {a['ports']} port, shapes {shapes} match")

        # Antenna figures follow the cells behind the port, which the ECO may resize
        antennas = [{key: value for key, value in side["other"].items() if key.startswith("ANTENNA")}
                    for side in (a, b)]
        if antennas[0] != antennas[1]:
            print(f"NOTE  pin {pin}: antenna figures differ, not failed", flush=True)

    # Supply pins must be there and agree
    supplies = []
    for macro in (first, second):
        groups = []
        for use in ("POWER", "GROUND"):
            members = sorted(pin for pin, data in macro["pins"].items() if data["use"] == use)
            groups.append(f"{use} {' '.join(members) or 'none'}")
        supplies.append(", ".join(groups))
    report.check(f"{name} supply pins", supplies[0] == supplies[1] and "none" not in supplies[0],
                 supplies[0] if supplies[0] == supplies[1] else f"A ({supplies[0]}), B ({supplies[1]})")

    # Obstructions follow the routing inside the block, so a difference is reported, not failed
    only_first = sum((first["obs"] - second["obs"]).values())
    only_second = sum((second["obs"] - first["obs"]).values())
    if only_first or only_second:
        print(f"NOTE  {name} OBS: differs, {only_first} shapes only in A and {only_second} only in B, not failed",
              flush=True)
    else:
        print(f"NOTE  {name} OBS: same, {sum(first['obs'].values())} shapes", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", metavar="A.lef", help="abstract of one revision")
    parser.add_argument("second", metavar="B.lef", help="abstract of the other revision")
    arguments = parser.parse_args()

    report = Report()
    try:
        libraries = []
        for path in (arguments.first, arguments.second):
            print(f"reading {path}", flush=True)
            libraries.append(Reader(path).library())
            for name, macro in libraries[-1].items():
                print(f"{path}: MACRO {name} with {len(macro['pins'])} pins", flush=True)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"compare_lef: cannot compare: {error}", flush=True)
        return 2

    first, second = libraries
    report.check("macro names", set(first) == set(second),
                 f"A {' '.join(sorted(first))}, B {' '.join(sorted(second))}")

    # Pair a lone macro with a lone macro, so a renamed block is still compared
    if set(first) != set(second) and len(first) == 1 and len(second) == 1:
        pairs = [(f"{next(iter(first))}/{next(iter(second))}", *first.values(), *second.values())]
    else:
        pairs = [(name, first[name], second[name]) for name in sorted(set(first) & set(second))]
    for name, a, b in pairs:
        compare_macro(report, name, a, b)
    print(f"compare_lef: {len(pairs)} macro compared, {report.passes} items pass, {report.misses} misses",
          flush=True)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
