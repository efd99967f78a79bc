#!/usr/bin/env python3
"""Scan shift check of the stitched ssw"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import netlist as nl

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
HEAD = "1100" * 4
TAIL = "1011"
TESTBENCH = Path(__file__).with_name("scan_shift_tb.sv")
AND_GATE = re.compile(r"^sg13g2_and2_\d+$")


class ChainError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def pattern(chain):
    # Put the chain number in the marker so that two chains swapped at their
    # ports cannot pass, and end on a one so that a short chain shows zeros.
    return HEAD + "1" + format(chain, "03b") + TAIL


def shifts_are_distinct(bits):
    for shift in range(1, len(bits)):
        early = bits[shift:] + "0" * shift
        if early == bits:
            return False
    return True


def follow(netlist, net, parity):
    """Scan loads reached from a net through buffers and inverters"""
    found = []
    pending = [(netlist.find(net), parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, direction in netlist.port_nets.get(net, []):
            if direction == "output" and port.startswith("scan_out["):
                found.append(("port", port, parity))
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SCD" and netlist.is_scan_flop(instance):
                found.append(("flop", instance, parity))
            elif pin == "A" and nl.BUFFER.match(instance.cell):
                pending.append((netlist.find(instance.pins.get("X", "1'bx")), parity))
            elif pin == "A" and nl.INVERTER.match(instance.cell):
                pending.append((netlist.find(instance.pins.get("Y", "1'bx")), parity ^ 1))
            elif pin in ("A", "B") and AND_GATE.match(instance.cell):
                # Pass the output gate only when its other input is scan_en, which holds it open in shift
                other = instance.pins.get("B" if pin == "A" else "A", "1'bx")
                source, _, problem = netlist.clock_source(other)
                if source == "scan_en" and not problem:
                    pending.append((netlist.find(instance.pins.get("X", "1'bx")), parity))
    return found


def trace(netlist, chain):
    """Flops from scan_in[chain] to scan_out[chain] and the parity at the end"""
    flops = []
    visited = set()
    outputs = [(f"scan_in[{chain}]", 0)]
    while True:
        found = []
        for net, parity in outputs:
            found.extend(follow(netlist, net, parity))
        if not found:
            raise ChainError(f"ends after {len(flops)} flops without reaching scan_out[{chain}]")
        if len(found) > 1:
            names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
            raise ChainError(f"branches after {len(flops)} flops, to {names}")
        kind, target, parity = found[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise ChainError(f"reaches {target} after {len(flops)} flops")
            return flops, parity
        if target.name in visited:
            raise ChainError(f"loops back to {target.name}")
        visited.add(target.name)
        flops.append(target)
        outputs = []
        if "Q" in target.pins:
            outputs.append((target.pins["Q"], parity))
        if "Q_N" in target.pins:
            outputs.append((target.pins["Q_N"], parity ^ 1))


def check_clocks(netlist, chain, flops):
    memo = {}
    for flop in flops:
        port, _, problem = netlist.clock_source(flop.pins.get("CLK", "1'bx"), memo)
        if problem:
            raise ChainError(f"flop {flop.name} has a clock that is {problem}")
        if port != CHAIN_CLOCKS[chain]:
            raise ChainError(f"flop {flop.name} is clocked from {port}, not {CHAIN_CLOCKS[chain]}")


def trace_all(netlist):
    chains, parities, errors = {}, {}, {}
    for chain in range(CHAINS):
        try:
            flops, parity = trace(netlist, chain)
            if not flops:
                raise ChainError("holds no flop")
            check_clocks(netlist, chain, flops)
            chains[chain] = flops
            parities[chain] = parity
        except ChainError as error:
            errors[chain] = str(error)
    return chains, parities, errors


def apply_edits(netlist, chains, case, edited_path):
    """Reconnect pins of chain flops, as a case file lists them"""
    text = netlist.text
    changes = []
    for number, line in enumerate(Path(case).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise ChainError(f"{case}:{number}: expected 'CHAIN FLOP PIN NET', found '{line}'")
        chain, position, pin, net = int(words[0]), int(words[1]), words[2], words[3]
        flops = chains.get(chain)
        if not flops or position < 1 or position > len(flops):
            raise ChainError(f"{case}:{number}: chain {chain} has no flop {position}")
        flop = flops[position - 1]
        statement = text[flop.start:flop.end]
        changed, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), f".{pin}({net})", statement)
        if count != 1:
            raise ChainError(f"{case}:{number}: flop {flop.name} has no pin {pin}")
        changes.append((flop.start, flop.end, changed))
        log(f"edit: chain {chain} flop {position} ({flop.name}) pin {pin} now on {net}")
    if not changes:
        raise ChainError(f"{case} lists no edit")
    for start, end, changed in sorted(changes, reverse=True):
        text = text[:start] + changed + text[end:]
    edited_path.write_text(text)
    log(f"wrote the edited netlist {edited_path}")


def write_package(path, lengths, parities):
    width = len(pattern(0))
    lines = [
        "package scan_chains_pkg;",
        f"    localparam int CHAINS = {CHAINS};",
        f"    localparam int PATTERN_BITS = {width};",
        "    localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(length) for length in lengths),
        "    localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(str(parity) for parity in parities),
        "    localparam logic [PATTERN_BITS-1:0] PATTERN [CHAINS] = '{%s};"
        % ", ".join(f"{width}'b{pattern(chain)}" for chain in range(CHAINS)),
        "endpackage",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--top", default="ssw")
    parser.add_argument("--simulator", required=True, help="command that runs a file list")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--edit", help="case file of pins to reconnect in a copy of the netlist")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    for chain in range(CHAINS):
        if not shifts_are_distinct(pattern(chain)):
            log(f"FAIL: the pattern of chain {chain} repeats within itself")
            return 1

    # Read the netlist and the kit's pin directions
    try:
        cells = nl.read_cell_pins()
        netlist = nl.Netlist(args.netlist, cells, args.top)
    except (OSError, nl.NetlistError) as error:
        log(f"FAIL: {error}")
        return 1
    log(f"read {args.netlist}: {len(netlist.instances)} instances in {time.time() - started:.1f} s")

    # Trace each chain through the netlist
    chains, parities, errors = trace_all(netlist)

    # Apply the case edits to a copy
    if args.edit:
        edited = out / "edited_netlist.v"
        try:
            apply_edits(netlist, chains, args.edit, edited)
            netlist = nl.Netlist(edited, cells, args.top)
        except (OSError, ChainError, nl.NetlistError) as error:
            log(f"FAIL: {error}")
            return 1
        chains, parities, errors = trace_all(netlist)

    scan_flops = sum(1 for instance in netlist.instances.values() if netlist.is_scan_flop(instance))
    for chain in range(CHAINS):
        if chain in chains:
            inverted = ", inverted" if parities[chain] else ""
            log(f"chain {chain} on {CHAIN_CLOCKS[chain]}: {len(chains[chain])} flops{inverted}")
        else:
            log(f"chain {chain} on {CHAIN_CLOCKS[chain]}: {errors[chain]}")
    stitched = sum(len(flops) for flops in chains.values())
    log(f"{stitched} of {scan_flops} scan flops are on a traced chain")

    # Build the file list
    package = out / "scan_chains_pkg.sv"
    lengths = [len(chains[chain]) if chain in chains else 0 for chain in range(CHAINS)]
    write_package(package, lengths, [parities.get(chain, 0) for chain in range(CHAINS)])
    file_list = out / "files.f"
    sources = nl.CELL_SIMULATION + nl.SRAM_MODELS + [Path(netlist.path), package, TESTBENCH]
    for source in sources:
        if not Path(source).is_file():
            log(f"FAIL: {source} not found")
            return 1
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))

    # Shift the patterns
    results = {}
    if chains:
        command = shlex.split(args.simulator) + [str(file_list), "scan_shift_tb", args.seed]
        log(f"simulating {max(lengths) + len(pattern(0))} shift cycles")
        simulation_start = time.time()
        sim_log = out / "simulation.log"
        try:
            with open(sim_log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.time_limit).returncode
        except subprocess.TimeoutExpired:
            log(f"FAIL: the simulation ran past {args.time_limit} s")
            return 1
        except OSError as error:
            log(f"FAIL: cannot start the simulator: {error}")
            return 1
        finished = False
        for line in sim_log.read_text(errors="replace").splitlines():
            match = re.match(r"\s*scan_shift_tb: chain (\d+) length (\d+) matched (\d+) of (\d+)(.*)$", line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)),
                                                int(match.group(4)), match.group(5).strip())
            elif re.match(r"\s*scan_shift_tb: done", line):
                finished = True
        log(f"simulation took {time.time() - simulation_start:.1f} s, exit {status}, log {sim_log}")
        if status != 0 or not finished:
            print(sim_log.read_text(errors="replace")[-3000:])
            log("FAIL: the simulation did not run to its end")
            return 1

    # Report each chain
    report = []
    failures = 0
    for chain in range(CHAINS):
        if chain not in chains:
            verdict = f"chain {chain} length - FAIL ({errors[chain]})"
        elif chain not in results:
            verdict = f"chain {chain} length {lengths[chain]} FAIL (no result from the simulation)"
        else:
            length, matched, total, detail = results[chain]
            passed = length == lengths[chain] and matched == total and total == len(pattern(chain))
            verdict = f"chain {chain} length {length} {'PASS' if passed else 'FAIL'}"
            if not passed:
                verdict += f" ({matched} of {total} bits at scan_out {detail})"
        failures += "FAIL" in verdict
        report.append(verdict)
        log(verdict)
    (out / "scan_shift.txt").write_text("\n".join(report) + "\n")
    log(f"{'FAIL' if failures else 'PASS'}: {CHAINS - failures} of {CHAINS} chains shift, "
        f"{time.time() - started:.1f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
