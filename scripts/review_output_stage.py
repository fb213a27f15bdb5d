#!/usr/bin/env python3
"""Holds the top's output stage to its box in the east strip, beside the result ports."""

import argparse
import json
import os
import re
import sys

STAGE = re.compile(r"^(u_merge\.u_result_port\.|u_result_reset_sync\.)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)(.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="build folder that holds hha_top/floorplan and hha_top/place")
    parser.add_argument("--def", dest="placed", help="placed DEF, in place of the layout's own")
    args = parser.parse_args()
    try:
        settings = os.path.join(args.layout, "hha_top", "floorplan", "settings.json")
        with open(settings) as handle:
            left, bottom, right, top = json.load(handle)["output_box"]
        placed = args.placed or os.path.join(args.layout, "hha_top", "place", "place.def")
        with open(placed) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        cells = []
        for line in text.splitlines():
            match = COMPONENT.match(line)
            if match and STAGE.match(match.group(1).replace("\\", "")):
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                cells.append((match.group(1), x, y, "REGION" in match.group(5)))
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print("OUTPUT STAGE CHECK ERROR: %s: %s" % (type(error).__name__, error))
        return 1
    if not cells:
        print("OUTPUT STAGE CHECK ERROR: no output stage cell in %s" % placed)
        return 1

    outside = [cell for cell in cells if not (left <= cell[1] < right and bottom <= cell[2] < top)]
    fenced = sum(1 for cell in cells if cell[3])
    xs = sorted(cell[1] for cell in cells)
    ys = sorted(cell[2] for cell in cells)
    print("output stage: %d cells, %d in a region, %d outside %.3f %.3f %.3f %.3f, median at %.1f %.1f um"
          % (len(cells), fenced, len(outside), left, bottom, right, top, xs[len(xs) // 2], ys[len(ys) // 2]))
    if outside:
        name, x, y, _ = outside[0]
        print("FAIL %d of %d output stage cells lie outside its box, such as %s at %.3f %.3f"
              % (len(outside), len(cells), name, x, y))
        print("OUTPUT STAGE CHECK FAIL")
        return 1
    print("OUTPUT STAGE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
