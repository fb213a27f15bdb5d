#!/usr/bin/env python3
"""Routed wires across each channel cut of the top, on M2, M4 and M6, against the tracks there."""

import argparse
import collections
import os
import re
import sys

CUT_SHARE = 0.75
LAYERS = ("M2", "M4", "M6")
SCAN_STEP_UM = 1.0
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


class Routed:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.tracks = collections.defaultdict(set)
        self.parts = {}
        self.keepout = None
        self.wires = collections.defaultdict(list)
        self.supply = collections.defaultdict(list)
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    section = self.header(text)
                    continue
                if text.startswith("END "):
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"- (\S+) hha_partition .*?\( (-?\d+) (-?\d+) \)", text)
                    if match:
                        self.parts[int(match.group(1)[-1])] = (int(match.group(2)), int(match.group(3)))
                elif section == "BLOCKAGES":
                    match = re.match(r"- LAYER M1 .*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
                    if match and int(match.group(2)) == self.die[1]:
                        self.keepout = tuple(int(value) for value in match.groups())
                elif section in ("NETS", "SPECIALNETS"):
                    if text.startswith("- "):
                        net = text.split()[1]
                    else:
                        self.wire(section, net, text)
        if self.units is None or self.die is None:
            raise ValueError("%s has no units or die area" % path)

    def header(self, text):
        if text.startswith("UNITS DISTANCE MICRONS"):
            self.units = float(text.split()[3])
        elif text.startswith("DIEAREA"):
            self.die = tuple(int(value) for value in re.findall(r"-?\d+", text))
        elif text.startswith("TRACKS Y"):
            words = text.split()
            if words[-2] in LAYERS:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                self.tracks[words[-2]].update(range(start, start + count * step, step))
        elif re.match(r"(COMPONENTS|BLOCKAGES|NETS|SPECIALNETS) \d+ ;", text):
            return text.split()[0]
        return None

    def wire(self, section, net, text):
        match = re.match(r"(?:\+ ROUTED|NEW) (M\d+)(?: (\d+))?", text)
        if not match or match.group(1) not in LAYERS:
            return
        points = POINT.findall(text)
        if len(points) < 2 or "RECT" in text:
            return
        (x1, y1), (x2, y2) = points[:2]
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 != y2 or x1 == x2:
            return
        left, right = min(x1, x2), max(x1, x2)
        if section == "NETS":
            self.wires[match.group(1)].append((y1, left, right))
        else:
            half = int(match.group(2) or 0) // 2
            self.supply[match.group(1)].append((y1 - half, y1 + half, left, right))

    def crossing(self, x, bottom, top):
        """Tracks of each layer between bottom and top at x: all, taken by signal wires, covered by supply."""
        counts = {}
        for layer in LAYERS:
            tracks = {track for track in self.tracks[layer] if bottom <= track < top}
            used = {y for y, left, right in self.wires[layer] if y in tracks and left < x < right}
            covered = {track for low, high, left, right in self.supply[layer] if left <= x <= right
                       for track in tracks if low <= track <= high}
            counts[layer] = (len(tracks), len(used), len(covered - used))
        return counts


def cuts(design, width, height):
    scale = design.units
    boxes = {}
    for index, (x, y) in design.parts.items():
        boxes[index] = (x, y, x + round(width * scale), y + round(height * scale))
    if sorted(boxes) != list(range(8)):
        raise ValueError("the layout holds partitions %s" % sorted(boxes))
    if design.keepout is None:
        raise ValueError("no keep-out blockage at the south edge")
    x1, y1, x2, y2 = design.die
    row = (boxes[4][3], boxes[0][1])
    north = (boxes[0][3], y2)
    south = (y1, boxes[4][1])
    places = ((0, 1, (boxes[0][2] + boxes[1][0]) // 2), (1, None, boxes[1][2]),
              (None, 2, boxes[2][0]), (2, 3, (boxes[2][2] + boxes[3][0]) // 2))
    found = []
    for channel, (bottom, top), offset in (("row", row, 0), ("north", north, 0), ("south", south, 4)):
        for west, east, x in places:
            sides = ["centre" if index is None else "P%d" % (index + offset) for index in (west, east)]
            found.append(("%s %s" % (channel, "|".join(sides)), x, bottom, top))
    left, bottom, right, top = design.keepout
    for name, x in (("west edge", left), ("middle", (left + right) // 2), ("east edge", right)):
        found.append(("above keep-out, %s" % name, x, top, row[0]))
    found.append(("P5|keep-out", (boxes[5][2] + left) // 2, boxes[5][1], top))
    found.append(("keep-out|P6", (right + boxes[6][0]) // 2, boxes[6][1], top))
    return found, (("row", row), ("north", north))


def share(counts):
    tracks = sum(count[0] for count in counts.values())
    used = sum(count[1] for count in counts.values())
    return used / tracks if tracks else 1.0


def judge(name, counts, failures):
    for layer, (tracks, used, covered) in counts.items():
        if tracks == 0:
            failures.append("%s: no %s tracks" % (name, layer))
        elif used / tracks >= CUT_SHARE:
            failures.append("%s: %d of %d %s tracks taken" % (name, used, tracks, layer))
    if share(counts) >= CUT_SHARE:
        failures.append("%s: %.0f%% of the tracks taken" % (name, 100 * share(counts)))


def line(name, x, counts, units):
    layers = "  ".join("%s %4d/%4d (%2.0f%%, %3d supply)" % (layer, used, tracks, 100.0 * used / max(tracks, 1), covered)
                       for layer, (tracks, used, covered) in counts.items())
    return "%-26s x %8.3f  %5.1f%%  %s" % (name, x / units, 100 * share(counts), layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="build folder that holds hha_top/final and hha_partition/abstract")
    parser.add_argument("--def", dest="routed", help="routed DEF, in place of the layout's final one")
    args = parser.parse_args()
    failures = []
    try:
        routed = args.routed or os.path.join(args.layout, "hha_top", "final", "hha_top.def")
        abstract = os.path.join(args.layout, "hha_partition", "abstract", "hha_partition.lef")
        with open(abstract) as lef:
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read())
        if not size:
            raise ValueError("%s gives no size" % abstract)
        design = Routed(routed)
        if not design.wires:
            raise ValueError("%s holds no routed signal wires" % routed)
        found, channels = cuts(design, float(size.group(1)), float(size.group(2)))

        print("routed wires across the cuts of %s" % routed)
        for name, x, bottom, top in found:
            counts = design.crossing(x, bottom, top)
            print(line(name, x, counts, design.units))
            judge(name, counts, failures)

        # the fullest cut along each channel, which need not lie between partitions
        step = round(SCAN_STEP_UM * design.units)
        for channel, (bottom, top) in channels:
            worst = None
            for x in range(design.die[0] + step, design.die[2], step):
                counts = design.crossing(x, bottom, top)
                if worst is None or share(counts) > share(worst[1]):
                    worst = (x, counts)
            print(line("%s channel, fullest" % channel, worst[0], worst[1], design.units))
            judge("%s channel at x %.1f" % (channel, worst[0] / design.units), worst[1], failures)
    except (OSError, ValueError, IndexError) as error:
        print("CUT CHECK ERROR: %s: %s" % (type(error).__name__, error))
        return 1
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("CUT CHECK FAIL: %d findings" % len(failures))
        return 1
    print("CUT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
