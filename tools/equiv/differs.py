#!/usr/bin/env python3
"""Registers whose next state differs between a netlist and an RTL, from a finished job."""

import argparse
import json
import os
import re
import sys

POINTS = re.compile(r"diagnosis: points that differ, with registers paired by name or behaviour \((\d+)\): (.*)$")
UNPAIRED = re.compile(r"diagnosis: (\d+) points rest on registers without partner")


def reference_signal(reference, instance):
    # A register of the reference is a word; the point names one bit of it.
    block = re.search(r"\)\s+" + re.escape(instance) + r"\s*\((.*?)\);", reference, re.S)
    if not block:
        sys.exit(f"differs: no register {instance} in the reference")
    width = re.search(r"\.WIDTH\(32'd(\d+)\)", reference[max(0, block.start() - 200):block.start()])
    output = re.search(r"\.Q\(\\?(\S+?)\s*\)", block.group(1))
    if not output:
        sys.exit(f"differs: register {instance} of the reference has no plain output")
    return output.group(1), int(width.group(1)) if width else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the job's folder")
    parser.add_argument("--out", required=True, help="one register of the RTL a line")
    args = parser.parse_args()

    with open(os.path.join(args.dir, "exit_code")) as status:
        code = int(status.read().strip() or -1)
    if code != 1:
        sys.exit(f"differs: the job ended with exit {code}, not with a difference found")
    with open(os.path.join(args.dir, "report.json")) as source:
        report = json.load(source)
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"differs: verdict {report.get('verdict')}")

    points = None
    unpaired = 0
    with open(os.path.join(args.dir, "eqcheck.log")) as log:
        for line in log:
            found = POINTS.search(line.rstrip())
            if found:
                points = [point.strip() for point in found.group(2).split(",")]
                if len(points) != int(found.group(1)):
                    sys.exit(f"differs: {found.group(1)} points announced, {len(points)} read")
            found = UNPAIRED.search(line)
            if found:
                unpaired = int(found.group(1))
    if not points:
        sys.exit("differs: the log names no differing points")

    reference = None
    if os.path.isfile(os.path.join(args.dir, "in", "ref.v")):
        with open(os.path.join(args.dir, "in", "ref.v")) as source:
            reference = source.read()
    registers = []
    for point in points:
        # a register of a netlist by its instance, or a word of the reference by its cell
        named = re.fullmatch(r"(\S+?)\$_\w+:data", point)
        if named:
            registers.append(named.group(1))
            continue
        found = re.fullmatch(r"(_\d+_)(?:\[(\d+)\])?:data", point)
        if not found:
            sys.exit(f"differs: point {point} is not a register's next state")
        if reference is None:
            sys.exit(f"differs: point {point} names a register of a reference that the job has not")
        signal, width = reference_signal(reference, found.group(1))
        bit = found.group(2)
        registers.append(signal if width == 1 and bit is None else f"{signal}[{bit or 0}]")

    with open(args.out, "w") as out:
        out.write("\n".join(registers) + "\n")
    print(f"differs: {len(registers)} registers: {' '.join(registers)}"
          + (f"; {unpaired} points rest on unpaired registers and were not compared in full" if unpaired else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
