#!/usr/bin/env python3
"""Probe round trip of the far partition pairs: its register stages in the RTL and the slack of each hop."""

import argparse
import os
import re
import sys

CYCLE_LIMIT = 9

# Far pairs and the chain adder that each pair sum runs to
FAR_PAIRS = {0: (0, 4, "west"), 3: (3, 7, "east")}


def register_chain(path, start, end):
    """Names of the valid registers from start to end, each assigned from the one before."""
    with open(path) as source:
        text = source.read()
    assignments = re.findall(r"^\s*(\w+)\s*<=\s*([^;]+);", text, re.M)
    chain = []
    current = start
    while current != end:
        following = [target for target, value in assignments
                     if target.endswith("valid") and re.search(r"\b%s\b" % re.escape(current), value)
                     and target not in chain and target != current]
        if len(following) != 1:
            raise ValueError("%s: %d registers take %s, expected one" % (path, len(following), current))
        current = following[0]
        chain.append(current)
        if len(chain) > 16:
            raise ValueError("%s: no register chain from %s to %s" % (path, start, end))
    return chain


def localparam(path, name):
    with open(path) as source:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, source.read())
    if not match:
        raise ValueError("%s gives no %s" % (path, name))
    return int(match.group(1))


def rtl_stages(rtl):
    # issue register in the centre chain stage, then the partition, pair, chain and centre stages
    partition = register_chain(os.path.join(rtl, "hha_table.sv"), "probe_valid", "probe_rvalid")
    pair = register_chain(os.path.join(rtl, "hha_pair_add.sv"), "probe_rvalid", "pair_valid")
    chain = register_chain(os.path.join(rtl, "hha_chain_add.sv"), "in_valid", "out_valid")
    stages = [("partition", len(partition)), ("pair", len(pair)), ("chain", len(chain)), ("centre", len(chain))]
    total = sum(count for _, count in stages)
    declared = localparam(os.path.join(rtl, "hha_merge.sv"), "ROUND_TRIP")
    return stages, total, declared


def read_slacks(path):
    period = None
    slacks = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["sdc", "create_clock", "-name"] and fields[3] == "core_clk":
                period = float(fields[5])
            elif fields[:3] == ["slack", "max", "setup"]:
                slacks.append((float(fields[4]), fields[5], fields[6]))
    if period is None:
        raise ValueError("%s gives no core_clk period" % path)
    if not slacks:
        raise ValueError("%s holds no setup slack" % path)
    return period, slacks


def hops():
    found = []
    for pair, (north, south, side) in FAR_PAIRS.items():
        for part in (north, south):
            found.append(("P%d probe out" % part, r"u_merge\.u_chain_centre/", r"u_part%d/probe_(key|valid)" % part))
            found.append(("P%d answer to pair %d" % (part, pair), r"u_part%d/" % part, r"u_merge\.u_pair%d/" % pair))
        found.append(("pair %d to %s chain" % (pair, side), r"u_merge\.u_pair%d/" % pair, r"u_merge\.u_chain_%s/out_" % side))
        found.append(("%s chain to centre" % side, r"u_merge\.u_chain_%s/" % side, r"u_merge\.u_chain_centre/out_"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off report folder of the top")
    parser.add_argument("--period", type=float, required=True, help="core_clk period to judge at, ns")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()
    failures = []
    try:
        stages, total, declared = rtl_stages(args.rtl)
        table = os.path.join(args.folder, "timing", "func", args.corner, "sta.tsv")
        period, slacks = read_slacks(table)
        shift = (args.period - period) * 1000.0

        print("round trip: issue register, %s" % ", ".join("%s %d" % stage for stage in stages))
        print("round trip %d cycles, ROUND_TRIP %d, limit %d" % (total, declared, CYCLE_LIMIT))
        if total != declared:
            failures.append("the RTL's stages give %d cycles, ROUND_TRIP says %d" % (total, declared))
        if total > CYCLE_LIMIT:
            failures.append("round trip of %d cycles, limit %d" % (total, CYCLE_LIMIT))

        print("slack at %.4f ns from %s (timed at %.4f ns, %+.1f ps)" % (args.period, table, period, shift))
        for name, start, end in hops():
            paths = [(slack * 1000.0 + shift, endpoint, startpoint) for slack, endpoint, startpoint in slacks
                     if re.match(end, endpoint) and re.match(start, startpoint)
                     and not endpoint.endswith(("/SI", "/SE"))]
            if not paths:
                failures.append("%s: no timed path" % name)
                continue
            worst = min(paths)
            print("%-26s %4d ends, worst %+7.1f ps  %s <- %s" % (name, len(paths), worst[0], worst[1], worst[2]))
            if worst[0] < 0:
                failures.append("%s: %+.1f ps at %.4f ns, %s" % (name, worst[0], args.period, worst[1]))
    except (OSError, ValueError, IndexError) as error:
        print("ROUND TRIP CHECK ERROR: %s" % error)
        return 1
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("ROUND TRIP CHECK FAIL: %d findings" % len(failures))
        return 1
    print("ROUND TRIP CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
