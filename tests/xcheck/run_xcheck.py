#!/usr/bin/env python3
"""Runs the four-state reset bench on the RTL or on netlists, and judges its log."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_scan import Cells, NetlistError, read_netlist, wrappers  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hha_xcheck_tb.sv")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
RESULT = re.compile(r"^XCHECK RESULT core_samples (\d+) apb_samples (\d+) records (\d+) unknowns (\d+)$")
MIN_CORE_SAMPLES = 300


def modules_in(path):
    with open(path) as source:
        return set(MODULE.findall(source.read()))


def sources(args):
    """File list: kit models, RTL not replaced by a netlist, macro models, netlists, bench."""
    model_files = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    spare = os.path.join(args.cells, "empty.v")
    if not model_files or not os.path.isfile(spare):
        raise NetlistError(f"{args.cells}: no cell models")
    files = model_files + [spare]
    for path in args.models + args.netlist:
        if not os.path.isfile(path):
            raise NetlistError(f"{path}: not found")

    replaced = set()
    used = set()
    cells = Cells(model_files + [spare])
    for path in args.netlist:
        modules = read_netlist(path)
        replaced.update(modules)
        for module in modules.values():
            used.update(cell for cell, _, _ in module.instances)

    if args.design:
        with open(args.design) as design:
            rtl = json.load(design)["files"]
        for path in rtl:
            if not os.path.isfile(path):
                raise NetlistError(f"{path}: not found")
            defined = modules_in(path)
            if defined & replaced:
                if not defined <= replaced:
                    raise NetlistError(f"{path}: only part of its modules come from a netlist")
                continue
            files.append(path)

    files += args.models
    if args.netlist:
        generated = os.path.join(args.out, "cells_by_flavour.v")
        with open(generated, "w") as output:
            output.write(wrappers(cells, used))
        files.append(generated)
        files += args.netlist
    files.append(BENCH)
    return files


def judge(log):
    problems = []
    result = None
    passed = False
    for line in log.splitlines():
        line = line.strip()
        if not line.startswith("XCHECK"):
            continue
        match = RESULT.match(line)
        if match:
            result = [int(group) for group in match.groups()]
        elif line == "XCHECK PASS":
            passed = True
        elif re.match(r"XCHECK (UNKNOWN|STUCK|TIMEOUT|FAIL)", line):
            problems.append(line)
        else:
            problems.append(f"unread line: {line}")
    if result is None:
        problems.append("no result line")
    else:
        core_samples, apb_samples, records, unknowns = result
        print(f"{core_samples} core and {apb_samples} APB samples, {records} records, {unknowns} unknown")
        if core_samples < MIN_CORE_SAMPLES or apb_samples == 0:
            problems.append(f"only {core_samples} core and {apb_samples} APB samples")
        if unknowns or records == 0:
            problems.append(f"{unknowns} unknown samples, {records} records")
    if not passed:
        problems.append("no pass line")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", help="design description whose RTL files are read")
    parser.add_argument("--netlist", action="append", default=[], help="netlists that replace RTL modules")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {log}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.monotonic()
    problems = []
    try:
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as output:
            output.write("\n".join(os.path.abspath(path) for path in sources(args)) + "\n")
        log_path = os.path.join(args.out, "simulation.log")
        command = args.simulate.format(files=files, top="hha_xcheck_tb", log=log_path)
        try:
            run = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"simulation ran past {args.timeout} s")
        except OSError as error:
            raise NetlistError(f"simulator did not start: {error}")
        with open(log_path, "w") as log:
            log.write(run.stdout + run.stderr)
        if run.returncode != 0:
            problems.append(f"simulator exited {run.returncode}, see {log_path}")
        problems += judge(run.stdout + run.stderr)
    except NetlistError as error:
        problems.append(str(error))

    print(f"{args.name}: {time.monotonic() - started:.1f} s")
    for problem in problems[:30]:
        print(f"FAIL {problem}")
    print(f"{args.name}: reset check {'failed' if problems else 'passed'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
