#!/usr/bin/env python3
"""Judge a routed level by the findings that its final stage wrote."""

import argparse
import fnmatch
import json
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def covered(rows, level, check, item):
    for key in rows:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(level, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, ":".join(parts[2:])):
            return key
    return None


def findings(checks):
    level = checks["level"]
    if checks["unrouted_count"]:
        names = ", ".join(checks["unrouted"][:5])
        yield "routing", "opens", f"{checks['unrouted_count']} nets have no wire ({names})"
    if checks["router_violations"]:
        yield "routing", "rules", f"{checks['router_violations']} markers of the router's checker"
    for mode, count in checks["unconstrained"].items():
        if count:
            yield "constrained", f"unconstrained/{mode}", f"{count} unconstrained endpoints in {mode}"
    for text in checks["macros"]:
        yield "macros", text.split()[0], text
    if checks["supply_count"]:
        yield "grid", "supplies", f"{checks['supply_count']} supply pins or nets unconnected: {checks['supplies'][0]}"
    for item, slack in sorted(checks["slack_ns"].items()):
        if slack < 0:
            yield "slack", item, f"{level} {item} slack {slack:.4f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", type=Path)
    parser.add_argument("--pending", type=Path, action="append",
                        help="a file of pending rows, LEVEL:CHECK[:ITEM] and the reason; may repeat")
    args = parser.parse_args()

    checks = json.loads(args.checks.read_text())
    rows = {}
    for path in args.pending or [Path("signoff/pending")]:
        rows.update(pending_rows(path))
    level = checks["level"]
    failed = 0
    for check, item, text in findings(checks):
        key = covered(rows, level, check, item)
        if key:
            print(f"pending {level}:{check}:{item}: {text} ({key}: {rows[key]})")
        else:
            print(f"FAIL {level}:{check}:{item}: {text}")
            failed += 1
    for item, slack in sorted(checks["slack_ns"].items()):
        print(f"{level} {item}: {slack * 1000:.1f} ps")
    print(f"{level}: {'FAIL' if failed else 'pass'}, {failed} findings not pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
