#!/usr/bin/env python3
"""Timing, changed instances and SLVT share of every B0 round, against A0, in one table."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_slvt import INSTANCE, KEYWORDS, statements  # noqa: E402

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
KINDS = ("vt_swap", "resized", "buffer", "removed")
REPORT_TIMING = re.compile(
    r"^(before|after) (func|shift) (slow|fast) (setup|hold) wns_ps (-?[\d.]+) tns_ps (-?[\d.]+)$")
REPORT_PERIOD = re.compile(r"^level (\S+) round (\d+) from \S+ period_ps ([\d.]+)\b")
REPORT_OTHER = re.compile(r"^(changed|slvt|kept|nets_rerouted|router_violations) ")

# the columns of timing: setup at the slow corner and hold at the fast one, in both modes
TIMING = [("func", "slow", "setup"), ("func", "fast", "hold"),
          ("shift", "slow", "setup"), ("shift", "fast", "hold")]
CORNER_NAMES = {"slow": "ss", "fast": "ff"}


class RoundError(Exception):
    pass


def instances(path):
    """Instance name to cell name, without fillers, taps and decaps."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise RoundError(str(error))
    found = {}
    for statement in statements(text):
        word = statement.split(None, 1)[0]
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise RoundError(f"{path}: unread statement: {statement[:80]}")
        # an escaped name is the database's name behind a backslash
        cell, name = match.group(1), match.group(2).removeprefix("\\")
        if cell.startswith(PHYSICAL):
            continue
        if name in found:
            raise RoundError(f"{path}: instance {name} twice")
        found[name] = cell
    if not found:
        raise RoundError(f"{path}: no instances")
    return found


def read_changes(path):
    try:
        with open(path) as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        raise RoundError(str(error))
    if not rows or rows[0] != ["instance", "a0_master", "b0_master", "kind"]:
        raise RoundError(f"{path}: not a table of changes")
    changes = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or row[3] not in KINDS:
            raise RoundError(f"{path}:{number}: unread line {chr(9).join(row)!r}")
        changes[row[0]] = tuple(row[1:])
    return changes


def read_report(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise RoundError(str(error))
    timing = {}
    period = None
    for number, line in enumerate(lines, start=1):
        if not line.strip():
            continue
        match = REPORT_TIMING.match(line)
        if match:
            tag, mode, corner, check, wns, tns = match.groups()
            timing[(tag, mode, corner, check)] = (float(wns), float(tns))
            continue
        match = REPORT_PERIOD.match(line)
        if match:
            period = float(match.group(3))
            continue
        if not REPORT_OTHER.match(line):
            raise RoundError(f"{path}:{number}: unread line {line!r}")
    if period is None:
        raise RoundError(f"{path}: no period")
    for tag in ("before", "after"):
        for key in TIMING:
            if (tag, *key) not in timing:
                raise RoundError(f"{path}: no {tag} {' '.join(key)} timing")
    return period, timing


def differences(a0, b0):
    """What a round's netlist changed against A0, as the ECO writes it in changes.tsv."""
    found = {}
    for name, cell in b0.items():
        if name not in a0:
            found[name] = ("-", cell)
        elif a0[name] != cell:
            found[name] = (a0[name], cell)
    for name, cell in a0.items():
        if name not in b0:
            found[name] = (cell, "-")
    return found


def slvt_share(cells):
    kit = [cell for cell in cells.values() if KIT_CELL.match(cell)]
    if not kit:
        raise RoundError("no kit cells")
    slvt = sum(1 for cell in kit if cell.endswith("_SL"))
    return slvt, len(kit)


def level_rows(level, a0_netlist, round_dirs, change_limit, slvt_limit):
    a0 = instances(a0_netlist)
    rows = []
    failures = []
    touched = set()
    slvt, cells = slvt_share(a0)
    for number, folder in enumerate(round_dirs, start=1):
        period, timing = read_report(os.path.join(folder, "report.txt"))
        changes = read_changes(os.path.join(folder, "changes.tsv"))
        b0 = instances(os.path.join(folder, level + ".v"))

        # changes.tsv must tell exactly what the netlists show
        seen = differences(a0, b0)
        listed = {name: (row[0], row[1]) for name, row in changes.items()}
        if seen != listed:
            missing = sorted(set(seen) - set(listed))
            extra = sorted(set(listed) - set(seen))
            wrong = sorted(name for name in set(seen) & set(listed) if seen[name] != listed[name])
            raise RoundError(f"{folder}/changes.tsv disagrees with the netlists: "
                             f"{len(missing)} changes not listed {missing[:3]}, "
                             f"{len(extra)} listed but not made {extra[:3]}, {len(wrong)} with other cells {wrong[:3]}")

        if number == 1:
            rows.append(row(level, 0, "A0 at the B0 period", period,
                            {key: timing[("before", *key)] for key in TIMING}, 0, len(a0), slvt, cells))
        touched |= set(changes)
        slvt, cells = slvt_share(b0)
        rows.append(row(level, number, f"B0 ECO round {number}", period,
                        {key: timing[("after", *key)] for key in TIMING}, len(touched), len(a0), slvt, cells))
        if slvt > slvt_limit * cells:
            failures.append(f"{level} round {number}: SLVT {100 * slvt / cells:.2f}% of {cells} cells, "
                            f"over {100 * slvt_limit:g}%")
    if len(touched) > change_limit * len(a0):
        failures.append(f"{level}: {len(touched)} instances touched over {len(round_dirs)} rounds, "
                        f"{100 * len(touched) / len(a0):.2f}% of A0's {len(a0)}, over {100 * change_limit:g}%")
    return rows, failures


def row(level, number, stage, period, timing, touched, a0_count, slvt, cells):
    entry = {"level": level, "round": number, "stage": stage, "period_ps": f"{period:g}"}
    for (mode, corner, check), (wns, tns) in timing.items():
        prefix = f"{mode}_{check}_{CORNER_NAMES[corner]}"
        entry[prefix + "_wns_ps"] = f"{wns:.1f}"
        entry[prefix + "_tns_ps"] = f"{tns:.1f}"
    entry.update({
        "touched": touched,
        "a0_instances": a0_count,
        "touched_pct": f"{100 * touched / a0_count:.2f}",
        "slvt_cells": slvt,
        "cells": cells,
        "slvt_pct": f"{100 * slvt / cells:.2f}",
    })
    return entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar=("LEVEL A0_NETLIST", "ROUND_DIR"),
                        help="a level, its A0 netlist and its round folders in order")
    parser.add_argument("--change-limit", type=float, default=0.03)
    parser.add_argument("--slvt-limit", type=float, default=0.32)
    parser.add_argument("--out", required=True, help="CSV table, one row a level and round")
    args = parser.parse_args()

    rows = []
    failures = []
    for entry in args.level:
        if len(entry) < 3:
            parser.error(f"--level {' '.join(entry)}: needs a level, its A0 netlist and at least one round")
        level, a0_netlist, *rounds = entry
        try:
            found, missed = level_rows(level, a0_netlist, rounds, args.change_limit, args.slvt_limit)
        except RoundError as error:
            failures.append(f"{level}: {error}")
            continue
        rows += found
        failures += missed

    if rows:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=list(rows[0]), lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        for entry in rows:
            print(f"{entry['level']} {entry['stage']}: setup SS {entry['func_setup_ss_wns_ps']} ps "
                  f"(TNS {entry['func_setup_ss_tns_ps']}), hold FF {entry['func_hold_ff_wns_ps']} ps, "
                  f"touched {entry['touched']} ({entry['touched_pct']}%), SLVT {entry['slvt_pct']}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"B0 rounds check {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
