#!/usr/bin/env python3
"""Whether the top's power and IR drop in a sign-off report count the current that the partitions draw through its grid."""

import argparse
import json
import os
import sys

PARTITION = "hha_partition"
# the top's table may round each partition's power, and the macro figure sums them
TOLERANCE = 0.02


def load(path):
    with open(path) as handle:
        return json.load(handle)


def figure(report, name):
    value = report.get("figures", {}).get(name)
    return value.get("value") if isinstance(value, dict) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="folder that holds the sign-off report folders of both levels")
    parser.add_argument("--top", default="hha_top")
    parser.add_argument("--partition", default=PARTITION)
    args = parser.parse_args()
    failures = []
    try:
        top = load(os.path.join(args.signoff, args.top, "report.json"))
        part = load(os.path.join(args.signoff, args.partition, "report.json"))
        part_power = figure(part, "power_mw")
        if part_power is None:
            raise ValueError("the partition's report gives no power_mw")

        table = os.path.join(args.signoff, args.top, "power", "instances.tsv")
        instances = 0
        drawn = 0.0
        with open(table) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            cell, total = header.index("cell"), header.index("total_w")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[cell] == args.partition:
                    instances += 1
                    drawn += float(fields[total]) * 1000.0
        if instances == 0:
            raise ValueError("%s lists no %s" % (table, args.partition))

        wanted = instances * part_power
        macro = figure(top, "macro_power_mw")
        counted = max(drawn, macro or 0.0)
        print("partition %.2f mW each, %d in the top: %.1f mW wanted" % (part_power, instances, wanted))
        print("top power table %.1f mW on the partitions, macro_power_mw %s, power_mw %s"
              % (drawn, "%.1f" % macro if macro is not None else "absent",
                 figure(top, "power_mw") if figure(top, "power_mw") is not None else "absent"))
        if counted < wanted * (1 - TOLERANCE):
            failures.append("the top counts %.1f mW for its %d partitions, which draw %.1f mW"
                            % (counted, instances, wanted))
        for check in ("power", "ir"):
            status = top.get("checks", {}).get(check, {}).get("status")
            print("top %s: %s, ir_drop_pct %s" % (check, status, figure(top, "ir_drop_pct")))
            if status != "pass":
                failures.append("the top's %s check is %s" % (check, status))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print("TOP POWER CHECK ERROR: %s: %s" % (type(error).__name__, error))
        return 1
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("TOP POWER CHECK FAIL: %d findings" % len(failures))
        return 1
    print("TOP POWER CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
