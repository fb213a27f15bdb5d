#!/usr/bin/env python3
"""Cut pin access into the obstructions of a block's abstract LEF.

The abstract blocks every layer that the block uses over its whole outline, pins
included, so a wire of the level above that reaches a pin shorts with the
obstruction. Each pin on a routing layer gets a cutout in that layer's obstruction,
as deep as the pin plus a spacing and as wide as the pin plus a spacing on each side.
"""

import argparse
import re
import sys


def parse_rect(line):
    values = re.findall(r"-?\d+(?:\.\d+)?", line)
    return [float(v) for v in values[:4]]


def subtract(box, holes):
    # A box minus the holes inside it, as boxes: bands between the holes' y edges,
    # each cut at the holes that cover the band.
    x1, y1, x2, y2 = box
    edges = sorted({y1, y2} | {h[1] for h in holes} | {h[3] for h in holes})
    edges = [y for y in edges if y1 <= y <= y2]
    pieces = []
    for low, high in zip(edges, edges[1:]):
        if high - low <= 0:
            continue
        cuts = sorted((h[0], h[2]) for h in holes if h[1] <= low and h[3] >= high)
        start = x1
        for left, right in cuts:
            if left > start:
                pieces.append((start, low, min(left, x2), high))
            start = max(start, right)
        if start < x2:
            pieces.append((start, low, x2, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--spacing", type=float, default=0.036)
    args = parser.parse_args()

    text = open(args.lef).read()
    if "  OBS" not in text:
        sys.exit("%s: no OBS section" % args.lef)

    # pin shapes by layer
    pins = {}
    for block in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        layer = None
        for line in block.group(2).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            elif line.strip().startswith("RECT") and layer:
                pins.setdefault(layer, []).append(parse_rect(line))
    if not pins:
        sys.exit("%s: no pin shapes" % args.lef)

    start = text.index("  OBS")
    end = text.index("  END", start)
    body = text[start:end].splitlines()
    out = [body[0]]
    layer = None
    cut = 0
    for line in body[1:]:
        found = re.match(r"\s+LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            out.append(line)
            continue
        if not line.strip().startswith("RECT") or layer not in pins:
            out.append(line)
            continue
        box = parse_rect(line)
        holes = []
        for px1, py1, px2, py2 in pins[layer]:
            hole = (px1 - args.spacing, py1 - args.spacing, px2 + args.spacing, py2 + args.spacing)
            if hole[0] < box[2] and hole[2] > box[0] and hole[1] < box[3] and hole[3] > box[1]:
                holes.append((max(hole[0], box[0]), max(hole[1], box[1]), min(hole[2], box[2]), min(hole[3], box[3])))
        if not holes:
            out.append(line)
            continue
        cut += len(holes)
        for piece in subtract(box, holes):
            out.append("     RECT  %.4f %.4f %.4f %.4f ;" % piece)

    text = text[:start] + "\n".join(out) + "\n" + text[end:]
    open(args.lef, "w").write(text)
    print("%s: %d pin cutouts on %s" % (args.lef, cut, " ".join(sorted(pins))))


if __name__ == "__main__":
    main()
