#!/usr/bin/env python3
# Equivalence job inputs and results

import argparse
import json
import re
import sys
from pathlib import Path

# Findings of the reference after which an x of the RTL may take any value
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def remove_outputs(source, target, ports):
    text = Path(source).read_text()

    # Drop the ports from the module header
    opening = text.index("(")
    closing = text.index(");", opening)
    names = [name.strip() for name in text[opening + 1:closing].split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: port {port} not found in the header of {source}")
        names.remove(port)
    text = text[:opening + 1] + ",\n    ".join(names) + text[closing:]

    # Keep each port's net as a plain wire, so that its drivers stay legal
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"equiv: output {port} not declared in {source}")

    Path(target).write_text(text)
    print(f"equiv: {target} written without {', '.join(ports)}")


def read_case(case):
    fields = {}
    for line in Path(case).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, value = line.partition(" ")
            fields[key] = value.split()
    return fields


def invert_input(source, target, case):
    fields = read_case(case)
    register = fields["register"][0]
    pin = fields["pin"][0]
    inverter, inverter_in, inverter_out = fields["inverter"]
    text = Path(source).read_text()

    # Find the register's cell, named as in the RTL with a type suffix
    cell_pattern = re.compile(r"^(\s*\w+\s+\\?" + re.escape(register) + r"(\$\S*)?\s*\()(.*?)\);", re.M | re.S)
    cells = list(cell_pattern.finditer(text))
    if len(cells) != 1:
        sys.exit(f"equiv: {len(cells)} cells match register {register} in {source}")
    cell = cells[0]

    # Route the pin's net through an inverter
    connection = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
    found = connection.search(cell.group(3))
    if not found:
        sys.exit(f"equiv: register {register} has no pin {pin}")
    net = found.group(1).strip()

    # Keep the space that ends an escaped name
    if net.startswith("\\"):
        net += " "
    body = connection.sub(f".{pin}(equiv_fault_net)", cell.group(3), count=1)
    inserted = (f" wire equiv_fault_net;\n"
                f" {inverter} equiv_fault (.{inverter_in}({net}),\n    .{inverter_out}(equiv_fault_net));\n")
    text = text[:cell.start()] + inserted + cell.group(1) + body + ");" + text[cell.end():]

    Path(target).write_text(text)
    print(f"equiv: {target} written with pin {pin} of {register} inverted")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def golden_x(findings):
    kinds = {line.split()[0] for line in Path(findings).read_text().splitlines() if line.strip()}
    named = sorted(kinds.intersection(X_FINDINGS))
    if named:
        print(f"equiv: the reference holds {', '.join(named)}, so an x of the RTL may take any value")
        return "dont_care"
    return "free"


# Compare clock gates as cells, although the hints offer them as enables,
# because the proof holds without that assumption and then claims more.
def write_job(arguments):
    constants = ", ".join(f"{name}: 0" for name in arguments.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, arguments.reference + '.boxes'])}",
        f"  - {quoted([arguments.netlist, arguments.reference + '.boxes'])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "mode: replace",
        "coarse_cells: true",
        f"golden_x: {golden_x(arguments.findings)}",
        f"clock: {quoted(arguments.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted([arguments.hints])}",
        f"report_json: '{arguments.report}'",
        f"log_file: '{arguments.log}'",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
    ]
    Path(arguments.job).write_text("\n".join(lines) + "\n")
    print(f"equiv: {arguments.job} written")


def summarize(report_file, status):
    if not Path(report_file).exists():
        print(f"equiv: no report written (exit {status}), nothing was proved")
        return
    report = json.loads(Path(report_file).read_text())
    golden, candidate = report["designs"]
    points = golden["compare_points"]
    counted = report["counted"]
    comparison = report["comparison"]

    # Report what was compared
    print(f"equiv: verdict {report['verdict']} (exit {report['exit_code']}) "
          f"in {report['resources']['wall_s']:.0f} s, peak {report['resources']['peak_rss_mb']} MB")
    print(f"equiv: {comparison['compare_points_compared']} of {points['collected']} compare points compared "
          f"({points['top_outputs']} outputs, {points['other']} macro pins, {points['sequential_inputs']} register inputs)")
    print(f"equiv: registers {counted['stores'][0]} in the RTL, {counted['stores'][1]} in the netlist")
    for assumption in report["assumes"]:
        print(f"equiv: assumed {assumption}")

    # Report what stayed unproved
    for design in (golden, candidate):
        points = design["compare_points"]
        skipped = sum(points["skipped"].values())
        unproved = points["open"] + points["agreed_open"] + points["broken"] + points["one_sided"] + skipped
        if unproved:
            print(f"equiv: {design['role']}: {points['open']} open, {points['agreed_open']} agreed open, "
                  f"{points['broken']} broken, {points['one_sided']} one-sided, {skipped} skipped compare points")
    for difference in comparison["differences"][:16]:
        print(f"equiv: difference at {difference['golden']} of the RTL, {difference['candidate']} of the netlist, "
              f"in frame {difference.get('frames', '?')}")
    if report["why"]:
        print(f"equiv: no proof because {report['why']}")
    for reason in report["reasons"]:
        objects = ", ".join(str(item) for item in reason.get("objects", [])[:8])
        print(f"equiv: unproved: {reason.get('code', '')} {reason.get('detail', '')} {objects}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--remove-port", action="append", required=True)

    fault = commands.add_parser("fault")
    fault.add_argument("source")
    fault.add_argument("target")
    fault.add_argument("case")

    job = commands.add_parser("job")
    job.add_argument("job")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--findings", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints", required=True)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("--threads", type=int, default=4)

    summary = commands.add_parser("summary")
    summary.add_argument("report")
    summary.add_argument("status", type=int)

    arguments = parser.parse_args()
    if arguments.command == "netlist":
        remove_outputs(arguments.source, arguments.target, arguments.remove_port)
    elif arguments.command == "fault":
        invert_input(arguments.source, arguments.target, arguments.case)
    elif arguments.command == "job":
        write_job(arguments)
    else:
        summarize(arguments.report, arguments.status)


if __name__ == "__main__":
    main()
