#!/usr/bin/env python3
"""Clock-gated flop share of ssw"""

import argparse
import sys
import time
from pathlib import Path

import netlist as nl

CLOCKS = ("clk", "pclk")


def log(message):
    print(f"clock_gating: {message}", flush=True)


def unit_of(name):
    parts = name.split(".")[:-1]
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "(top)"


def main():
    parser = argparse.ArgumentParser(description="Count the flops whose clock passes through a clock gate")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--top", default="ssw")
    parser.add_argument("--minimum", type=float, default=85.0, help="lowest share in percent")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    started = time.time()
    try:
        netlist = nl.Netlist(args.netlist, nl.read_cell_pins(), args.top)
    except (OSError, nl.NetlistError) as error:
        log(f"FAIL: {error}")
        return 1
    log(f"read {args.netlist}: {len(netlist.instances)} instances in {time.time() - started:.1f} s")

    # Trace every flop and SRAM clock pin back to a port
    memo = {}
    units = {}
    problems = []
    sram_lines = []
    gates_used = set()
    for instance in sorted(netlist.instances.values(), key=lambda item: item.name):
        if netlist.is_sram(instance):
            port, gates, problem = netlist.clock_source(instance.pins.get("A_CLK", "1'bx"), memo)
            sram_lines.append(f"{instance.name}: {port or problem}, {len(gates)} gates ({', '.join(gates) or 'none'})")
            continue
        if not netlist.is_flop(instance):
            continue
        port, gates, problem = netlist.clock_source(instance.pins.get("CLK", "1'bx"), memo)
        if problem or port not in CLOCKS:
            problems.append(f"{instance.name}: clock {problem or 'from port ' + str(port)}")
            continue
        counts = units.setdefault(unit_of(instance.name), [0, 0])
        counts[0] += 1
        if gates:
            counts[1] += 1
            gates_used.update(gates)

    # Report by unit
    flops = sum(counts[0] for counts in units.values())
    gated = sum(counts[1] for counts in units.values())
    lines = [f"{'unit':<20} {'flops':>7} {'gated':>7} {'share':>7}"]
    for unit, (total, behind) in sorted(units.items()):
        lines.append(f"{unit:<20} {total:7d} {behind:7d} {100.0 * behind / total:6.1f}%")
    share = 100.0 * gated / flops if flops else 0.0
    lines.append(f"{'all':<20} {flops:7d} {gated:7d} {share:6.1f}%")
    lines.append(f"clock gates driving flops: {len(gates_used)}")
    lines.extend(f"sram {line}" for line in sram_lines)
    lines.extend(f"untraced {line}" for line in problems)
    for line in lines:
        log(line)

    failed = False
    if not flops:
        log("FAIL: no flop found")
        failed = True
    if problems:
        log(f"FAIL: {len(problems)} flops have a clock that does not trace to clk or pclk")
        failed = True
    if flops and share < args.minimum:
        log(f"FAIL: {share:.1f}% of flops are behind a clock gate, below {args.minimum:.0f}%")
        failed = True
    if not failed:
        log(f"PASS: {share:.1f}% of flops are behind a clock gate, at least {args.minimum:.0f}%")
    lines.append(f"{'FAIL' if failed else 'PASS'} clock_gated_share {share:.1f}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
