#!/usr/bin/env python3
"""DRC windows that an ECO touches, and which of them the sign-off runs have drawn.

The die is cut into windows of about 10 um: ceil(width / 10) columns and
ceil(height / 10) rows of equal size. A window is touched when an added cell or a
wire or via of a re-routed net lies in it. A drawn window is found from the cut that
a DRC run leaves beside its deck (windowN.gds), by the middle of its vias: a cut keeps
every shape that reaches into the window, and vias reach out of it the least.
"""

import argparse
import glob
import math
import os
import re
import sys

VIA_LAYERS = [(25, 0), (35, 0), (45, 0)]


def read_names(path):
    with open(path) as source:
        return {line.split("\t")[0].strip() for line in source if line.strip()}


def def_unescape(name):
    return name.replace("\\", "")


def route_boxes(statement, units):
    """Boxes of the wires and vias of one net's routing, path by path."""
    boxes = []
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)
    if len(routing) < 2:
        return boxes
    # patches (RECT) and virtual points are given relative to the point before them
    wires = re.sub(r"\b(RECT|VIRTUAL)\s*\([^()]*\)", " ", routing[1])
    for path in re.split(r"\bNEW\b", wires):
        last = None
        for group in re.findall(r"\(([^()]*)\)", path):
            coords = group.split()
            if len(coords) < 2 or not re.fullmatch(r"-?\d+|\*", coords[0]):
                continue
            x = last[0] if coords[0] == "*" else float(coords[0]) / units
            y = last[1] if coords[1] == "*" else float(coords[1]) / units
            if last is None:
                boxes.append((x, y, x, y))
            else:
                boxes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = (x, y)
    return boxes


def read_def(path, cells, nets):
    """Die box, and boxes (um) of the added cells and of the re-routed nets' segments."""
    units = 1000.0
    die = None
    boxes = []
    found_cells = set()
    found_nets = set()
    section = None
    net = None
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if found and def_unescape(found.group(1)) in cells:
                        x, y = float(found.group(3)) / units, float(found.group(4)) / units
                        boxes.append((x, y, x + 1.0, y + 0.27))
                        found_cells.add(def_unescape(found.group(1)))
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    name = def_unescape(words[1])
                    net = name if name in nets else None
                    statement = ""
                if net:
                    statement += " " + line.strip()
                if net and statement.rstrip().endswith(";"):
                    found_nets.add(net)
                    boxes.extend(route_boxes(statement, units))
                    net = None
                    statement = ""
    missing_cells = cells - found_cells
    missing_nets = nets - found_nets
    if die is None:
        sys.exit(f"eco_windows: no DIEAREA in {path}")
    if missing_cells:
        sys.exit(f"eco_windows: {len(missing_cells)} added cells not placed in {path}, such as {sorted(missing_cells)[0]}")
    return die, boxes, missing_nets


def grid(die):
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / 10.0), math.ceil(height / 10.0)
    return columns, rows, width / columns, height / rows


def tiles_of(box, die, step):
    columns, rows, width, height = step
    first_x = max(0, int((box[0] - die[0]) // width))
    last_x = min(columns - 1, int((box[2] - die[0]) // width))
    first_y = max(0, int((box[1] - die[1]) // height))
    last_y = min(rows - 1, int((box[3] - die[1]) // height))
    return {(i, j) for i in range(first_x, last_x + 1) for j in range(first_y, last_y + 1)}


def drawn_tiles(folder, die, step):
    import klayout.db as kdb
    found = set()
    unplaced = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = kdb.Layout()
        layout.read(path)
        region = kdb.Region()
        for via in VIA_LAYERS:
            layer = layout.find_layer(*via)
            if layer is not None:
                region += kdb.Region(layout.top_cell().begin_shapes_rec(layer))
        if region.is_empty():
            # a window with no vias holds no routed wire, so none of the ECO's
            region = kdb.Region(layout.top_cell().begin_shapes_rec(layout.find_layer(7, 0) or 0))
            unplaced.append(os.path.basename(path))
            if region.is_empty():
                continue
        box = region.bbox().to_dtype(layout.dbu)
        middle = ((box.left + box.right) / 2, (box.bottom + box.top) / 2)
        found |= tiles_of((middle[0], middle[1], middle[0], middle[1]), die, step)
    return found, unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--added", required=True, help="added cells, one a line")
    parser.add_argument("--rerouted", required=True, help="re-routed nets, one a line")
    parser.add_argument("--drc", nargs="*", default=[], help="drc folders of sign-off runs, as SEED=FOLDER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_names(args.added)
    nets = read_names(args.rerouted)
    die, boxes, missing_nets = read_def(args.def_file, cells, nets)
    step = grid(die)
    touched = set()
    for box in boxes:
        touched |= tiles_of(box, die, step)

    lines = [f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {step[0]} x {step[1]} windows of "
             f"{step[2]:.3f} x {step[3]:.3f} um",
             f"added cells {len(cells)}, re-routed nets {len(nets)} ({len(missing_nets)} without wires in the DEF)",
             f"windows touched {len(touched)}"]
    covered = set()
    for entry in args.drc:
        seed, folder = entry.split("=", 1)
        drawn, unplaced = drawn_tiles(folder, die, step)
        cuts = len(glob.glob(os.path.join(folder, "window*.gds")))
        if not drawn:
            sys.exit(f"eco_windows: no window cuts in {folder}")
        hits = drawn & touched
        covered |= hits
        lines.append(f"seed {seed}: {cuts} windows cut, {len(drawn)} placed on the grid "
                     f"({len(unplaced)} without vias placed by their gates or not at all), "
                     f"touched ones among them: {' '.join(f'{i},{j}' for i, j in sorted(hits)) or 'none'}")
    missing = sorted(touched - covered)
    lines.append(f"touched windows drawn {len(touched & covered)} of {len(touched)}")
    lines.append("not drawn: " + " ".join(f"{i},{j}" for i, j in missing))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + lines[-2:]))
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
