"""Flat gate-level netlist reader"""

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
CELL_SIMULATION = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
]
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(.)",
    re.S,
)


class NetlistError(Exception):
    pass


def read_cell_pins(paths=CELL_MODELS):
    """Pin directions and bus widths of every module in the kit models"""
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);")
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"cell model {path} not found")
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words and words[0] == "module":
                module = re.split(r"[\s(#;]", line.strip()[len("module"):].strip())[0]
                cells[module] = {}
                continue
            if words and words[0] == "endmodule":
                module = None
                continue
            match = declaration.match(line)
            if module and match:
                width = 1
                if match.group(2):
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1
                for name in match.group(5).split(","):
                    name = name.strip()
                    if name:
                        cells[module][name] = (match.group(1), width)
    if not cells:
        raise NetlistError("no cell models read")
    return cells


def constant_bits(text):
    """Bits of a sized constant, most significant first"""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_xXzZ]+)", text)
    if not match:
        raise NetlistError(f"cannot read constant {text}")
    size, base, digits = match.groups()
    digits = digits.replace("_", "")
    base = base.lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d.lower() * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d.lower() * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Instance:
    def __init__(self, name, cell, start):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.start = start
        self.end = start


class Netlist:
    def __init__(self, path, cells, top=None):
        self.path = Path(path)
        self.cells = cells
        self.text = self.path.read_text(errors="replace")
        self.instances = {}
        self.ports = {}
        self.ranges = {}
        self.parent = {}
        self.top = None
        self._parse(top)
        self._connect()

    # Net aliases
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastindex
            if kind is None:
                continue
            value = match.group(kind)
            if kind == 1:
                yield ("name", value[1:], match.start())
            elif kind == 2:
                yield ("const", value, match.start())
            elif kind == 3:
                yield ("name", value, match.start())
            elif kind == 4:
                yield ("number", value, match.start())
            else:
                yield ("symbol", value, match.start())

    def _parse(self, wanted_top):
        tokens = list(self._tokens())
        position = 0
        found = False
        while position < len(tokens):
            kind, value, _ = tokens[position]
            if kind == "name" and value == "module":
                name = tokens[position + 1][1]
                if wanted_top is None or name == wanted_top:
                    self.top = name
                    position = self._parse_module(tokens, position + 2)
                    found = True
                    break
            position += 1
        if not found:
            raise NetlistError(f"no module {wanted_top or ''} in {self.path}")

    def _expect(self, tokens, position, value):
        if position >= len(tokens) or tokens[position][1] != value:
            got = tokens[position][1] if position < len(tokens) else "end of file"
            raise NetlistError(f"{self.path}: expected '{value}', found '{got}'")
        return position + 1

    def _range(self, tokens, position):
        if tokens[position][1] != "[":
            return None, position
        msb = int(tokens[position + 1][1])
        position = self._expect(tokens, position + 2, ":")
        lsb = int(tokens[position][1])
        position = self._expect(tokens, position + 1, "]")
        return (msb, lsb), position

    def _bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _expression(self, tokens, position):
        """Bits of a connection, most significant first"""
        kind, value, _ = tokens[position]
        if value == "{":
            bits = []
            position += 1
            while tokens[position][1] != "}":
                part, position = self._expression(tokens, position)
                bits.extend(part)
                if tokens[position][1] == ",":
                    position += 1
            return bits, position + 1
        if kind == "const":
            return constant_bits(value), position + 1
        if kind == "name":
            if tokens[position + 1][1] == "[":
                index = tokens[position + 2][1]
                if tokens[position + 3][1] == ":":
                    msb = int(index)
                    lsb = int(tokens[position + 4][1])
                    position = self._expect(tokens, position + 5, "]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)], position
                position = self._expect(tokens, position + 3, "]")
                return [f"{value}[{index}]"], position
            return self._bits_of(value), position + 1
        if value == ")":
            return [], position
        raise NetlistError(f"{self.path}: cannot read connection at '{value}'")

    def _parse_module(self, tokens, position):
        while tokens[position][1] != ";":
            position += 1
        position += 1
        while True:
            if position >= len(tokens):
                raise NetlistError(f"{self.path}: module {self.top} has no end")
            kind, value, start = tokens[position]
            if value == "endmodule":
                return position + 1
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                span, position = self._range(tokens, position)
                names = []
                while tokens[position][1] != ";":
                    if tokens[position][0] == "name":
                        names.append(tokens[position][1])
                    position += 1
                for name in names:
                    if span:
                        self.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        for bit in self._bits_of(name):
                            self.ports[bit] = value
                position += 1
                continue
            if value == "assign":
                left, position = self._expression(tokens, position + 1)
                position = self._expect(tokens, position, "=")
                right, position = self._expression(tokens, position)
                position = self._expect(tokens, position, ";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assignment of unequal widths near '{left[0]}'")
                for target, source in zip(left, right):
                    self.union(source, target)
                continue
            if kind == "name" and tokens[position + 1][0] == "name":
                position = self._parse_instance(tokens, position)
                continue
            raise NetlistError(f"{self.path}: cannot read statement at '{value}'")

    def _parse_instance(self, tokens, position):
        cell = tokens[position][1]
        name = tokens[position + 1][1]
        instance = Instance(name, cell, tokens[position][2])
        if cell not in self.cells:
            raise NetlistError(f"{self.path}: instance {name} of unknown cell {cell}")
        pins = self.cells[cell]
        position = self._expect(tokens, position + 2, "(")
        while tokens[position][1] != ")":
            position = self._expect(tokens, position, ".")
            pin = tokens[position][1]
            position = self._expect(tokens, position + 1, "(")
            bits, position = self._expression(tokens, position)
            position = self._expect(tokens, position, ")")
            if pin not in pins:
                raise NetlistError(f"{self.path}: cell {cell} has no pin {pin} ({name})")
            width = pins[pin][1]
            if bits and len(bits) != width:
                raise NetlistError(f"{self.path}: pin {name}/{pin} takes {width} bits, given {len(bits)}")
            if width == 1:
                if bits:
                    instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    instance.pins[f"{pin}[{width - 1 - index}]"] = bit
            if tokens[position][1] == ",":
                position += 1
        position = self._expect(tokens, position + 1, ";")
        instance.end = tokens[position - 1][2] + 1
        self.instances[name] = instance
        return position

    def _connect(self):
        self.loads = {}
        self.drivers = {}
        for instance in self.instances.values():
            pins = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                root = self.find(net)
                direction = pins[pin.split("[")[0]][0]
                if direction == "output":
                    self.drivers.setdefault(root, []).append((instance, pin))
                else:
                    self.loads.setdefault(root, []).append((instance, pin))
        self.port_nets = {}
        for port, direction in self.ports.items():
            self.port_nets.setdefault(self.find(port), []).append((port, direction))

    def is_scan_flop(self, instance):
        pins = self.cells[instance.cell]
        return "SCD" in pins and "SCE" in pins and "CLK" in pins

    def is_flop(self, instance):
        pins = self.cells[instance.cell]
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and not CLOCK_GATE.match(instance.cell)

    def is_sram(self, instance):
        return "A_CLK" in self.cells[instance.cell]

    def clock_source(self, net, memo=None):
        """Port and clock gates behind a clock net, through buffers and inverters"""
        if memo is None:
            memo = {}
        root = self.find(net)
        if root in memo:
            return memo[root]
        memo[root] = (None, (), "loop")
        for port, direction in self.port_nets.get(root, []):
            if direction == "input":
                memo[root] = (port, (), None)
                return memo[root]
        drivers = self.drivers.get(root, [])
        if len(drivers) != 1:
            result = (None, (), "undriven" if not drivers else "driven more than once")
        else:
            instance, _ = drivers[0]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                result = self.clock_source(instance.pins.get("A", "1'bx"), memo)
            elif CLOCK_GATE.match(instance.cell):
                port, gates, problem = self.clock_source(instance.pins.get("CLK", "1'bx"), memo)
                result = (port, gates + (instance.name,), problem)
            else:
                result = (None, (), f"driven by {instance.cell} {instance.name}")
        memo[root] = result
        return result
