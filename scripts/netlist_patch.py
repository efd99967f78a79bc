#!/usr/bin/env python3
# Connection patch of a flat netlist

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FANOUT_LIMIT = 8

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"^[ \t]*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign"}


class PatchError(Exception):
    pass


class Library:
    """Pin directions and functions of the cells, from Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        for line in open(path):
            text = line.strip()
            found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if found:
                cell = found.group(1)
                pin = None
                self.cells[cell] = {}
                continue
            found = re.match(r'(pin|bus)\s*\(\s*"?(\w+)(\[[\d:]+\])?"?\s*\)', text)
            if found and cell:
                pin = found.group(2)
                self.cells[cell].setdefault(pin, {})
                continue
            found = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
            if found and cell and pin:
                self.cells[cell][pin].setdefault(found.group(1), found.group(2).strip())

    def direction(self, master, pin):
        if master not in self.cells:
            raise PatchError(f"cell {master} is in no Liberty file")
        pin = pin.split("[")[0]
        if pin not in self.cells[master]:
            raise PatchError(f"cell {master} has no pin {pin}")
        return self.cells[master][pin].get("direction", "input")

    def function(self, master, pin):
        return self.cells.get(master, {}).get(pin, {}).get("function")


def database_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat structural Verilog module, named as the layout database names it."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.instances = {}
        self.order = []
        self.ports = {}
        self.buses = set()
        self.nets = set()
        self.new_nets = []
        self.touched = set()

        # Read the declarations
        for found in DECLARATION.finditer(self.text):
            kind, rng, high, low, name = found.groups()
            name = database_name(name)
            if rng:
                self.buses.add(name)
                first, last = sorted((int(high), int(low)))
                bits = [f"{name}[{bit}]" for bit in range(first, last + 1)]
            else:
                bits = [name]
            for bit in bits:
                self.nets.add(bit)
                if kind != "wire":
                    self.ports[bit] = kind

        # Read the cells, keeping the order of their pins
        for found in STATEMENT.finditer(self.text):
            master = found.group(1)
            if master in NOT_CELLS:
                continue
            name = database_name(found.group(2))
            pins = []
            for connection in CONNECTION.finditer(found.group(3)):
                pin, value = connection.groups()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [database_name(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins.append([f"{pin}[{len(bits) - 1 - index}]", bit])
                else:
                    pins.append([pin, database_name(value)])
            if name in self.instances:
                raise PatchError(f"instance {name} is defined twice in {path}")
            self.instances[name] = {"master": master, "pins": pins, "span": found.span()}
            self.order.append(name)

    def pin_net(self, instance, pin):
        for entry in self.instances[instance]["pins"]:
            if entry[0] == pin:
                return entry[1]
        return None

    def connectivity(self, library):
        drivers = defaultdict(list)
        loads = defaultdict(list)
        for port, kind in self.ports.items():
            (drivers if kind == "input" else loads)[port].append(("", port))
        for name, instance in self.instances.items():
            for pin, net in instance["pins"]:
                if net is None:
                    continue
                if library.direction(instance["master"], pin) == "output":
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))
        return drivers, loads

    def verilog_name(self, name):
        if SIMPLE_NAME.match(name):
            return name
        bus = re.match(r"([A-Za-z_][\w$]*)\[(\d+)\]$", name)
        if bus and bus.group(1) in self.buses:
            return name
        return "\\" + name + " "

    def statement(self, name):
        instance = self.instances[name]
        pins = [f".{pin}({self.verilog_name(net)})" for pin, net in instance["pins"] if net is not None]
        return f" {instance['master']} {self.verilog_name(name)} (" + ",\n    ".join(pins) + ");"

    def write(self, path):
        pieces = []
        position = 0
        first_cell = min((self.instances[name]["span"][0] for name in self.order), default=len(self.text))
        for name in sorted(self.touched, key=lambda item: self.instances[item]["span"][0]):
            start, end = self.instances[name]["span"]
            if position <= first_cell < start:
                pieces.append(self.text[position:first_cell])
                pieces.append(self.declarations())
                position = first_cell
            pieces.append(self.text[position:start])
            pieces.append(self.statement(name))
            position = end
        if position <= first_cell:
            pieces.append(self.text[position:first_cell])
            pieces.append(self.declarations())
            position = first_cell
        pieces.append(self.text[position:])
        Path(path).write_text("".join(pieces))

    def declarations(self):
        return "".join(f" wire {self.verilog_name(net)};\n" for net in self.new_nets)


def read_patch(path):
    commands = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if words:
            commands.append((number, words))
    return commands


def apply_patch(netlist, library, commands, fanout_limit=FANOUT_LIMIT):
    """Apply the commands in order and check each one, then the nets they touched."""
    errors = []
    opened = {}
    nets_touched = set()
    counts = defaultdict(int)

    for number, words in commands:
        where = f"line {number}"
        operation = words[0]
        try:
            if operation == "create_net" and len(words) == 2:
                net = words[1]
                if net in netlist.nets:
                    raise PatchError(f"net {net} exists already")
                netlist.nets.add(net)
                netlist.new_nets.append(net)
                nets_touched.add(net)
            elif operation == "disconnect" and len(words) == 3:
                instance, pin = words[1:]
                if instance not in netlist.instances:
                    raise PatchError(f"no instance {instance}")
                cell = netlist.instances[instance]
                library.direction(cell["master"], pin)
                net = netlist.pin_net(instance, pin)
                if net is None:
                    raise PatchError(f"pin {instance} {pin} is not connected")
                for entry in cell["pins"]:
                    if entry[0] == pin:
                        entry[1] = None
                opened[(instance, pin)] = (number, net)
                netlist.touched.add(instance)
                nets_touched.add(net)
            elif operation == "connect" and len(words) == 4:
                instance, pin, net = words[1:]
                if instance not in netlist.instances:
                    raise PatchError(f"no instance {instance}")
                cell = netlist.instances[instance]
                library.direction(cell["master"], pin)
                if net not in netlist.nets:
                    raise PatchError(f"no net {net}")
                present = netlist.pin_net(instance, pin)
                if present is not None:
                    raise PatchError(f"pin {instance} {pin} is still on net {present}")
                for entry in cell["pins"]:
                    if entry[0] == pin:
                        entry[1] = net
                        break
                else:
                    cell["pins"].append([pin, net])
                opened.pop((instance, pin), None)
                netlist.touched.add(instance)
                nets_touched.add(net)
            else:
                raise PatchError(f"cannot read '{' '.join(words)}'")
            counts[operation] += 1
        except PatchError as error:
            errors.append(f"{where}: {error}")

    # Every input left open must have been connected again
    for (instance, pin), (number, net) in opened.items():
        master = netlist.instances[instance]["master"]
        if library.direction(master, pin) != "output":
            errors.append(f"line {number}: input {instance} {pin} taken off {net} and left open")

    # Check each touched net: one driver, some load, at most the fanout limit
    drivers, loads = netlist.connectivity(library)
    notes = []
    for net in sorted(nets_touched):
        driver_count = len(drivers.get(net, []))
        load_count = len(loads.get(net, []))
        if driver_count != 1:
            errors.append(f"net {net} has {driver_count} drivers")
        if load_count > fanout_limit:
            errors.append(f"net {net} has {load_count} loads, over the limit of {fanout_limit}")
        if load_count == 0:
            if net in netlist.new_nets:
                errors.append(f"new net {net} has no load")
            else:
                notes.append(f"net {net} is left without loads")
    return counts, nets_touched, errors, notes


def main():
    parser = argparse.ArgumentParser(description="Apply a connection patch to a flat netlist and check it.")
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--fanout-limit", type=int, default=FANOUT_LIMIT)
    arguments = parser.parse_args()

    print(f"netlist patch: reading {arguments.netlist}")
    library = Library(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    commands = read_patch(arguments.patch)
    print(f"netlist patch: {len(netlist.instances)} cells, {len(commands)} lines in {arguments.patch}")

    counts, nets, errors, notes = apply_patch(netlist, library, commands, arguments.fanout_limit)
    print(f"netlist patch: {counts['create_net']} nets created, {counts['disconnect']} pins disconnected, "
          f"{counts['connect']} pins connected, on {len(netlist.touched)} cells and {len(nets)} nets")
    for note in notes:
        print(f"netlist patch: note: {note}")
    for error in errors:
        print(f"netlist patch: error: {error}")
    if errors:
        print(f"netlist patch: FAIL, {len(errors)} errors, nothing written")
        sys.exit(1)

    netlist.write(arguments.output)
    print(f"netlist patch: {arguments.output} written")


if __name__ == "__main__":
    main()
