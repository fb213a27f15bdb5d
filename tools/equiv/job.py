#!/usr/bin/env python3
"""Job files for eqcheck, and the verdict of a finished job."""

import argparse
import json
import os
import re
import sys

STAGES = ["place", "cts", "route", "final"]
PHYSICAL_CELLS = ["FILLER*", "TAPCELL*", "DECAP*"]


def stage_netlist(build, level, stage):
    if stage == "final":
        return os.path.join(build, level, "final", level + ".v")
    return os.path.join(build, level, stage, stage + ".v")


def last_netlist(build, level):
    # Walk the stages in flow order and stop at the first one that is missing or older
    # than the stage before it, so a later stage left over from an earlier run is skipped.
    chosen = None
    for stage in STAGES:
        path = stage_netlist(build, level, stage)
        if not os.path.isfile(path):
            break
        if chosen and os.path.getmtime(path) < os.path.getmtime(chosen):
            print(f"equiv: {path} is older than {chosen}, so it is not taken")
            break
        chosen = path
    return chosen


def without_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the port turns into a wire, so the cells that drove it stay connected
    end = text.find("endmodule", header.start())
    for port in ports:
        declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
        found = declaration.search(text, header.start(), end)
        if not found:
            sys.exit(f"equiv: the netlist has no output {port}")
        text = text[:found.start()] + f"wire {found.group(1) or ''}{port};" + text[found.end():]
        end = text.find("endmodule", header.start())
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write(args):
    netlist = args.netlist or last_netlist(args.build, args.level)
    if not netlist:
        sys.exit(f"equiv: the flow has written no netlist of {args.level} yet (place, cts, route or final)")
    print(f"equiv: {args.level} netlist {netlist}")

    flow_synthesis = os.path.join(args.build, args.level, "synth", args.level + ".v")
    own_synthesis = os.path.join(args.dir, "synth", args.level + ".v")
    if not args.netlist and os.path.isfile(flow_synthesis) and os.path.isfile(own_synthesis):
        with open(flow_synthesis, "rb") as flow, open(own_synthesis, "rb") as own:
            same = flow.read() == own.read()
        if not same:
            print(f"equiv: {flow_synthesis} differs from the synthesis of the present RTL, so the hints may not fit")

    with open(netlist) as source:
        text = without_ports(source.read(), args.level, args.remove_port)
    with open(os.path.join(args.dir, "in", "net.v"), "w") as copy:
        copy.write(text)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in
                                   (held.split("=") for held in args.constant)) + "}",
        f"ignored_cells: {quoted(PHYSICAL_CELLS)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # Crossings between asynchronous clocks are left to the CDC checks.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(args.dir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


def box_stub(netlist, module):
    with open(netlist) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {module} in {netlist}")
    lines = ["(* blackbox *)", f"module {module}({header.group(1).strip()});"]
    for line in text[header.end():].splitlines():
        line = line.strip()
        if not line:
            continue
        if not re.match(r"(input|output|inout)\b", line):
            break
        lines.append("  " + line)
    if len(lines) == 2:
        sys.exit(f"equiv: {module} in {netlist} declares no ports")
    return "\n".join(lines + ["endmodule", ""])


def pair(args):
    # Both netlists are copied into the job's folder, which the checker reads by
    # relative paths, since it refuses paths through the build link.
    inputs = os.path.join(args.dir, "in")
    os.makedirs(inputs, exist_ok=True)
    for name, netlist in (("golden.v", args.golden), ("candidate.v", args.candidate)):
        if not os.path.isfile(netlist):
            sys.exit(f"equiv: no netlist {netlist}")
        with open(netlist) as source, open(os.path.join(inputs, name), "w") as copy:
            text = source.read()
            copy.write(without_ports(text, args.level, args.remove_port) if args.remove_port else text)
    print(f"equiv: {args.level} {args.candidate} against {args.golden}")

    golden = ["in/golden.v"]
    candidate = ["in/candidate.v"]
    if args.box:
        with open(os.path.join(inputs, "boxes.v"), "w") as boxes:
            for entry in args.box:
                module, netlist = entry.split("=", 1)
                boxes.write(box_stub(netlist, module))
        golden.append("in/boxes.v")
        candidate.append("in/boxes.v")

    # Registers are paired one to one, as the ECO keeps every register and its name.
    # Unless asked, nothing is held and no port is removed, so the scan chains are proved too.
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(args.lib)}",
        "registers: paired",
        f"clock: {quoted(args.clock)}",
    ]
    if args.constant:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in
                                               (held.split("=") for held in args.constant)) + "}")
    lines += [
        f"ignored_cells: {quoted(PHYSICAL_CELLS)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.control_off:
        lines.append("control_rule: off")
    with open(os.path.join(args.dir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


def result(args):
    with open(os.path.join(args.dir, "exit_code")) as status:
        code = int(status.read().strip() or -1)
    report_path = os.path.join(args.dir, "report.json")
    report = {}
    if os.path.isfile(report_path):
        with open(report_path) as source:
            report = json.load(source)
    verdict = report.get("verdict", "none")
    seconds = report.get("resources", {}).get("wall_s")
    took = f" in {seconds:.0f} s" if seconds is not None else ""
    if code == 0 and verdict == "EQUIVALENT":
        print(f"equiv: {args.level} EQUIVALENT{took}: {report.get('claim', '')}")
        return 0

    # Anything else fails, including no answer (2) and a refused job (3, 4).
    kinds = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job refused",
             5: "could not run", 124: "stopped by the timeout"}
    print(f"equiv: {args.level} FAILED{took} (exit {code}, {kinds.get(code, 'crashed')}, verdict {verdict})")
    output = os.path.join(args.dir, "eqcheck.out")
    if os.path.isfile(output):
        with open(output) as source:
            tail = [line.rstrip() for line in source if "search is at work" not in line][-12:]
        for line in tail:
            print("  " + line)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("write", help="netlist copy and job file of one level")
    job.add_argument("--level", required=True)
    job.add_argument("--dir", required=True, help="the job's folder; inputs go into in/")
    job.add_argument("--build", default="build")
    job.add_argument("--netlist", help="prove this netlist instead of the flow's last")
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    job.add_argument("--remove-port", nargs="*", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=1200)
    job.add_argument("--memory", type=int, default=16)

    paired = commands.add_parser("pair", help="job of two netlists of one level, register by register")
    paired.add_argument("--level", required=True)
    paired.add_argument("--dir", required=True)
    paired.add_argument("--golden", required=True)
    paired.add_argument("--candidate", required=True)
    paired.add_argument("--lib", nargs="+", required=True)
    paired.add_argument("--clock", nargs="+", required=True)
    paired.add_argument("--box", nargs="*", default=[], help="MODULE=NETLIST, a black box with that netlist's ports")
    paired.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE, an input held on both sides")
    paired.add_argument("--remove-port", nargs="*", default=[], help="outputs left out on both sides")
    paired.add_argument("--control-off", action="store_true",
                        help="no check of glitches on clocks and resets, for designs of several clocks")
    paired.add_argument("--threads", type=int, default=4)
    paired.add_argument("--wall", type=int, default=1200)
    paired.add_argument("--memory", type=int, default=16)

    verdict = commands.add_parser("result", help="verdict of a finished job")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--dir", required=True)

    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    if args.command == "pair":
        pair(args)
        return 0
    return result(args)


if __name__ == "__main__":
    sys.exit(main())
