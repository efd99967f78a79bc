#!/usr/bin/env python3
"""Idle power of ssw against full load"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

import netlist as nl
import vcd_windows

WRAPPER = Path(__file__).with_name("idle_power_tb.sv")
POWER_SCRIPT = Path(__file__).with_name("window_power.tcl")
TOP = "idle_power_tb"
WINDOWS = ["busy", "idle"]


class CheckError(Exception):
    pass


def log(message):
    print(f"idle_power: {message}", flush=True)


def run(command, log_path, time_limit, what, env=None):
    """Run one tool command into a log and return its exit status"""
    started = time.time()
    try:
        with open(log_path, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=time_limit, env=env).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {time_limit} s")
    except OSError as error:
        raise CheckError(f"cannot start {what}: {error}")
    log(f"{what} took {time.time() - started:.0f} s, exit {status}, log {log_path}")
    return status


def figures(text):
    """FIGURE lines of a bench log"""
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M)}


def simulate(name, sources, top, plusargs, simulator, folder, seed, time_limit):
    """Run the workload on one view and return its log text"""
    folder.mkdir(parents=True, exist_ok=True)
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"{source} not found")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", top, "--seed", str(seed), "+test=workload"] + plusargs
    sim_log = folder / "simulation.log"
    status = run(command, sim_log, time_limit, f"the {name} workload")
    text = sim_log.read_text(errors="replace")
    if status != 0 or not re.search(r"^BENCH PASS", text, re.M):
        print(text[-3000:])
        raise CheckError(f"the {name} workload did not pass")
    return text


def main():
    parser = argparse.ArgumentParser(description="Measure standard-cell power when idle against full load")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the file list, top, seed and plusargs are added")
    parser.add_argument("--sta", required=True, help="OpenROAD command, to which the script is added")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--period-ns", help="core clock period of both simulations, else the testbench's own")
    parser.add_argument("--busy-first", type=int, default=10, help="position result that opens the full-load window")
    parser.add_argument("--busy-last", type=int, default=30, help="position result that closes it")
    parser.add_argument("--maximum", type=float, default=12.0, help="highest idle share of full load in percent")
    parser.add_argument("--edit", help="Tcl applied after the idle activity is read")
    parser.add_argument("--reuse", help="folder of an earlier run whose windows are taken")
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        windows_file = out / "windows.json"
        if args.reuse:
            # Take the windows of an earlier run
            earlier = Path(args.reuse)
            files = [earlier / f"{name}_activity.txt" for name in WINDOWS]
            if not (earlier / "windows.json").is_file() or not all(path.is_file() for path in files):
                raise CheckError(f"no earlier windows in {earlier}")
            windows = json.loads((earlier / "windows.json").read_text())
            for path in files:
                shutil.copy(path, out / path.name)
            log(f"reusing the windows of {earlier}")
        else:
            # Find the idle stretch on RTL
            config = json.loads(Path(args.design).read_text())
            bench = config["bench"]
            rtl = nl.CELL_SIMULATION + nl.SRAM_MODELS + config["files"] + bench["files"]
            period = [f"+period_ns={args.period_ns}"] if args.period_ns else []
            text = simulate("RTL", rtl, bench["top"], period, args.simulator, out / "rtl", args.seed, args.time_limit)
            rtl_figures = figures(text)
            if "idle_start_ns" not in rtl_figures or "idle_end_ns" not in rtl_figures:
                raise CheckError("the RTL workload printed no idle stretch")
            idle = (rtl_figures["idle_start_ns"], rtl_figures["idle_end_ns"])
            log(f"idle stretch {idle[0]} to {idle[1]} ns")

            # Dump both windows from the routed netlist
            vcd = out / "gate" / "windows.vcd"
            gate = nl.CELL_SIMULATION + nl.SRAM_MODELS + [args.netlist] + bench["files"] + [WRAPPER]
            plusargs = [f"+vcd={vcd}", f"+busy_first={args.busy_first}", f"+busy_last={args.busy_last}",
                        f"+idle_start_ns={idle[0]}", f"+idle_end_ns={idle[1]}"] + period
            text = simulate("netlist", gate, TOP, plusargs, args.simulator, out / "gate", args.seed, args.time_limit)
            gate_figures = figures(text)
            if (gate_figures.get("idle_start_ns"), gate_figures.get("idle_end_ns")) != idle:
                raise CheckError(f"the netlist's idle stretch {gate_figures.get('idle_start_ns')} to "
                                 f"{gate_figures.get('idle_end_ns')} ns differs from the RTL's")
            for line in re.findall(r"^WINDOW .*$", text, re.M):
                log(line.lower())

            # Count the toggles and high time of every net in each window
            count_started = time.time()
            windows = {}
            for name, (begin, end, unit, activity) in vcd_windows.measure(vcd, WINDOWS).items():
                windows[name] = {"start_ns": begin * unit * 1e9, "end_ns": end * unit * 1e9}
                toggles = sum(count for count, _ in activity.values())
                lines = [f"duration_s {(end - begin) * unit:.9e}"]
                lines += [f"{{{bit}}} {count} {high * unit:.9e}" for bit, (count, high) in sorted(activity.items())]
                (out / f"{name}_activity.txt").write_text("\n".join(lines) + "\n")
                log(f"{name} window {windows[name]['start_ns']:.3f} to {windows[name]['end_ns']:.3f} ns, "
                    f"{len(activity)} nets, {toggles} toggles")
            log(f"counted the dump in {time.time() - count_started:.0f} s")
            windows_file.write_text(json.dumps(windows, indent=2) + "\n")
            vcd.unlink()

        # Measure each window
        env = dict(os.environ, MEASURE_DEF=str(args.def_file), MEASURE_OUT=str(out),
                   MEASURE_WINDOWS=" ".join(WINDOWS), MEASURE_EDIT=args.edit or "")
        command = shlex.split(args.sta) + [str(POWER_SCRIPT)]
        (out / "window_power.txt").unlink(missing_ok=True)
        status = run(command, out / "window_power.log", args.time_limit, "the power run", env)
        text = (out / "window_power.log").read_text(errors="replace")
        for line in text.splitlines():
            if line.startswith("window_power:"):
                log(line[len("window_power: "):])
        report = out / "window_power.txt"
        report_text = report.read_text() if report.is_file() and status == 0 else ""
        power = {name: float(value) for name, value in re.findall(r"^(\w+) standard cells (\S+) W", report_text, re.M)}
        if status != 0 or any(name not in power for name in WINDOWS):
            print(text[-3000:])
            raise CheckError("the power run gave no figure for every window")
    except (OSError, KeyError, ValueError, CheckError, vcd_windows.VcdError) as error:
        log(f"FAIL: {error}")
        return 1

    # Judge idle against full load
    if power["busy"] <= 0.0:
        log("FAIL: full-load power is not above zero")
        return 1
    ratio = 100.0 * power["idle"] / power["busy"]
    busy = windows["busy"]
    idle = windows["idle"]
    lines = [
        f"full load: position results {args.busy_first} to {args.busy_last}, "
        f"{busy['start_ns']:.3f} to {busy['end_ns']:.3f} ns, standard cells {1e3 * power['busy']:.4f} mW",
        f"idle: {idle['start_ns']:.3f} to {idle['end_ns']:.3f} ns, standard cells {1e3 * power['idle']:.4f} mW",
        f"idle over full load: {ratio:.2f}%",
    ]
    (out / "idle_power.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        log(line)
    log(f"done in {time.time() - started:.0f} s")
    if ratio > args.maximum:
        log(f"FAIL: idle takes {ratio:.2f}% of full-load power, limit {args.maximum:.1f}%")
        return 1
    log(f"PASS: idle takes {ratio:.2f}% of full-load power, limit {args.maximum:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
