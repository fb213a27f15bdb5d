#!/usr/bin/env python3
"""Flat timing of a level with its blocks' routed netlists and parasitics, at each corner and mode."""

import argparse
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

SECTIONS = ("design", "annotation", "timing", "skew", "latency", "end")
NUMBER = r"-?\d+(?:\.\d+)?"
WORST_PATHS = 20


class CannotRun(Exception):
    """The check cannot give a verdict: an input, a session or a report is at fault."""


def pending_reason(path, key):
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.split()[:1] == [key]:
            return line.partition(" ")[2].strip() or "no reason given"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def final_files(level, folder, marker="checks.json"):
    """The final stage's files of a level, which must all be there and from one run."""
    folder = Path(folder)
    files = {kind: folder / f"{level}.{kind}" for kind in ("v", "spef", "def")}
    checks = folder / marker
    missing = [str(path) for path in [*files.values(), checks] if not path.is_file() or path.stat().st_size == 0]
    if missing:
        raise CannotRun(f"{level}: missing or empty: {', '.join(missing)}")
    # The final stage writes its findings last, so findings older than a view mean that the
    # stage is still running or stopped halfway, and the views may be from two runs.
    for kind, path in files.items():
        if path.stat().st_mtime > checks.stat().st_mtime:
            raise CannotRun(f"{level}: {path} is newer than {checks}: the final stage has not finished")
    return files


# reports of a session

def split_sections(text, report):
    sections = {}
    name = None
    for line in text.splitlines():
        if line.startswith("== "):
            name = line[3:].strip()
            if name in sections:
                raise CannotRun(f"{report}: section {name} twice")
            sections[name] = []
        elif name is None:
            if line.strip():
                raise CannotRun(f"{report}: line before the first section: {line!r}")
        else:
            sections[name].append(line)
    for name in SECTIONS:
        if name not in sections:
            raise CannotRun(f"{report}: section {name} missing")
    return sections


def unreadable(report, section, line):
    return CannotRun(f"{report}: cannot read this line of section {section}: {line!r}")


def tool_message(line):
    return re.match(r"^\[(INFO|WARNING) [A-Z]+-\d+\]", line)


def parse_design(lines, report):
    design = {"blocks": {}, "clocks": {}, "references": {}, "means": {}}
    for line in lines:
        if not line.strip():
            continue
        words = line.split()
        if words[0] in ("top", "corner", "sdc") and len(words) == 2:
            design[words[0]] = words[1]
        elif words[0] in ("cells", "fillers_and_taps") and len(words) == 2 and words[1].isdigit():
            design[words[0]] = int(words[1])
        elif words[0] == "reference" and len(words) == 5 and words[3] == "mean_ps" and re.fullmatch(NUMBER, words[4]):
            design["references"][words[1]] = {"pin": words[2], "mean_ps": float(words[4])}
        elif words[0] == "register_mean" and len(words) == 7 and words[3] == "mean_ps" and re.fullmatch(NUMBER, words[4]) \
                and words[5] == "registers" and words[6].isdigit():
            design["means"].setdefault(words[1], {})[words[2]] = (float(words[4]), int(words[6]))
        elif words[0] == "block" and len(words) == 3 and words[2].isdigit():
            design["blocks"][words[1]] = int(words[2])
        elif words[0] == "clock" and len(words) == 4 and words[2] == "period_ps" and re.fullmatch(NUMBER, words[3]):
            design["clocks"][words[1]] = float(words[3])
        else:
            raise unreadable(report, "design", line)
    for key in ("top", "corner", "sdc", "cells", "fillers_and_taps"):
        if key not in design:
            raise CannotRun(f"{report}: design section names no {key}")
    if not design["clocks"]:
        raise CannotRun(f"{report}: the constraints define no clock")
    return design


def parse_annotation(lines, report):
    annotation = {}
    kind = None
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(r"(unannotated|partial) drivers (\d+) with_loads (\d+)", line)
        if match:
            kind = match.group(1)
            annotation[kind] = {"drivers": int(match.group(2)), "with_loads": int(match.group(3)), "pins": []}
        elif kind and line.startswith("  ") and len(line.split()) == 1:
            annotation[kind]["pins"].append(line.strip())
        else:
            raise unreadable(report, "annotation", line)
    for kind in ("unannotated", "partial"):
        if kind not in annotation:
            raise CannotRun(f"{report}: annotation section has no {kind} count")
    return annotation


def parse_timing(lines, report):
    timing = {}
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(rf"(setup|hold) wns_ps ({NUMBER}) tns_ps ({NUMBER})", line)
        if not match:
            raise unreadable(report, "timing", line)
        timing[match.group(1)] = {"wns_ps": float(match.group(2)), "tns_ps": float(match.group(3))}
    for check in ("setup", "hold"):
        if check not in timing:
            raise CannotRun(f"{report}: timing section has no {check} line")
    return timing


def parse_skew(lines, report):
    skew = {}
    clock = None
    pins = {}
    for line in lines:
        if not line.strip() or tool_message(line) or re.fullmatch(r"-+", line.strip()):
            continue
        match = re.fullmatch(r"Clock (\S+)", line)
        if match:
            clock, pins = match.group(1), {}
            skew.setdefault(clock, {})
            continue
        if not clock:
            raise unreadable(report, "skew", line)
        match = re.fullmatch(rf"\s*({NUMBER}) (setup|hold) skew", line)
        if match:
            skew[clock][match.group(2)] = {"skew_ps": float(match.group(1)), **pins}
            continue
        match = re.fullmatch(rf"\s*{NUMBER} (source|target) latency (\S+) [\^v]", line)
        if match:
            pins[f"{match.group(1)}_pin"] = match.group(2)
            continue
        if re.fullmatch(rf"\s*{NUMBER} (clock uncertainty|CRPR)", line):
            continue
        if line.strip() == "No launch/capture paths found.":
            continue
        raise unreadable(report, "skew", line)
    return skew


def parse_latency(lines, report):
    latency = {}
    clock = edge = None
    for line in lines:
        if not line.strip() or tool_message(line) or re.fullmatch(r"-+", line.strip()):
            continue
        match = re.fullmatch(r"Clock (\S+)", line)
        if match:
            clock, edge = match.group(1), None
            latency[clock] = {}
            continue
        match = re.fullmatch(r"(rise|fall) -> (rise|fall)", line)
        if match and clock:
            edge = f"{match.group(1)}_{match.group(2)}"
            latency[clock][edge] = {}
            continue
        if not edge:
            raise unreadable(report, "latency", line)
        entry = latency[clock][edge]
        if line.split() == ["min", "max"]:
            continue
        if re.fullmatch(rf"\s*{NUMBER}\s+{NUMBER} source latency", line):
            continue
        match = re.fullmatch(rf"\s*({NUMBER})\s+network latency (\S+)", line)
        if match:
            # a figure that ends past the min column is in the max column
            side = "max" if match.end(1) > 8 else "min"
            entry[f"{side}_pin"] = match.group(2)
            continue
        match = re.fullmatch(rf"\s*({NUMBER})\s+({NUMBER}) latency", line)
        if match:
            entry["min_ps"], entry["max_ps"] = float(match.group(1)), float(match.group(2))
            continue
        match = re.fullmatch(rf"\s*({NUMBER}) skew", line)
        if match:
            entry["skew_ps"] = float(match.group(1))
            continue
        raise unreadable(report, "latency", line)
    for clock, edges in latency.items():
        for edge, entry in edges.items():
            if "min_ps" not in entry or "max_ps" not in entry:
                raise CannotRun(f"{report}: latency of {clock} {edge} has no min and max")
    return latency


def worst_paths(path, check):
    if not path.is_file():
        raise CannotRun(f"{path} missing")
    try:
        checks = json.loads(path.read_text())["checks"]
        paths = [{
            "check": check,
            "slack_ps": round(end["slack"] * 1e12, 2),
            "group": end["path_group"],
            "startpoint": end["startpoint"],
            "endpoint": end["endpoint"],
            "launch": end.get("source_clock", ""),
            "capture": end.get("target_clock", ""),
        } for end in checks]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path}: cannot read the paths ({error})")
    if not paths:
        raise CannotRun(f"{path}: no {check} paths were found")
    return sorted(paths, key=lambda entry: entry["slack_ps"])[:WORST_PATHS]


def read_session(folder):
    report = folder / "flat.rpt"
    if not report.is_file():
        raise CannotRun(f"{report} was not written")
    sections = split_sections(report.read_text(), report)
    result = {
        "design": parse_design(sections["design"], report),
        "annotation": parse_annotation(sections["annotation"], report),
        "timing": parse_timing(sections["timing"], report),
        "skew": parse_skew(sections["skew"], report),
        "latency": parse_latency(sections["latency"], report),
    }
    if any(line.strip() for line in sections["end"]):
        raise CannotRun(f"{report}: text after the end")
    if not result["skew"] or not result["latency"]:
        raise CannotRun(f"{report}: no clock skew or latency was reported")
    for check in ("setup", "hold"):
        paths = worst_paths(folder / f"{check}.json", check)
        result["timing"][check]["paths"] = paths
        # the path report and the slack summary come from one timer, so they must agree
        wns = result["timing"][check]["wns_ps"]
        if abs(paths[0]["slack_ps"] - wns) > 0.1 + 1e-3 * abs(wns):
            raise CannotRun(f"{report}: worst {check} path {paths[0]['slack_ps']} ps against WNS {wns} ps")
    for kind in ("unannotated", "partial"):
        entry = result["annotation"][kind]
        if entry["with_loads"]:
            raise CannotRun(f"{report}: {entry['with_loads']} loaded drivers have {kind} parasitics, "
                            f"for example {', '.join(entry['pins'][:3])}")
    return result


# sessions

def run_session(command, environment, timeout, log):
    process = subprocess.Popen(["bash", "-c", command], env=environment, start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CannotRun(f"timed out after {timeout} s (log {log})")
    if code != 0:
        tail = log.read_text(errors="replace").splitlines()[-5:] if log.is_file() else []
        cause = f"was killed by signal {-code}" if code < 0 else f"exited with {code}"
        if code > 128:
            cause = f"was killed by signal {code - 128}"
        raise CannotRun(f"the timing session {cause} (log {log})" + "".join(f"\n    {line}" for line in tail))


# utilization from the final DEF

def read_lef_masters(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            kind, name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                role = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                masters[name] = (width, height, role.group(1).split() if role else [])
    return masters, sites


def utilization(level, def_path, masters, sites):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CannotRun(f"{def_path}: no UNITS line")
    scale = float(units.group(1))
    left = bottom = float("inf")
    right = top = float("-inf")
    rows = 0
    row = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)
    for match in row.finditer(text):
        site, x, y, across, up = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5))
        if site not in sites:
            raise CannotRun(f"{def_path}: site {site} is in no LEF")
        step_x = int(match.group(6) or 0)
        step_y = int(match.group(7) or 0)
        width, height = (value * scale for value in sites[site])
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (across - 1) * step_x + width)
        top = max(top, y + (up - 1) * step_y + height)
        rows += 1
    if not rows:
        raise CannotRun(f"{def_path}: no rows")
    core = (right - left) * (top - bottom) / scale**2

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise CannotRun(f"{def_path}: no COMPONENTS section")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    areas = {"standard_um2": 0.0, "macro_um2": 0.0, "filler_um2": 0.0}
    count = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        master = match.group(2)
        if master not in masters:
            raise CannotRun(f"{def_path}: master {master} of {match.group(1)} is in no LEF")
        width, height, role = masters[master]
        if role[:1] == ["BLOCK"]:
            key = "macro_um2"
        elif role[:2] == ["CORE", "SPACER"]:
            key = "filler_um2"
        else:
            key = "standard_um2"
        areas[key] += width * height
        count += 1
    if count != declared:
        raise CannotRun(f"{def_path}: {count} components read of {declared}")
    cells = areas["standard_um2"] + areas["macro_um2"]
    return {
        "def": str(def_path),
        "core_um2": round(core, 2),
        **{key: round(value, 2) for key, value in areas.items()},
        "cell_um2": round(cells, 2),
        "utilization": round(cells / core, 4),
    }


def summary_lines(result):
    lines = []
    for session in list(result["sessions"].values())[:1]:
        design = session["design"]
        blocks = ", ".join(f"{name} {count}" for name, count in design["blocks"].items())
        lines.append(f"{design['top']}: {design['cells']} cells and {design['fillers_and_taps']} fillers and taps"
                     + (f" (in {blocks})" if blocks else ""))
    for key, session in result["sessions"].items():
        timing = session["timing"]
        lines.append(f"{key:12} setup WNS {timing['setup']['wns_ps']:9.2f} ps TNS {timing['setup']['tns_ps']:11.2f} ps"
                     f"   hold WNS {timing['hold']['wns_ps']:8.2f} ps TNS {timing['hold']['tns_ps']:11.2f} ps")
        for clock, figures in session["skew"].items():
            edges = session["latency"].get(clock, {}).values()
            if "setup" not in figures or "hold" not in figures or not edges:
                lines.append(f"{'':12} {clock}: no register pairs")
                continue
            low = min(entry["min_ps"] for entry in edges)
            high = max(entry["max_ps"] for entry in edges)
            lines.append(f"{'':12} {clock}: skew setup {figures['setup']['skew_ps']:.2f} ps"
                         f" hold {figures['hold']['skew_ps']:.2f} ps,"
                         f" latency {low:.2f} to {high:.2f} ps")
            means = session["design"]["means"].get(clock, {})
            if means:
                lines.append(f"{'':12} {clock}: mean arrival " + ", ".join(
                    f"{group} {mean:.1f} ps" for group, (mean, _) in sorted(means.items())))
    for level, figures in result["utilization"].items():
        lines.append(f"{level}: utilization {100 * figures['utilization']:.1f}% "
                     f"({figures['cell_um2']:.0f} of {figures['core_um2']:.0f} um2)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--final", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="the folder of a level's final stage")
    parser.add_argument("--block", default="", help="module of the blocks placed in the top")
    parser.add_argument("--instances", default="", help="instances of the block, by name")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--marker", action="append", default=[], metavar="[LEVEL=]FILE",
                        help="the file that a level's last stage writes last (default checks.json; "
                             "an ECO: report.txt), for every level or for one")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the masters' sizes")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--run", required=True, help="tool command with {script} and {log} in it")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    result = {"top": args.top, "inputs": {}, "sessions": {}, "utilization": {}, "errors": [], "findings": []}
    try:
        result = check(args, result)
    except CannotRun as error:
        result["errors"].append(str(error))

    if result["errors"]:
        result["verdict"] = "error"
    elif result["findings"]:
        result["verdict"] = "pending" if result.get("pending") else "fail"
    else:
        result["verdict"] = "pass"
    (args.out / "flat.json").write_text(json.dumps(result, indent=1) + "\n")

    lines = summary_lines(result)
    lines += [f"FAIL {text}" for text in result["findings"] if result["verdict"] == "fail"]
    lines += [f"pending {text} (flat_timing: {result.get('pending')})" for text in result["findings"]
              if result["verdict"] == "pending"]
    lines += [f"ERROR {text}" for text in result["errors"]]
    lines.append(f"flat timing of {args.top}: {result['verdict']}")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return {"pass": 0, "pending": 0, "fail": 1}.get(result["verdict"], 2)


def check(args, result):
    for name in ("LEFS", "SLOW_LIBS", "FAST_LIBS", "MACRO_LIBS"):
        if not os.environ.get(name):
            raise CannotRun(f"{name} is not set: run the check from make")
    for path in [args.script, *args.lef, args.pending]:
        if not Path(path).is_file():
            raise CannotRun(f"missing: {path}")

    markers = {}
    for item in args.marker:
        level, _, name = item.rpartition("=")
        markers[level or "*"] = name
    levels = {}
    for item in args.final:
        level, _, folder = item.partition("=")
        levels[level] = final_files(level, folder, markers.get(level, markers.get("*", "checks.json")))
    if args.top not in levels:
        raise CannotRun(f"no final folder given for {args.top}")
    instances = args.instances.split()
    if bool(args.block) != bool(instances):
        raise CannotRun("a block needs its instances, and instances their block")
    if args.block and args.block not in levels:
        raise CannotRun(f"no final folder given for {args.block}")
    modes = {}
    for item in args.sdc:
        mode, _, sdc = item.partition("=")
        if not Path(sdc).is_file():
            raise CannotRun(f"missing: {sdc}")
        modes[mode] = sdc
    for level, files in levels.items():
        for kind, path in files.items():
            result["inputs"][f"{level}.{kind}"] = {"path": str(path), "sha256": sha256(path)}
    for mode, sdc in modes.items():
        result["inputs"][f"sdc.{mode}"] = {"path": sdc, "sha256": sha256(sdc)}

    masters, sites = read_lef_masters(args.lef)
    for level, files in levels.items():
        result["utilization"][level] = utilization(level, files["def"], masters, sites)

    top = levels[args.top]
    environment = dict(os.environ)
    environment.update({
        "FLAT_TOP": args.top,
        "FLAT_NETLISTS": " ".join(str(path) for path in [top["v"], *([levels[args.block]["v"]] if args.block else [])]),
        "FLAT_SPEF": str(top["spef"]),
        "FLAT_BLOCK": args.block,
        "FLAT_BLOCK_SPEF": str(levels[args.block]["spef"]) if args.block else "",
        "FLAT_INSTANCES": " ".join(instances),
    })
    for corner in args.corners.split():
        for mode, sdc in modes.items():
            key = f"{corner}_{mode}"
            folder = args.out / key
            folder.mkdir(parents=True, exist_ok=True)
            for stale in folder.iterdir():
                stale.unlink()
            log = folder / "flat.log"
            environment.update({"FLAT_CORNER": corner, "FLAT_SDC": sdc, "FLAT_REPORT": str(folder / "flat.rpt")})
            try:
                command = args.run.format(script=shlex.quote(args.script), log=shlex.quote(str(log)))
            except (KeyError, IndexError, ValueError) as error:
                raise CannotRun(f"cannot fill in the tool command {args.run!r} ({error})")
            started = time.monotonic()
            run_session(command, environment, args.timeout, log)
            session = read_session(folder)
            session["seconds"] = round(time.monotonic() - started, 1)
            if session["design"]["corner"] != corner or session["design"]["top"] != args.top:
                raise CannotRun(f"{folder}: the report is of {session['design']['top']} at {session['design']['corner']}")
            if sorted(session["design"]["blocks"]) != sorted(instances):
                raise CannotRun(f"{folder}: blocks {sorted(session['design']['blocks'])} against {sorted(instances)}")
            result["sessions"][key] = session
            for check_name in ("setup", "hold"):
                wns = session["timing"][check_name]["wns_ps"]
                if wns < 0:
                    result["findings"].append(f"{key} {check_name} WNS {wns:.2f} ps, "
                                              f"TNS {session['timing'][check_name]['tns_ps']:.2f} ps")

    result["pending"] = pending_reason(args.pending, "flat_timing")
    return result


if __name__ == "__main__":
    sys.exit(main())
