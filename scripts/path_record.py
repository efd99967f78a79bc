#!/usr/bin/env python3
"""Worst paths by class of a sign-off run"""

import argparse
import re
import sys
import time
from pathlib import Path

import netlist as nl

CORNER_ROLES = ("slow", "typ", "fast")
CLASSES = ("SRAM read", "SRAM input", "port", "clock crossing", "scan", "reset", "register to register")
SIDES = {"max": "setup", "min": "hold"}

SRAM_PIN = re.compile(r"^u_\w*ram\w*\.u_macro/")
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")
RESET_PORTS = {"rst_n", "presetn"}
# The core reset sequencer and the APB reset synchronizer. The bridge's core
# flag samples rst_n as data, so its paths count as register to register.
RESET_UNITS = ("u_core_reset.", "u_apb_reset.")

UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.eE+-]+)\s+(\S+)$")
PORT_DELAY = re.compile(r"^set_(?:input|output)_delay\s.*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]\s*$")


class RecordError(Exception):
    pass


def log(message):
    print(f"path_record: {message}", flush=True)


class Corner:
    def __init__(self, mode, name, folder):
        self.mode = mode
        self.name = name
        self.folder = folder
        self.rows = []
        self.worst = {}
        self.sinks = {}
        self.ports = set()
        self.port_clocks = {}
        self.hold_uncertainty = {}


def read_table(corner, root):
    path = corner.folder / "sta.tsv"
    where = path.relative_to(root)
    if not path.is_file():
        raise RecordError(f"{where} is missing")
    ended = False
    with path.open(errors="replace") as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in SIDES:
                    raise RecordError(f"{where} line {number}: cannot read slack row {line.strip()!r}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise RecordError(f"{where} line {number}: cannot read slack {fields[4]!r}") from None
                if not fields[5] or not fields[6]:
                    raise RecordError(f"{where} line {number}: slack row without endpoint or startpoint")
                corner.rows.append((fields[1], fields[2], slack, fields[5], fields[6]))
            elif kind == "worst":
                try:
                    corner.worst[fields[1]] = float(fields[2])
                except (IndexError, ValueError):
                    raise RecordError(f"{where} line {number}: cannot read worst row {line.strip()!r}") from None
            elif kind == "sink":
                if len(fields) != 4:
                    raise RecordError(f"{where} line {number}: cannot read sink row {line.strip()!r}")
                corner.sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "port":
                if len(fields) < 3:
                    raise RecordError(f"{where} line {number}: cannot read port row {line.strip()!r}")
                corner.ports.add(fields[1])
            elif kind == "end":
                ended = True
    if not ended:
        raise RecordError(f"{where} ends early, without its end row")
    for side, check in SIDES.items():
        slacks = [slack for row_side, _, slack, _, _ in corner.rows if row_side == side]
        if not slacks:
            raise RecordError(f"{where} holds no {check} rows")
        if side not in corner.worst:
            raise RecordError(f"{where} holds no worst {check} slack")
        # The rows must reach the worst slack that the timer itself gave
        if abs(min(slacks) - corner.worst[side]) > 1e-6:
            raise RecordError(f"{where}: worst {check} row {min(slacks):.6f} ns, timer's worst {corner.worst[side]:.6f} ns")
    if not corner.sinks:
        raise RecordError(f"{where} holds no clock sinks")


def read_constraints(corner, root):
    path = corner.folder / "effective.sdc"
    where = path.relative_to(root)
    if not path.is_file():
        raise RecordError(f"{where} is missing")
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("set_clock_uncertainty"):
            match = UNCERTAINTY.match(line)
            if not match:
                raise RecordError(f"{where} line {number}: cannot read uncertainty {line.strip()!r}")
            if match.group(1) == "hold":
                corner.hold_uncertainty[match.group(3)] = float(match.group(2))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = PORT_DELAY.match(line)
            if match:
                corner.port_clocks.setdefault(match.group(2), set()).add(match.group(1))
    if not corner.hold_uncertainty:
        raise RecordError(f"{where} sets no hold uncertainty")


def find_corners(root, modes):
    if not root.is_dir():
        raise RecordError(f"no sign-off folder {root}")
    corners = []
    for mode in modes:
        folder = root / "timing" / mode
        if not folder.is_dir():
            raise RecordError(f"mode {mode} is missing: no {folder.relative_to(root)}")
        for role in CORNER_ROLES:
            found = sorted(path for path in folder.glob(f"{role}_*") if path.is_dir())
            if len(found) != 1:
                raise RecordError(f"mode {mode}: {len(found)} {role} corners in {folder.relative_to(root)}, not 1")
            corners.append(Corner(mode, found[0].name, found[0]))
    return corners


# Flops take their clock from the sinks, ports from their delays, and SRAMs
# and clock gates from a trace through the final netlist
class Clocks:
    def __init__(self, root):
        self.root = root
        self.netlist = None
        self.traced = {}

    def trace(self, instance):
        if self.netlist is None:
            path = self.root / "layout" / "final.v"
            started = time.time()
            try:
                self.netlist = nl.Netlist(path, nl.read_cell_pins(), "ssw")
            except (OSError, nl.NetlistError) as error:
                raise RecordError(f"cannot read the final netlist: {error}") from None
            log(f"read {path.relative_to(self.root)}: {len(self.netlist.instances)} instances "
                f"in {time.time() - started:.1f} s")
        if instance not in self.traced:
            cell = self.netlist.instances.get(instance)
            clock = None
            if cell is not None:
                pin = "A_CLK" if self.netlist.is_sram(cell) else "CLK"
                if pin in cell.pins:
                    clock = self.netlist.clock_source(cell.pins[pin])[0]
            self.traced[instance] = clock
        return self.traced[instance]

    def of(self, corner, pin):
        if "/" not in pin:
            clocks = corner.port_clocks.get(pin, set())
            return next(iter(clocks)) if len(clocks) == 1 else None
        instance = pin.rsplit("/", 1)[0]
        if instance in corner.sinks:
            return corner.sinks[instance]
        return self.trace(instance)


def classify(corner, clocks, role, end, start):
    for pin in (start, end):
        if "/" not in pin and pin not in corner.ports:
            raise RecordError(f"{corner.mode} {corner.name}: {pin} is neither a pin nor a port")
    end_pin = end.rsplit("/", 1)[-1]
    if end_pin == "SCD" or SCAN_PORT.match(start) or SCAN_PORT.match(end):
        return "scan"
    if role in ("recovery", "removal") or end_pin == "RESET_B" or start in RESET_PORTS or start.startswith(RESET_UNITS):
        return "reset"
    if SRAM_PIN.match(start):
        return "SRAM read"
    if SRAM_PIN.match(end):
        return "SRAM input"
    start_clock = clocks.of(corner, start)
    end_clock = clocks.of(corner, end)
    if start_clock and end_clock and start_clock != end_clock:
        return "clock crossing"
    if "/" not in start or "/" not in end:
        return "port"
    return "register to register"


def summarize(corner, clocks):
    """Worst rows of each class and side, one per endpoint"""
    classes = {}
    for side, role, slack, end, start in corner.rows:
        group = classes.setdefault((SIDES[side], classify(corner, clocks, role, end, start)), {})
        if end not in group or slack < group[end][0]:
            group[end] = (slack, start, role)
    return {key: sorted((slack, end, start, role) for end, (slack, start, role) in group.items())
            for key, group in classes.items()}


def class_table(summary, check, count, write, detail):
    write(f"  {'class':<22}{'endpoints':>10}{'worst (ns)':>12}")
    for name in CLASSES:
        paths = summary.get((check, name), [])
        if not paths:
            write(f"  {name:<22}{0:>10}{'no path':>12}")
            continue
        write(f"  {name:<22}{len(paths):>10}{paths[0][0]:>+12.3f}")
    if not detail:
        return
    for name in CLASSES:
        for slack, end, start, role in summary.get((check, name), [])[:count]:
            write(f"    {name:<22}{slack:+.3f}  {role:<13} {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold paths of a sign-off run by class")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--modes", default="func,shift", help="modes, comma-separated")
    parser.add_argument("--count", type=int, default=3, help="paths listed per class")
    parser.add_argument("--hold-uncertainty", type=float, default=0.060, help="hold uncertainty of the what-if in ns")
    parser.add_argument("--thin", type=float, default=0.100, help="hold slack in ns below which an endpoint counts as thin")
    parser.add_argument("--out", help="file for a copy of the record")
    args = parser.parse_args()

    lines = []

    def write(text):
        print(text, flush=True)
        lines.append(text)

    # Read every corner before printing, so that a fault prints no partial record
    root = Path(args.run)
    try:
        corners = find_corners(root, [mode for mode in args.modes.split(",") if mode])
        for corner in corners:
            started = time.time()
            read_table(corner, root)
            read_constraints(corner, root)
            log(f"read {corner.mode} {corner.name}: {len(corner.rows)} slack rows in {time.time() - started:.1f} s")

        # Check that the base hold uncertainty is one value on every clock
        bases = {value for corner in corners for value in corner.hold_uncertainty.values()}
        if len(bases) != 1:
            raise RecordError(f"hold uncertainty differs between clocks or corners: {sorted(bases)}")
        base = bases.pop()
        step = args.hold_uncertainty - base

        clocks = Clocks(root)
        summaries = {(corner.mode, corner.name): summarize(corner, clocks) for corner in corners}
    except RecordError as error:
        log(f"FAIL: {error}")
        return 1

    # Worst paths, setup led by the slow corner and hold by the fast one
    for mode in dict.fromkeys(corner.mode for corner in corners):
        in_mode = [corner for corner in corners if corner.mode == mode]
        for check, lead in (("setup", "slow"), ("hold", "fast")):
            for corner in sorted(in_mode, key=lambda item: not item.name.startswith(lead)):
                worst = corner.worst["max" if check == "setup" else "min"]
                write(f"== {mode} {check}, {corner.name}, worst {worst:+.3f} ns")
                class_table(summaries[(mode, corner.name)], check, args.count, write, corner.name.startswith(lead))

    # Hold with the raised uncertainty
    write(f"== hold what-if: uncertainty {base:.3f} ns as read from every effective.sdc, raised to "
          f"{args.hold_uncertainty:.3f} ns")
    write(f"   Every hold, removal and output hold slack is taken {step:.3f} ns lower, because the "
          f"uncertainty subtracts directly from the required time and no derate scales it.")
    thin = f"under {args.thin * 1000:.0f} ps"
    write(f"  {'mode':<7}{'corner':<17}{'class':<22}{'endpoints':>10}{'worst now':>11}{'worst then':>12}"
          f"{'negative':>10}{thin:>14}")
    for corner in corners:
        summary = summaries[(corner.mode, corner.name)]
        for name in CLASSES:
            paths = summary.get(("hold", name), [])
            if not paths:
                continue
            negative = sum(1 for slack, _, _, _ in paths if slack - step < 0)
            thin_count = sum(1 for slack, _, _, _ in paths if slack - step < args.thin)
            write(f"  {corner.mode:<7}{corner.name:<17}{name:<22}{len(paths):>10}{paths[0][0]:>+11.3f}"
                  f"{paths[0][0] - step:>+12.3f}{negative:>10}{thin_count:>14}")

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
        log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
