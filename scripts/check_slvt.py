#!/usr/bin/env python3
"""Counts the cells of each level's netlist by threshold flavour and bounds the SLVT share."""

import argparse
import re
import sys

STATEMENT_END = re.compile(r";")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = ("input", "output", "inout", "wire", "assign", "endmodule", "module", "supply0", "supply1")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in STATEMENT_END.split(text):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


def count(path, blocks):
    """Cells by flavour, and the names of the other instances."""
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    others = {}
    modules = set()
    problems = []
    with open(path) as netlist:
        text = netlist.read()
    instances = []
    for statement in statements(text):
        word = statement.split(None, 1)[0]
        if word == "module":
            modules.add(statement.split()[1].split("(")[0])
            continue
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            problems.append(f"unread statement: {statement[:80]}")
            continue
        instances.append(match.group(1))
    for cell in instances:
        kit = CELL.match(cell)
        if kit:
            counts[FLAVOURS[kit.group(2)]] += 1
        elif cell in blocks or cell in modules:
            others[cell] = others.get(cell, 0) + 1
        else:
            problems.append(f"cell of no known flavour: {cell}")
    return counts, others, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=NETLIST")
    parser.add_argument("--limit", type=float, default=0.32, help="highest SLVT share of a level's cells")
    parser.add_argument("--macro", action="append", default=[], help="macros and hardened blocks, not counted")
    args = parser.parse_args()

    failures = []
    for entry in args.netlist:
        level, path = entry.split("=", 1)
        try:
            counts, others, problems = count(path, set(args.macro))
        except OSError as error:
            failures.append(f"{level}: {error}")
            continue
        failures += [f"{level}: {problem}" for problem in problems[:20]]
        total = sum(counts.values())
        if total == 0:
            failures.append(f"{level}: no kit cells in {path}")
            continue
        shares = "  ".join(f"{flavour} {number} ({100 * number / total:.1f}%)" for flavour, number in counts.items())
        print(f"{level}: {total} cells  {shares}")
        if others:
            print(f"{level}: not counted: " + ", ".join(f"{cell} {number}" for cell, number in sorted(others.items())))
        share = counts["SLVT"] / total
        if share > args.limit:
            failures.append(f"{level}: SLVT share {100 * share:.1f}% over {100 * args.limit:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SLVT check {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
