#!/usr/bin/env python3
"""Cell counts of each level after every stage, and of the flat design."""

import argparse
import bisect
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ("hha_partition", "hha_top")
STAGES = ("synth", "place", "cts", "grt", "route", "final")
LAYOUT_FILES = {
    "place": "place/place.def",
    "cts": "cts/cts.def",
    "grt": "grt/grt.def",
    "route": "route/route.def",
    "final": "final/{level}.def",
}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Kinds of cells, in the order of the tables. Inserted cells are known by the names that
# the layout tool and the flow give them, and a name that fits none of them stops the count.
KINDS = (
    ("synthesis", "from synthesis"),
    ("tie", "tie cells"),
    ("input", "input port buffers"),
    ("output", "output port buffers"),
    ("repair", "repair buffers"),
    ("rebuilt", "rebuilt logic"),
    ("hold", "hold buffers"),
    ("clock_tree", "clock tree buffers"),
    ("clock_delay", "clock delay buffers"),
)
NAMED_KINDS = (
    ("clock_delay", re.compile(r".+_clock_delay\d+$")),
    ("input", re.compile(r"input\d+$")),
    ("output", re.compile(r"output\d+$")),
    ("hold", re.compile(r"hold\d+$")),
    ("clock_tree", re.compile(r"(clkbuf_.+|clkload\d+|clkmacro_\d+|clkbare_\d+)$")),
    ("repair", re.compile(r"(rebuffer|split|load_slew|max_length|max_cap|wire)\d+$")),
    ("rebuilt", re.compile(r"remap\d+$")),
)
REPAIR_PREFIX = re.compile(r"([a-z_]+?)_?\d+$")

# Repair lines of the stage logs (OpenROAD's resizer, clock tree and detailed placement
# messages), and the lines that the flow's own scripts print
LOG_LINES = (
    ("input", re.compile(r"\[INFO RSZ-0027\] Inserted (?P<inserted>\d+) (?:\S+ )?input buffers")),
    ("output", re.compile(r"\[INFO RSZ-0028\] Inserted (?P<inserted>\d+) (?:\S+ )?output buffers")),
    ("design", re.compile(r"\[INFO RSZ-0038\] Inserted (?P<inserted>\d+) buffers in \d+ nets")),
    ("design", re.compile(r"\[INFO RSZ-0039\] Resized (?P<resized>\d+) instances")),
    ("setup", re.compile(r"\[INFO RSZ-0040\] Inserted (?P<inserted>\d+) buffers")),
    ("setup", re.compile(r"\[INFO RSZ-0059\] Removed (?P<removed>\d+) buffers")),
    ("setup", re.compile(r"\[INFO RSZ-0051\] Resized (?P<resized>\d+) instances")),
    ("setup", re.compile(r"\[INFO RSZ-0043\] Swapped pins on (?P<swapped>\d+) instances")),
    ("setup", re.compile(r"\[INFO RSZ-0049\] Cloned (?P<cloned>\d+) instances")),
    ("hold", re.compile(r"\[INFO RSZ-0032\] Inserted (?P<inserted>\d+) hold buffers")),
    ("hold", re.compile(r"\[INFO RSZ-0132\] Resized (?P<resized>\d+) instances")),
    ("clock_tree", re.compile(r"\[INFO CTS-0018\]\s+Created (?P<inserted>\d+) clock buffers")),
    ("clock_tree", re.compile(r"\[INFO CTS-0207\]\s+Dummy loads inserted (?P<inserted>\d+)")),
    ("ignored", re.compile(r"\[INFO CTS-0015\]\s+Created \d+ clock nets")),
    ("fillers", re.compile(r"\[INFO DPL-0001\] Placed (?P<inserted>\d+) filler instances")),
    ("taps", re.compile(r"\[INFO TAP-000[45]\] Inserted (?P<inserted>\d+) (endcaps|tapcells)")),
    ("clock_delay", re.compile(r"^\S+ clock pin at .* after (?P<inserted>\d+) delay buffers")),
    ("clock_delay", re.compile(r"\[INFO RSZ-0026\] Removed (?P<removed>\d+) buffers")),
    ("vt_swap", re.compile(r"^\S+: \S+ from \S+ to \S+, registers \S+ ps from the top's mean$")),
    ("vt_swap", re.compile(r"^.+ moved to LVT: (?P<resized>\d+)$")),
    ("vt_swap", re.compile(r"^\S+: \S+ to RVT, registers from")),
)
COUNTED_LINE = re.compile(
    r"\[(INFO|WARNING) (RSZ|CTS|DPL|TAP)-\d+\].*\b(Inserted|Resized|Removed|Created|Cloned|Swapped|Placed) \d+"
)
MODE_LINE = re.compile(r"\S+\.(func|shift)\.sdc\b")
MODES = {"func": "functional", "shift": "scan shift"}

LOG_ROWS = (
    ("input", "inserted", "input port buffers"),
    ("output", "inserted", "output port buffers"),
    ("design", "inserted", "electrical repair, buffers"),
    ("design", "resized", "electrical repair, resized"),
    ("setup", "inserted", "setup repair, buffers"),
    ("setup", "removed", "setup repair, buffers removed"),
    ("setup", "resized", "setup repair, resized"),
    ("setup", "swapped", "setup repair, pins swapped"),
    ("setup", "cloned", "setup repair, gates cloned"),
    ("hold functional", "inserted", "hold buffers, functional"),
    ("hold scan shift", "inserted", "hold buffers, scan shift"),
    ("hold unknown", "inserted", "hold buffers, mode unknown"),
    ("hold functional", "resized", "hold repair, resized (functional)"),
    ("hold scan shift", "resized", "hold repair, resized (scan shift)"),
    ("clock_tree", "inserted", "clock tree buffers"),
    ("clock_delay", "inserted", "clock delay buffers"),
    ("vt_swap", "resized", "threshold swaps by the flow"),
    ("fillers", "inserted", "fillers"),
)


class InputError(Exception):
    pass


def fail(path, number, message):
    where = f"{path}:{number}" if number else str(path)
    raise InputError(f"{where}: {message}")


# Sizes and pin directions from LEF

def read_lef(path, masters):
    macro = pin = None
    for number, line in enumerate(open_text(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            masters[macro] = {"area": None, "outputs": set()}
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                fail(path, number, f"SIZE of {macro} not understood: {line.strip()}")
            masters[macro]["area"] = float(words[1]) * float(words[3])
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
            if words[1] == "OUTPUT":
                masters[macro]["outputs"].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = pin = None


def open_text(path):
    try:
        return path.read_text(errors="replace").splitlines()
    except OSError as error:
        fail(path, 0, f"cannot be read ({error.strerror})")


# Leaf instances of the netlist, named by their path with / between levels

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam", "genvar"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not path.is_file():
        fail(path, 0, "missing")
    text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), path.read_text(errors="replace"))
    text = re.sub(r"\(\*.*?\*\)", lambda match: " " * len(match.group(0)), text, flags=re.S)
    newlines = [index for index, char in enumerate(text) if char == "\n"]

    def line_of(offset):
        return bisect.bisect_left(newlines, offset) + 1

    modules = {}
    module = None
    statement = []
    start = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not statement:
            start = match.start()
        if token == "endmodule" and not statement:
            if module is None:
                fail(path, line_of(start), "endmodule outside a module")
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        head = words[0]
        if head == "module":
            if module is not None or len(words) < 2:
                fail(path, line_of(start), "module statement not understood")
            module = plain(words[1])
            modules[module] = []
        elif module is None:
            fail(path, line_of(start), f"statement outside a module: {' '.join(words[:6])}")
        elif head in DECLARATIONS:
            continue
        else:
            modules[module].append(instance(words, path, line_of(start)))
    if statement or module is not None:
        fail(path, 0, "ends inside a statement or module")
    return modules


def instance(words, path, number):
    master = words[0]
    rest = words[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, token in enumerate(rest[1:], 1):
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                rest = rest[index + 1:]
                break
    if len(rest) < 3 or not re.match(r"\\|[A-Za-z_]", rest[0]) or rest[1] != "(" or rest[-1] != ")":
        fail(path, number, f"line not understood: {' '.join(words[:6])}")
    if not re.match(r"[A-Za-z_]", master):
        fail(path, number, f"line not understood: {' '.join(words[:6])}")
    return master, plain(rest[0])


def flatten(modules, top, prefix="", out=None):
    out = {} if out is None else out
    for master, name in modules[top]:
        path = prefix + name
        if master in modules:
            flatten(modules, master, path + "/", out)
        else:
            out[path] = master
    return out


# COMPONENTS of a DEF, and the connections of its NETS where asked

def def_name(name, divider):
    if "\\" not in name:
        return name if divider == "/" else name.replace(divider, "/")
    parts = re.split(r"(?<!\\)" + re.escape(divider), name)
    return "/".join(re.sub(r"\\(.)", r"\1", part) for part in parts)


def read_def(path, with_nets=False):
    if not path.is_file():
        fail(path, 0, "missing")
    components = {}
    nets = {}
    divider = "/"
    declared = None
    section = None
    words = []
    start = 0
    net = None
    declared_nets = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                head = line.split(None, 1)[0] if line.strip() else ""
                if head == "DIVIDERCHAR":
                    divider = line.split('"')[1]
                elif head == "COMPONENTS":
                    declared = count_of(line, path, number)
                    section = "components"
                elif head == "NETS" and with_nets:
                    declared_nets = count_of(line, path, number)
                    section = "nets"
                continue
            stripped = line.strip()
            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    if words:
                        fail(path, start, "component without its ;")
                    section = None
                    if not with_nets:
                        break
                    continue
                if not words:
                    start = number
                    if stripped.startswith("- ") and stripped.endswith(";"):
                        parts = stripped.split(None, 3)
                        if len(parts) < 4:
                            fail(path, number, f"line not understood: {stripped}")
                        components[def_name(parts[1], divider)] = parts[2]
                        continue
                words.extend(stripped.split())
                if not words[-1].endswith(";"):
                    continue
                if words[0] != "-" or len(words) < 3:
                    fail(path, start, f"line not understood: {stripped}")
                components[def_name(words[1], divider)] = words[2].rstrip(";")
                words = []
            elif section == "nets":
                if stripped.startswith("END NETS"):
                    if net is not None:
                        fail(path, start, "net without its ;")
                    if len(nets) != declared_nets:
                        fail(path, number, f"NETS declares {declared_nets}, {len(nets)} found")
                    break
                rest = stripped
                if net is None:
                    if not stripped.startswith("- "):
                        fail(path, number, f"line not understood: {stripped}")
                    start = number
                    name = stripped[2:].split()[0]
                    net = def_name(name, divider)
                    nets[net] = []
                    routed = False
                    rest = stripped[2:].lstrip()[len(name):]
                if not routed:
                    head, plus, _ = rest.partition("+")
                    for token in re.findall(r"\([^()]*\)|[^\s()]+", head):
                        if token == ";":
                            continue
                        pair = token[1:-1].split()
                        if not token.startswith("(") or len(pair) != 2:
                            fail(path, number, f"connection not understood: {token}")
                        inst = None if pair[0] == "PIN" else def_name(pair[0], divider)
                        nets[net].append((inst, pair[1]))
                    routed = bool(plus)
                if stripped.endswith(";"):
                    net = None
    if declared is None:
        fail(path, 0, "has no COMPONENTS section")
    if with_nets and (declared_nets is None or net is not None or len(nets) != declared_nets):
        fail(path, 0, "has no complete NETS section")
    if section == "components":
        fail(path, 0, "ends inside COMPONENTS")
    if len(components) != declared:
        fail(path, 0, f"COMPONENTS declares {declared}, {len(components)} found")
    return components, nets


def count_of(line, path, number):
    words = line.split()
    if len(words) < 2 or not words[1].isdigit():
        fail(path, number, f"line not understood: {line.strip()}")
    return int(words[1])


# Counting

def classify(name, master, synthesized, levels):
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("TAPCELL"):
        return "tap"
    if master in levels:
        return "block"
    if not STANDARD_CELL.search(master):
        return "macro"
    if master.startswith("TIE"):
        return "tie"
    if name in synthesized:
        return "synthesis"
    base = name.rsplit("/", 1)[-1]
    for kind, pattern in NAMED_KINDS:
        if pattern.match(base):
            return kind
    return None


def count_stage(cells, synthesized, levels, masters, path):
    counts = Counter()
    prefixes = Counter()
    area = Counter()
    blocks = Counter()
    resized = scan = 0
    for name, master in cells.items():
        kind = classify(name, master, synthesized, levels)
        if kind is None:
            fail(path, 0, f"instance {name} ({master}) is of no known kind")
        counts[kind] += 1
        if kind == "block":
            blocks[master] += 1
            continue
        if master not in masters or masters[master]["area"] is None:
            fail(path, 0, f"master {master} of {name} is in no LEF given")
        area[kind] += masters[master]["area"]
        if kind == "repair":
            prefixes[REPAIR_PREFIX.match(name.rsplit("/", 1)[-1]).group(1)] += 1
        if kind == "synthesis" and synthesized[name] != master:
            if master.startswith("SDF") and not synthesized[name].startswith("SDF"):
                scan += 1
            else:
                resized += 1
    cell_kinds = [kind for kind, _ in KINDS]
    removed = sum(1 for name, master in synthesized.items()
                  if STANDARD_CELL.search(master) and not master.startswith("TIE") and name not in cells)
    return {
        "kinds": {kind: counts[kind] for kind in cell_kinds},
        "repair_prefixes": dict(sorted(prefixes.items())),
        "cells": sum(counts[kind] for kind in cell_kinds),
        "area_um2": round(sum(area[kind] for kind in cell_kinds), 3),
        "hold_area_um2": round(float(area["hold"]), 3),
        "macros": counts["macro"],
        "macro_area_um2": round(float(area["macro"]), 3),
        "blocks": dict(blocks),
        "taps": counts["tap"],
        "fillers": counts["filler"],
        "synthesis_removed": removed,
        "synthesis_resized": resized,
        "scan_swapped": scan,
    }


def read_logs(folder):
    logs = sorted(folder.glob("*.log"))
    if not logs:
        fail(folder, 0, "has no stage log")
    events = []
    for path in logs:
        mode = None
        for number, line in enumerate(open_text(path), 1):
            found = MODE_LINE.search(line)
            if found:
                mode = MODES[found.group(1)]
            for repair, pattern in LOG_LINES:
                match = pattern.search(line)
                if match:
                    break
            else:
                if COUNTED_LINE.search(line):
                    fail(path, number, f"repair line not understood: {line.strip()}")
                continue
            if repair == "ignored":
                continue
            figures = {key: int(value) for key, value in match.groupdict().items() if value is not None}
            if repair == "vt_swap" and not figures:
                figures = {"resized": 1}
            if repair == "hold":
                repair = f"hold {mode or 'unknown'}"
            events.append({"log": path.name, "line": number, "repair": repair, "mode": mode, **figures})
    return events


def summarize(events):
    total = defaultdict(Counter)
    for event in events:
        for key in ("inserted", "removed", "resized", "swapped", "cloned"):
            total[event["repair"]][key] += event.get(key, 0)
    return {repair: dict(figures) for repair, figures in total.items()}


# Where hold buffers lead, on the final layout

def hold_paths(cells, nets, masters, synthesized, levels, path):
    pins = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst is not None:
                pins[inst][pin] = net

    def is_hold(name):
        return name is not None and classify(name, cells.get(name, ""), synthesized, levels) == "hold"

    def output_of(name):
        outputs = masters.get(cells[name], {}).get("outputs", set())
        for pin, net in pins[name].items():
            if pin in outputs:
                return net
        fail(path, 0, f"no output pin found on {name} ({cells[name]})")

    def input_of(name):
        outputs = masters.get(cells[name], {}).get("outputs", set())
        inputs = [net for pin, net in pins[name].items() if pin not in outputs]
        if len(inputs) != 1:
            fail(path, 0, f"hold buffer {name} has {len(inputs)} input nets")
        return inputs[0]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst is not None and pin in masters.get(cells.get(inst, ""), {}).get("outputs", set()):
                return inst
        return None

    def ends(name, seen):
        found = []
        for inst, pin in nets.get(output_of(name), []):
            if inst == name:
                continue
            if is_hold(inst) and inst not in seen:
                seen.add(inst)
                found.extend(ends(inst, seen))
            else:
                found.append((inst, pin))
        return found

    def end_kind(inst, pin):
        if inst is None:
            return "ports"
        kind = classify(inst, cells[inst], synthesized, levels)
        if kind == "block":
            return "partition pins"
        if kind == "macro":
            return "register file pins"
        if pin == "SI":
            return "scan inputs"
        if pin == "D":
            return "register data inputs"
        return "logic inputs"

    holds = [name for name in cells if is_hold(name)]
    by_end = Counter()
    for name in holds:
        kinds = {end_kind(inst, pin) for inst, pin in ends(name, {name})}
        by_end[kinds.pop() if len(kinds) == 1 else "several kinds"] += 1

    links = Counter()
    for name in cells:
        if "SI" not in pins.get(name, {}) or "CLK" not in pins[name]:
            continue
        net = pins[name]["SI"]
        buffers = 0
        source = driver(net)
        while source is not None and is_hold(source):
            buffers += 1
            net = input_of(source)
            source = driver(net)
        if source is None or "CLK" not in pins.get(source, {}):
            links["from a port or logic"] += 1
            if buffers:
                links["from a port or logic, buffered"] += 1
            links["hold buffers on these links"] += buffers
            continue
        clock = "same clock net" if pins[source]["CLK"] == pins[name]["CLK"] else "other clock net"
        links[clock] += 1
        if buffers:
            links[clock + ", buffered"] += 1
        links["hold buffers on these links"] += buffers
    order = ("same clock net", "same clock net, buffered", "other clock net", "other clock net, buffered",
             "from a port or logic", "from a port or logic, buffered", "hold buffers on these links")
    return {"hold_buffers": len(holds), "by_end": dict(by_end.most_common()),
            "scan_links": {key: links[key] for key in order}}


# Tables

def number(value):
    if isinstance(value, float):
        return f"{value:,.1f}"
    return f"{value:,}"


def table(title, columns, rows):
    widths = [max(len(title), *(len(row[0]) for row in rows))]
    widths += [max(len(column), *(len(number(row[1][index])) for row in rows)) for index, column in enumerate(columns)]
    lines = ["  ".join([title.ljust(widths[0])] + [column.rjust(width) for column, width in zip(columns, widths[1:])])]
    for label, values in rows:
        lines.append("  ".join([label.ljust(widths[0])] + [number(value).rjust(width)
                                                            for value, width in zip(values, widths[1:])]))
    return "\n".join(lines)


def count_rows(stages):
    rows = [(label, [stages[stage]["kinds"][kind] for stage in STAGES]) for kind, label in KINDS]
    rows.append(("cells", [stages[stage]["cells"] for stage in STAGES]))
    rows.append(("cell area (um2)", [stages[stage]["area_um2"] for stage in STAGES]))
    rows.append(("hold buffer area (um2)", [stages[stage]["hold_area_um2"] for stage in STAGES]))
    rows.append(("hold buffer share (%)", [round(100.0 * stages[stage]["kinds"]["hold"] / stages[stage]["cells"], 1)
                                           if stages[stage]["cells"] else 0.0 for stage in STAGES]))
    rows.append(("register files", [stages[stage]["macros"] for stage in STAGES]))
    if any(stages[stage].get("blocks") for stage in STAGES):
        rows.append(("partition blocks", [sum(stages[stage]["blocks"].values()) for stage in STAGES]))
    rows.append(("taps", [stages[stage]["taps"] for stage in STAGES]))
    rows.append(("fillers", [stages[stage]["fillers"] for stage in STAGES]))
    return rows


def report_text(report):
    out = [f"Cell counts of {report['build']}",
           "Cells are standard cells without fillers, taps and register files, which are counted apart.", ""]
    for level, data in report["levels"].items():
        stages = data["stages"]
        out.append(table(level, STAGES, count_rows(stages)))
        detail = [("synthesis cells removed", [stages[stage]["synthesis_removed"] for stage in STAGES]),
                  ("synthesis cells on another size or Vt", [stages[stage]["synthesis_resized"] for stage in STAGES]),
                  ("flops swapped for scan flops", [stages[stage]["scan_swapped"] for stage in STAGES])]
        prefixes = sorted({prefix for stage in STAGES for prefix in stages[stage]["repair_prefixes"]})
        detail += [(f"repair buffers {prefix}*", [stages[stage]["repair_prefixes"].get(prefix, 0) for stage in STAGES])
                   for prefix in prefixes]
        out += ["", table(f"{level} detail", STAGES, detail)]
        added = [(label, [stages[stage]["kinds"][kind] - stages[previous]["kinds"][kind]
                          for previous, stage in zip(STAGES, STAGES[1:])]) for kind, label in KINDS]
        added.append(("cells", [stages[stage]["cells"] - stages[previous]["cells"]
                                for previous, stage in zip(STAGES, STAGES[1:])]))
        out += ["", table(f"{level} change by stage", STAGES[1:], added)]
        logged = data["logs"]
        rows = []
        for repair, key, label in LOG_ROWS:
            values = [logged[stage]["repairs"].get(repair, {}).get(key, 0) for stage in STAGES[1:]]
            if any(values):
                rows.append((label, values))
        if rows:
            out += ["", table(f"{level} stage logs", STAGES[1:], rows)]
        hold = data["hold"]
        out += ["", f"{level}: {hold['hold_buffers']:,} hold buffers in the final layout, by the pins they lead to"]
        out += [f"  {kind}: {count:,}" for kind, count in hold["by_end"].items()]
        out.append(f"{level}: scan links (scan input and the register or port that drives it)")
        out += [f"  {kind}: {count:,}" for kind, count in hold["scan_links"].items()]
        out.append("")
    flat = report["flat"]
    title = f"flat ({flat['blocks']} x {flat['block']} + {flat['top']})"
    out.append(table(title, STAGES, count_rows(flat["stages"])))
    return "\n".join(out) + "\n"


def flat_counts(levels):
    block, top = LEVELS
    copies = {stage: levels[top]["stages"][stage]["blocks"].get(block, 0) for stage in STAGES}
    if len(set(copies.values())) != 1 or not copies["synth"]:
        raise InputError(f"{top} holds {block} a varying or zero number of times: {copies}")
    blocks = copies["synth"]
    stages = {}
    for stage in STAGES:
        inner, outer = levels[block]["stages"][stage], levels[top]["stages"][stage]
        stages[stage] = {
            "kinds": {kind: blocks * inner["kinds"][kind] + outer["kinds"][kind] for kind, _ in KINDS},
            "cells": blocks * inner["cells"] + outer["cells"],
            "area_um2": round(blocks * inner["area_um2"] + outer["area_um2"], 3),
            "hold_area_um2": round(blocks * inner["hold_area_um2"] + outer["hold_area_um2"], 3),
            "macros": blocks * inner["macros"] + outer["macros"],
            "blocks": {},
            "taps": blocks * inner["taps"] + outer["taps"],
            "fillers": blocks * inner["fillers"] + outer["fillers"],
        }
    return {"block": block, "top": top, "blocks": blocks, "stages": stages}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        masters = {}
        for lef in args.lef:
            if not lef.is_file():
                fail(lef, 0, "missing")
            read_lef(lef, masters)
        report = {"build": str(args.build), "stages": list(STAGES), "levels": {}}
        for level in LEVELS:
            folder = args.build / level
            modules = read_netlist(folder / "synth" / f"{level}.v")
            if level not in modules:
                fail(folder / "synth" / f"{level}.v", 0, f"has no module {level}")
            synthesized = flatten(modules, level)
            stages = {"synth": count_stage(synthesized, synthesized, LEVELS, masters, folder / "synth")}
            logs = {}
            for stage in STAGES[1:]:
                path = folder / LAYOUT_FILES[stage].format(level=level)
                cells, nets = read_def(path, with_nets=stage == "final")
                stages[stage] = count_stage(cells, synthesized, LEVELS, masters, path)
                events = read_logs(path.parent)
                logs[stage] = {"repairs": summarize(events), "events": events}
                if stage == "final":
                    hold = hold_paths(cells, nets, masters, synthesized, LEVELS, path)
            report["levels"][level] = {"stages": stages, "logs": logs, "hold": hold}
        report["flat"] = flat_counts(report["levels"])
    except InputError as error:
        print(f"cell_counts: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "cell_counts.json").write_text(json.dumps(report, indent=1) + "\n")
    text = report_text(report)
    (args.out / "cell_counts.txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
