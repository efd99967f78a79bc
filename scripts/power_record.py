#!/usr/bin/env python3
"""Power record of a layout"""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader

VOLTS = 1.2
GROUPS = ("sequential", "clock", "combinational", "macro", "pad")
TSV_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
MISSING_ACTIVITY_LIMIT = 0.001
CLOCK_LIMIT = 0.05
SWITCHING_LIMIT = 0.05
GROUP_LIMIT = 0.01
PARTS = (
    ("register_pins", "Flop and SRAM clock pins"),
    ("leaf_wire", "Leaf wire"),
    ("leaf_driver_pins", "Input pins of the leaf drivers"),
    ("leaf_driver_cells", "Inside the leaf drivers"),
    ("gated_tree", "Gated tree above the leaves"),
    ("always_clocked", "Cells clocked every cycle"),
)
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"


class RecordError(Exception):
    pass


def progress(text):
    print(f"power_record: {text}", flush=True)


def need(path):
    if not path.is_file():
        raise RecordError(f"{path} not found")
    return path


def unit_of(name):
    depth = 0
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            return name[:position]
    return "(top level)"


def stem_of(name):
    stem = re.sub(r"\$_\w*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", stem)


# Read the sign-off figures
def read_report(run):
    path = need(run / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise RecordError(f"{path} holds no figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    wanted += [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise RecordError(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_power_log(run):
    path = need(run / "power" / "power.log")
    text = path.read_text()
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if "SCRIPT FINISHED" not in text or not pins:
        raise RecordError(f"{path} did not finish")
    unannotated = need(run / "power" / "unannotated.txt").read_text().split()
    return int(pins[1]), len(unannotated)


def read_clocks_log(run):
    path = need(run / "power" / "clocks.log")
    group_of, clocks = {}, {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in GROUPS:
            group_of[words[2]] = words[1]
        elif len(words) == 4 and words[0] == "CLOCK":
            clocks[words[1]] = (float(words[2]) * 1e9, int(words[3]))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif line.strip():
            raise RecordError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not finished or not clocks:
        raise RecordError(f"{path} did not finish or names no clock")
    return group_of, clocks


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    for column in TSV_COLUMNS:
        if column not in header:
            raise RecordError(f"{path} has no column {column}")
    index = {column: header.index(column) for column in TSV_COLUMNS}
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            instances[fields[index["instance"]]] = {
                "cell": fields[index["cell"]],
                "internal": float(fields[index["internal_w"]]),
                "switching": float(fields[index["switching_w"]]),
                "leakage": float(fields[index["leakage_w"]]),
                "total": float(fields[index["total_w"]]),
            }
        except ValueError:
            raise RecordError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not instances:
        raise RecordError(f"{path} lists no instance")
    return instances


# Read toggle rates by pin
def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    closed = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if closed or not line.strip():
            continue
        match = entry.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match[1])
            try:
                activity[name] = (float(match[2]), float(match[3]))
            except ValueError:
                raise RecordError(f"{path}:{number}: cannot read '{line[:80]}'")
        elif line.startswith("foreach {objects setter}"):
            closed = True
        else:
            raise RecordError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not closed:
        raise RecordError(f"{path} ends before the block that applies the activity, so it is cut short")
    return activity


# Read pin capacitance by cell
def read_liberty(paths):
    capacitance = {}
    opening = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    value = re.compile(r"^\s*(rise_|fall_)?capacitance\s*:\s*\"?([-\d.eE+]+)\"?\s*;")
    rise_or_fall = set()
    for path in paths:
        need(path)
        stack = []
        for line in path.read_text(errors="replace").splitlines():
            match = opening.match(line)
            if match:
                stack.append((match[1], match[2]))
                if "}" in line[match.end():]:
                    stack.pop()
                continue
            if line.strip().startswith("}"):
                if stack:
                    stack.pop()
                continue
            match = value.match(line)
            if match and len(stack) >= 2 and stack[-1][0] == "pin":
                cell = next((name for kind, name in stack if kind == "cell"), None)
                # Keep the larger of the rise and fall values, as the timer does for switching power
                if cell:
                    key = (cell, stack[-1][1])
                    farads = float(match[2]) * 1e-12
                    if match[1]:
                        capacitance[key] = max(farads, capacitance.get(key, 0.0) if key in rise_or_fall else 0.0)
                        rise_or_fall.add(key)
                    elif key not in rise_or_fall:
                        capacitance[key] = farads
            elif line.rstrip().endswith("{"):
                stack.append(("", ""))
    if not capacitance:
        raise RecordError(f"no pin capacitance read from {', '.join(map(str, paths))}")
    return capacitance


# Read wire capacitance by net
def read_spef(path, wanted):
    need(path)
    names, wire = {}, {}
    units = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
    scale = None
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * units.get(words[2].upper(), 0)
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                if name in wanted:
                    wire[name] = float(words[2]) * scale
            elif line.startswith("*") and not line.startswith("*D_") and len(line) > 1 and line[1].isdigit():
                key, _, name = line.rstrip("\n").partition(" ")
                names[key] = name.replace("\\", "")
    if not scale:
        raise RecordError(f"{path} has no capacitance unit")
    return wire


class ClockTree:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.cells = {}
        self.register_pins = []
        self.other_loads = []
        for source in sources:
            net = netlist.find(source)
            if (source, "input") not in netlist.port_nets.get(net, []):
                raise RecordError(f"clock {source} is no input port of the netlist")
            self._trace(net, source, None, 0, False)
        for name in self.cells:
            self._below(name)

    def output_net(self, instance):
        pins = self.netlist.cells[instance.cell]
        outputs = [net for pin, net in instance.pins.items() if pins[pin.split("[")[0]][0] == "output"]
        return self.netlist.find(outputs[0]) if outputs else None

    def _trace(self, net, source, driver, level, gated):
        stack = [(net, driver, level, gated)]
        while stack:
            net, driver, level, gated = stack.pop()
            for instance, pin in self.netlist.loads.get(net, []):
                buffer = netlist_reader.BUFFER.match(instance.cell) or netlist_reader.INVERTER.match(instance.cell)
                gate = netlist_reader.CLOCK_GATE.match(instance.cell) and pin == "CLK"
                if (buffer and pin == "A") or gate:
                    if instance.name in self.cells:
                        continue
                    output = self.output_net(instance)
                    self.cells[instance.name] = {
                        "instance": instance, "source": source, "level": level, "net": output,
                        "input": net, "driver": driver, "gate": bool(gate), "gated": gated,
                        "children": [], "registers": [],
                    }
                    if driver:
                        self.cells[driver]["children"].append(instance.name)
                    if output:
                        stack.append((output, instance.name, level + 1, gated or bool(gate)))
                elif pin.endswith("CLK") and (self.netlist.is_flop(instance) or self.netlist.is_sram(instance)):
                    self.register_pins.append((instance, pin, driver))
                    if driver:
                        self.cells[driver]["registers"].append((instance, pin))
                else:
                    self.other_loads.append((instance, pin, driver))

    def _below(self, name):
        cell = self.cells[name]
        if "downstream" not in cell:
            downstream = list(cell["registers"])
            for child in cell["children"]:
                downstream += self._below(child)
            cell["downstream"] = downstream
        return cell["downstream"]


def table(headers, rows, right=None):
    right = right if right is not None else [False] + [True] * (len(headers) - 1)
    text = [[str(field) for field in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    lines = []
    for number, row in enumerate(text):
        cells = [field.rjust(width) if right[column] else field.ljust(width)
                 for column, (field, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Power record of one sign-off power run")
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--json", required=True, type=Path)
    parser.add_argument("--liberty", type=Path, default=LIBERTY)
    parser.add_argument("--spef", type=Path)
    arguments = parser.parse_args()
    run = arguments.run
    if not run.is_dir():
        raise RecordError(f"run folder {run} not found")

    # Read the sign-off's own results
    progress(f"reading the power run in {run}")
    figures = read_report(run)
    power_pins, unannotated = read_power_log(run)
    group_of, clocks = read_clocks_log(run)
    instances = read_instances(run)
    progress(f"{len(instances)} instances in instances.tsv, {len(group_of)} in clock or sequential groups")
    activity = read_activity(run)
    progress(f"{len(activity)} pins and ports with activity")
    macro_libs = sorted((run / "power").glob("macro*.lib"))
    capacitance = read_liberty([arguments.liberty] + macro_libs)
    stdcells = {cell for cell, _ in capacitance}
    progress(f"pin capacitance of {len(stdcells)} cells from {arguments.liberty.name} and {len(macro_libs)} macro Liberty files")
    try:
        netlist = netlist_reader.Netlist(need(run / "layout" / "final.v"), netlist_reader.read_cell_pins())
    except netlist_reader.NetlistError as error:
        raise RecordError(str(error))
    progress(f"{len(netlist.instances)} instances in final.v")

    # Check the groups against the report
    macros = {name for name, row in instances.items()
              if row["cell"].startswith("RM_") or (name in netlist.instances and netlist.is_sram(netlist.instances[name]))}

    def group(name):
        return "macro" if name in macros else group_of.get(name, "combinational")

    sums = defaultdict(float)
    for name, row in instances.items():
        sums[group(name)] += row["total"]
        for kind in ("internal", "switching", "leakage"):
            sums[kind] += row[kind]
    total = sum(row["total"] for row in instances.values())
    if abs(total * 1e3 - figures["power_mw"]) > GROUP_LIMIT * figures["power_mw"]:
        raise RecordError(f"instances.tsv sums to {total * 1e3:.3f} mW, the report to {figures['power_mw']:.3f} mW")
    for name in GROUPS:
        reported = figures[f"{name}_power_mw"]
        if abs(sums[name] * 1e3 - reported) > GROUP_LIMIT * max(reported, 0.01 * figures["power_mw"]):
            raise RecordError(f"the {name} group of instances.tsv is {sums[name] * 1e3:.3f} mW, the report's {reported:.3f} mW")
    missing_instances = [name for name in netlist.instances if name not in instances]
    if missing_instances:
        raise RecordError(f"{len(missing_instances)} instances of final.v are not in instances.tsv (first {missing_instances[0]})")

    # Trace the clock network
    tree = ClockTree(netlist, list(clocks))
    wanted = {cell["net"] for cell in tree.cells.values() if cell["net"]}
    spef = arguments.spef or run / "parasitics" / "typ_1p20V_25C.spef"
    wire = read_spef(spef, wanted)
    progress(f"{len(tree.cells)} clock cells traced from {', '.join(clocks)}, {len(tree.register_pins)} register clock pins")
    missing_nets = sorted(wanted - wire.keys())
    if missing_nets:
        raise RecordError(f"{len(missing_nets)} clock nets are not in {spef.name} (first {missing_nets[0]})")

    looked_up, missing_pins = 0, []

    def rate(pin_name):
        nonlocal looked_up
        looked_up += 1
        if pin_name not in activity:
            missing_pins.append(pin_name)
            return None
        return activity[pin_name][0]

    def pin_capacitance(instance, pin):
        key = (instance.cell, pin)
        if key not in capacitance:
            raise RecordError(f"no capacitance for pin {pin} of {instance.cell} in the Liberty files")
        return capacitance[key]

    # Split each clock cell's power into parts
    parts = defaultdict(float)
    counts = defaultdict(int)
    capacitance_of = defaultdict(float)
    modeled, reported_switching = 0.0, 0.0
    worst = (0.0, None)
    leaf_power = {}
    for name, cell in tree.cells.items():
        instance = cell["instance"]
        row = instances[name]
        leaf = bool(cell["registers"])
        home = "leaf_driver_cells" if leaf else "gated_tree" if cell["gate"] or cell["gated"] else "always_clocked"
        cell["part"] = home
        counts[home] += 1
        parts[home] += row["internal"] + row["leakage"]
        loads = defaultdict(float)
        net = cell["net"]
        for load, pin in netlist.loads.get(net, []) if net else []:
            value = pin_capacitance(load, pin)
            if load.name in tree.cells and tree.cells[load.name]["input"] == net:
                loads["leaf_driver_pins" if tree.cells[load.name]["registers"] else home] += value
            elif (load, pin) in cell["registers"]:
                loads["register_pins"] += value
                if load.name not in macros:
                    capacitance_of["flop_pins"] += value
            else:
                loads[home] += value
                counts["other_loads"] += 1
        loads["leaf_wire" if leaf else home] += wire.get(net, 0.0)
        if leaf:
            capacitance_of["leaf_wire"] += wire.get(net, 0.0)
        net_capacitance = sum(loads.values())
        output_pin = next((pin for pin, value in instance.pins.items() if net and netlist.find(value) == net
                           and netlist.cells[instance.cell][pin.split('[')[0]][0] == "output"), None)
        toggles = rate(f"{name}.{output_pin}") if output_pin else None
        if toggles is not None:
            estimate = 0.5 * net_capacitance * VOLTS ** 2 * toggles
            modeled += estimate
            reported_switching += row["switching"]
            if abs(estimate - row["switching"]) > worst[0]:
                worst = (abs(estimate - row["switching"]), name, estimate, row["switching"])
        cell["always_clocked"] = row["internal"] + row["leakage"] if home == "always_clocked" else 0.0
        for part, value in loads.items():
            parts[part] += row["switching"] * value / net_capacitance if net_capacitance else 0.0
            if part == "always_clocked" and net_capacitance:
                cell["always_clocked"] += row["switching"] * value / net_capacitance
        if leaf:
            leaf_power[name] = row["internal"] + row["leakage"] + row["switching"]
        cell["mw"] = row["total"]

    if reported_switching and abs(modeled - reported_switching) > SWITCHING_LIMIT * reported_switching:
        raise RecordError(f"0.5 C V^2 f of the clock nets gives {modeled * 1e3:.3f} mW, instances.tsv {reported_switching * 1e3:.3f} mW")
    clock_group = {name for name in instances if group(name) == "clock"}
    untraced = sorted(clock_group - tree.cells.keys())
    outside = sorted(tree.cells.keys() - clock_group)
    untraced_power = sum(instances[name]["total"] for name in untraced)
    parts_sum = sum(parts[key] for key, _ in PARTS)
    reported_clock = figures["clock_power_mw"] * 1e-3
    if abs(parts_sum - reported_clock) > CLOCK_LIMIT * reported_clock:
        raise RecordError(f"the clock parts sum to {parts_sum * 1e3:.3f} mW, the report's clock group is {reported_clock * 1e3:.3f} mW "
                          f"({len(untraced)} clock-group cells, {untraced_power * 1e3:.3f} mW, are not reached from the clock ports)")

    # Estimate what enable gating would save
    flops = [instance for name, instance in netlist.instances.items() if netlist.is_flop(instance) and group(name) == "sequential"]
    leaf_of = {instance.name: driver for instance, pin, driver in tree.register_pins}
    register_capacitance = defaultdict(float)
    for instance, pin, driver in tree.register_pins:
        register_capacitance[driver] += pin_capacitance(instance, pin)
    held = []
    for instance in flops:
        output = "Q" if "Q" in instance.pins else "Q_N" if "Q_N" in instance.pins else "Q"
        clock_rate = rate(f"{instance.name}.CLK")
        value_rate = rate(f"{instance.name}.{output}")
        if clock_rate is None or value_rate is None:
            continue
        edges = clock_rate / 2
        changes = min(value_rate, edges)
        held_share = 1 - changes / edges if edges else 0.0
        driver = leaf_of.get(instance.name)
        leaf_part = 0.0
        if driver and register_capacitance[driver]:
            leaf_part = leaf_power[driver] * pin_capacitance(instance, "CLK") / register_capacitance[driver]
        saving = held_share * (instances[instance.name]["internal"] + leaf_part)
        held.append({"name": instance.name, "unit": unit_of(instance.name), "stem": stem_of(instance.name),
                     "edges": edges, "changes": changes, "saving": saving})
    missing_share = len(missing_pins) / looked_up if looked_up else 1.0
    progress(f"{len(missing_pins)} of {looked_up} pins looked up have no activity")
    if missing_share > MISSING_ACTIVITY_LIMIT:
        raise RecordError(f"{len(missing_pins)} of {looked_up} pins have no activity (first {missing_pins[0]}), "
                          f"more than {100 * MISSING_ACTIVITY_LIMIT:g}%")

    # Sum power by unit
    units = defaultdict(lambda: defaultdict(float))
    for name, row in instances.items():
        kind = group(name)
        if kind != "clock":
            units[unit_of(name)][kind] += row["total"]
    for name in clock_group:
        downstream = tree.cells[name]["downstream"] if name in tree.cells else []
        weights = defaultdict(float)
        for instance, pin in downstream:
            weights[unit_of(instance.name)] += pin_capacitance(instance, pin)
        whole = sum(weights.values())
        if not whole:
            units["(top level)"]["clock"] += instances[name]["total"]
        for unit, weight in weights.items():
            units[unit]["clock"] += instances[name]["total"] * weight / whole
    for instance in flops:
        units[unit_of(instance.name)]["flops"] += 1

    # Build the record
    period, _ = clocks.get("clk", next(iter(clocks.values())))
    workload_ns = figures["workload_ns"]
    record = {"run": str(run), "workload_ns": workload_ns, "workload_cycles": round(workload_ns / period),
              "groups_mw": {name: figures[f"{name}_power_mw"] for name in GROUPS},
              "power_mw": figures["power_mw"], "clock_slew_ps": figures.get("clock_slew_ps")}
    layout = need(run / "layout" / "final.def")
    digest = hashlib.sha256()
    with open(layout, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    record["layout_sha256"] = digest.hexdigest()
    lines = [f"Power record of {run}", "", f"Layout: final.def, sha256 {digest.hexdigest()[:8]}."]
    lines.append(f"Workload: {workload_ns / 1e3:.1f} us, {workload_ns / period:.0f} cycles of {next(iter(clocks))} at {period:.4f} ns, "
                 f"typical corner at {VOLTS} V. The sign-off annotated {power_pins - unannotated} of {power_pins} pins.")
    lines += ["", "Groups, as the sign-off reports them"]
    rows = [[name, f"{figures[f'{name}_power_mw']:.3f}", share(figures[f"{name}_power_mw"], figures["power_mw"])] for name in GROUPS]
    rows.append(["total", f"{figures['power_mw']:.3f}", "100.0%"])
    lines += table(["group", "mW", "share"], rows)
    lines += [""]
    rows = [[kind, f"{figures[f'{kind}_power_mw']:.3f}", share(figures[f"{kind}_power_mw"], figures["power_mw"])]
            for kind in ("internal", "switching", "leakage")]
    lines += table(["kind", "mW", "share"], rows)
    record["kinds_mw"] = {kind: figures[f"{kind}_power_mw"] for kind in ("internal", "switching", "leakage")}

    lines += ["", "Power by unit (clock cells are shared out by the register clock-pin capacitance below them)"]
    rows = []
    record["units"] = {}
    for unit in sorted(units, key=lambda unit: -sum(value for key, value in units[unit].items() if key != "flops")):
        values = units[unit]
        unit_total = sum(values[kind] for kind in GROUPS)
        rows.append([unit, int(values["flops"]), mw(values["sequential"]), mw(values["clock"]), mw(values["combinational"]),
                     mw(values["macro"]), mw(unit_total), share(unit_total, total)])
        record["units"][unit] = {"flops": int(values["flops"]), **{f"{kind}_mw": values[kind] * 1e3 for kind in GROUPS}}
    lines += table(["unit", "flops", "sequential", "clock", "combinational", "SRAM", "total mW", "share"], rows)

    gated_leaves = sum(1 for cell in tree.cells.values() if cell["registers"] and (cell["gated"] or cell["gate"]))
    ungated = [cell for cell in tree.cells.values() if not (cell["gated"] or cell["gate"])]
    ungated_power = sum(instances[cell["instance"].name]["total"] for cell in ungated)
    ungated_flops = sum(1 for cell in ungated for instance, _ in cell["registers"])
    mixed = sum(1 for cell in tree.cells.values() if cell["registers"] and cell["children"])
    by_source = defaultdict(lambda: [0, 0.0])
    for cell in tree.cells.values():
        if cell["part"] == "always_clocked":
            by_source[cell["source"]][0] += 1
            by_source[cell["source"]][1] += cell["always_clocked"]

    lines += ["", "Clock network by part"]
    rows = []
    for key, title in PARTS:
        note = ""
        if key == "register_pins":
            note = f"{capacitance_of['flop_pins'] * 1e12:.1f} pF of flop clock pins"
        elif key == "leaf_wire":
            note = f"{capacitance_of['leaf_wire'] * 1e12:.1f} pF"
        elif key in ("leaf_driver_cells", "gated_tree", "always_clocked"):
            note = f"{counts[key]} cells"
            if key == "always_clocked":
                note += " (" + ", ".join(f"{source} {count} cells {watts * 1e3:.3f} mW" for source, (count, watts) in sorted(by_source.items())) + ")"
        rows.append([title, mw(parts[key]), share(parts[key], parts_sum), note])
    rows.append(["Sum of the parts", mw(parts_sum), "100.0%", ""])
    rows.append(["Clock group of the report", f"{reported_clock * 1e3:.3f}", "", f"parts differ by {100 * (parts_sum / reported_clock - 1):+.1f}%"])
    lines += table(["part", "mW", "share", ""], rows, [False, True, True, False])
    lines += ["",
              f"Switching of the clock nets: 0.5 C V^2 f gives {modeled * 1e3:.3f} mW, instances.tsv {reported_switching * 1e3:.3f} mW "
              f"({100 * (modeled / reported_switching - 1):+.1f}%). Largest difference at {worst[1]} "
              f"({worst[2] * 1e6:.2f} against {worst[3] * 1e6:.2f} uW)." if worst[1] else "",
              f"Leaf drivers: {counts['leaf_driver_cells']} ({gated_leaves} behind a clock gate). "
              f"{mixed} of them also drive clock cells. Register clock pins: {len(tree.register_pins)}. "
              f"Other loads on clock nets: {counts['other_loads']}.",
              f"Clocked every cycle, with their leaves and nets: {len(ungated)} cells, {ungated_power * 1e3:.3f} mW, "
              f"driving {ungated_flops} register clock pins directly.",
              f"Clock-group cells not reached from the clock ports: {len(untraced)} ({untraced_power * 1e3:.3f} mW)"
              + (f", first {untraced[0]}" if untraced else "") + f". Traced cells outside the clock group: {len(outside)}.",
              "The switching of the clock port nets has no driving instance, so the sign-off counts it nowhere."]
    record["clock_parts_mw"] = {key: parts[key] * 1e3 for key, _ in PARTS}
    record["clock_parts_cells"] = {key: counts[key] for key in ("leaf_driver_cells", "gated_tree", "always_clocked")}
    record["flop_clock_pins_pf"] = capacitance_of["flop_pins"] * 1e12
    record["leaf_wire_pf"] = capacitance_of["leaf_wire"] * 1e12
    record["clock_parts_sum_mw"] = parts_sum * 1e3
    record["clock_cells"] = len(tree.cells)
    record["clock_switching_model_mw"] = modeled * 1e3
    record["clock_switching_tsv_mw"] = reported_switching * 1e3
    record["always_clocked"] = {"cells": len(ungated), "mw": ungated_power * 1e3, "register_pins": ungated_flops,
                                "above_leaves": {source: {"cells": count, "mw": watts * 1e3} for source, (count, watts) in by_source.items()}}

    lines += ["", "Clock network by master"]
    masters = defaultdict(lambda: [0, 0.0])
    for cell in tree.cells.values():
        masters[cell["instance"].cell][0] += 1
        masters[cell["instance"].cell][1] += cell["mw"]
    rows = [[master, count, mw(watts), share(watts, parts_sum)] for master, (count, watts) in sorted(masters.items(), key=lambda item: -item[1][1])]
    rows.append(["total", len(tree.cells), mw(sum(watts for _, watts in masters.values())), ""])
    lines += table(["master", "cells", "mW", "share"], rows)
    record["clock_masters"] = {master: {"cells": count, "mw": watts * 1e3} for master, (count, watts) in masters.items()}

    record["clock_levels"] = {}
    for source in clocks:
        lines += ["", f"Clock tree of {source} by level (level 0 is driven by the port)"]
        levels = defaultdict(lambda: defaultdict(int))
        for cell in tree.cells.values():
            if cell["source"] == source:
                levels[cell["level"]][cell["instance"].cell.replace("sg13g2_", "")] += 1
        rows = []
        for level in sorted(levels):
            names = ", ".join(f"{master} {count}" for master, count in sorted(levels[level].items(), key=lambda item: -item[1]))
            rows.append([level, sum(levels[level].values()), names])
        lines += table(["level", "cells", "masters"], rows, [True, True, False])
        record["clock_levels"][source] = {level: dict(masters) for level, masters in levels.items()}

    lines += [""]
    if "clock_slew_ps" in figures:
        lines.append(f"Clock-pin slew at the typical corner: {figures['clock_slew_ps']:.1f} ps.")
    else:
        lines.append("Clock-pin slew at the typical corner: not in this run's report.")

    lines += ["", "Flops clocked while their value holds, by unit",
              "A rising clock edge holds the value unless Q toggles, so the held share is 1 - (Q toggles) / (CLK toggles / 2). "
              "The saving of enable gating is estimated as the held share of the flop's own internal power and of its share "
              "(by clock-pin capacitance) of its leaf driver's power, the leaf net's switching included. "
              "It is an upper bound, because it counts no cost for the enable logic or the added clock gates."]
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_stem = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for flop in held:
        for bucket in (by_unit[flop["unit"]], by_stem[flop["stem"]]):
            bucket[0] += 1
            bucket[1] += flop["edges"]
            bucket[2] += flop["changes"]
            bucket[3] += flop["saving"]
    all_saving = sum(bucket[3] for bucket in by_unit.values())

    def held_rows(buckets, limit=None):
        rows = []
        for name, (count, edges, changes, saving) in sorted(buckets.items(), key=lambda item: -item[1][3])[:limit]:
            rows.append([name, count, f"{edges / 1e6:.1f}", f"{changes / 1e6:.2f}", share(edges - changes, edges), mw(saving)])
        return rows

    headers = ["unit", "flops", "edges M/s", "changes M/s", "held", "saving mW"]
    rows = held_rows(by_unit)
    edges_all = sum(bucket[1] for bucket in by_unit.values())
    changes_all = sum(bucket[2] for bucket in by_unit.values())
    rows.append(["total", len(held), f"{edges_all / 1e6:.1f}", f"{changes_all / 1e6:.2f}", share(edges_all - changes_all, edges_all), mw(all_saving)])
    lines += table(headers, rows)
    lines += ["", "Register groups with the largest saving"]
    lines += table(["register group"] + headers[1:], held_rows(by_stem, 10))
    record["held"] = {name: {"flops": count, "edges_per_s": edges, "changes_per_s": changes, "saving_mw": saving * 1e3}
                      for name, (count, edges, changes, saving) in by_unit.items()}
    record["held_top_groups"] = {row[0]: by_stem[row[0]][3] * 1e3 for row in held_rows(by_stem, 10)}
    record["missing_activity_pins"] = len(missing_pins)
    lines += ["", f"Pins without activity: {len(missing_pins)} of {looked_up} looked up (at most {100 * MISSING_ACTIVITY_LIMIT:g}% allowed)."]

    # Write the record
    for path in (arguments.out, arguments.json):
        path.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    arguments.json.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    progress(f"clock parts {parts_sum * 1e3:.3f} mW against the report's {reported_clock * 1e3:.3f} mW")
    progress(f"wrote {arguments.out} and {arguments.json}")


if __name__ == "__main__":
    try:
        main()
    except RecordError as error:
        print(f"power_record: FAIL: {error}", flush=True)
        sys.exit(1)
