#!/usr/bin/env python3
"""Four-state reset check of ssw"""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

import netlist as nl

TESTBENCH = Path(__file__).with_name("reset_xcheck_tb.sv")
TOP = "reset_xcheck_tb"


class CheckError(Exception):
    pass


def log(message):
    print(f"reset_xcheck: {message}", flush=True)


def rtl_sources(design, patch, out):
    """RTL files of design.json, or patched copies of them"""
    config = json.loads(Path(design).read_text())
    if config.get("inc"):
        raise CheckError("design.json lists include folders, which this check does not pass on")
    files = [Path(name) for name in config.get("files", [])]
    if not files:
        raise CheckError("design.json lists no RTL files")
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    if not patch:
        return files

    # Apply the patch to a copy, because the case must never touch rtl/
    copy = out / "rtl_copy"
    if copy.exists():
        shutil.rmtree(copy)
    for path in files:
        (copy / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, copy / path)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        log(f"patch: {line}")
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stderr.strip() or 'see above'}")
    return [copy / path for path in files]


def simulate(name, design_sources, simulator, out, seed, time_limit):
    """Run the testbench on one view and count its unknown outputs"""
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    sources = nl.CELL_SIMULATION + nl.SRAM_MODELS + list(design_sources) + [TESTBENCH]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"{source} not found")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))

    started = time.time()
    sim_log = folder / "simulation.log"
    command = shlex.split(simulator) + [str(file_list), TOP, str(seed)]
    try:
        with open(sim_log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=time_limit).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {name} simulation ran past {time_limit} s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator: {error}")
    log(f"{name}: simulation took {time.time() - started:.1f} s, exit {status}, log {sim_log}")

    unknown = []
    summary = None
    for line in sim_log.read_text(errors="replace").splitlines():
        if not line.strip().startswith(f"{TOP}:"):
            continue
        log(f"{name}: {line.strip()[len(TOP) + 2:]}")
        match = re.match(r"\s*\S+: (\S+) is ([01xzXZ]+) at (\d+) ps", line)
        if match:
            unknown.append(match.group(1))
        if "did not end" in line:
            unknown.append("an APB read")
        match = re.match(r"\s*\S+: done, (\d+) samples, (\d+) outputs unknown", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    if status != 0 or summary is None:
        print(sim_log.read_text(errors="replace")[-3000:])
        raise CheckError(f"the {name} simulation did not run to its end")
    samples, count = summary
    if samples == 0:
        raise CheckError(f"the {name} simulation sampled no output")
    return samples, count, unknown


def main():
    parser = argparse.ArgumentParser(description="Check that no output of ssw is unknown after reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="gate-level netlist to check as well")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--simulator", required=True, help="command that runs a file list")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for each simulation")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failures = 0
    report = []
    try:
        # Check the RTL
        views = [("rtl", rtl_sources(args.design, args.patch, out))]

        # Check the netlist, when one is given
        if args.netlist:
            if not Path(args.netlist).is_file():
                raise CheckError(f"{args.netlist} not found")
            views.append(("netlist", [Path(args.netlist)]))

        for name, sources in views:
            log(f"{name}: simulating {len(sources)} files")
            samples, count, unknown = simulate(name, sources, args.simulator, out, args.seed, args.time_limit)
            verdict = "FAIL" if count else "PASS"
            detail = f" ({', '.join(unknown)})" if unknown else ""
            line = f"{name} {verdict}: {count} outputs unknown in {samples} samples{detail}"
            report.append(line)
            log(line)
            failures += count > 0
    except (OSError, CheckError, json.JSONDecodeError) as error:
        log(f"FAIL: {error}")
        return 1

    (out / "reset_xcheck.txt").write_text("\n".join(report) + "\n")
    log(f"{'FAIL' if failures else 'PASS'}: {len(report) - failures} of {len(report)} views clean, "
        f"{time.time() - started:.1f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
