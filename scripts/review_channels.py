#!/usr/bin/env python3
"""Widths of the top's channels against the limit for plain channels, with the logic each holds."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, Lef  # noqa: E402

PLAIN_LIMIT_UM = 12.0
# A channel wider than the limit counts as holding logic only for the width that its cells
# fill at the density the placement holds its merge groups to.
GROUP_FILL = 0.6
ROW_HEIGHT_UM = 0.27
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def areas(die, boxes, keepout):
    x1, y1, x2, y2 = die
    north = boxes[0][1], boxes[0][3]
    south = boxes[4][1], boxes[4][3]
    # east-west channels, then those that run north and south
    across = [
        ("row channel", (x1, south[1], x2, north[0])),
        ("north channel", (x1, north[1], x2, y2)),
        ("south strip", (x1, y1, x2, south[0])),
    ]
    vertical = [
        ("west strip, north row", (x1, north[0], boxes[0][0], north[1])),
        ("west strip, south row", (x1, south[0], boxes[4][0], south[1])),
        ("east strip, north row", (boxes[3][2], north[0], x2, north[1])),
        ("east strip, south row", (boxes[7][2], south[0], x2, south[1])),
    ]
    for west, east in ((0, 1), (2, 3), (4, 5), (6, 7)):
        row = north if west < 4 else south
        vertical.append(("P%d|P%d" % (west, east), (boxes[west][2], row[0], boxes[east][0], row[1])))
    vertical.append(("P5|keep-out", (boxes[5][2], south[0], keepout[0], keepout[3])))
    vertical.append(("keep-out|P6", (keepout[2], south[0], boxes[6][0], keepout[3])))
    return [(name, box, False) for name, box in across] + [(name, box, True) for name, box in vertical]


def keepout_box(design):
    # the keep-out is the M1 blockage that reaches the die's south edge
    for kind, box in design.blockages:
        if kind[:2] == ["LAYER", "M1"] and abs(box[1] - design.die[1]) < 1e-3:
            return box
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="build folder that holds hha_top/place and hha_partition/abstract")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    failures = []
    try:
        placed = os.path.join(args.layout, "hha_top", "place", "place.def")
        abstract = os.path.join(args.layout, "hha_partition", "abstract", "hha_partition.lef")
        lef = Lef(os.environ["LEFS"].split() + [abstract] + args.lef)
        design = Def(placed)
        parts = sorted((name for name, (master, _) in design.components.items() if master == "hha_partition"),
                       key=lambda name: int(name[-1]))
        if len(parts) != 8:
            raise ValueError("%d partitions in %s" % (len(parts), placed))
        boxes = []
        for name in parts:
            master, (x, y, _) = design.components[name]
            width, height = lef.size[master]
            boxes.append((x, y, x + width, y + height))
        keepout = keepout_box(design)
        if keepout is None:
            raise ValueError("no keep-out blockage at the south edge of %s" % placed)

        cells = []
        for name, (master, place) in design.components.items():
            if place is None or master.startswith(NOT_LOGIC) or master not in lef.size:
                continue
            width, height = lef.size[master]
            if height <= ROW_HEIGHT_UM + 1e-6:
                cells.append((place[0] + width / 2, place[1] + height / 2, width * height))

        print("%-22s %8s %8s %10s %9s" % ("channel", "width_um", "long_um", "cells_um2", "logic_um"))
        for name, (left, bottom, right, top), vertical in areas(design.die, boxes, keepout):
            across, along = right - left, top - bottom
            if not vertical:
                across, along = along, across
            if across <= 1e-3 or along <= 1e-3:
                continue
            area = sum(a for x, y, a in cells if left <= x < right and bottom <= y < top)
            logic = area / (GROUP_FILL * along)
            print("%-22s %8.3f %8.3f %10.1f %9.2f" % (name, across, along, area, logic))
            if across > PLAIN_LIMIT_UM + 1e-3 and logic < across - PLAIN_LIMIT_UM:
                failures.append("%s is %.3f um wide and its cells fill %.2f um of it at %.0f%%, so %.2f um is plain"
                                % (name, across, logic, 100 * GROUP_FILL, across - logic))
    except (OSError, KeyError, ValueError) as error:
        print("CHANNEL CHECK ERROR: %s: %s" % (type(error).__name__, error))
        return 1
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("CHANNEL CHECK FAIL: %d findings" % len(failures))
        return 1
    print("CHANNEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
