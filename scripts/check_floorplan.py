#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets of the specification."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
CHAIN_LENGTH = 400
# a port of the top's own chains stands on the die edge within this of its end flop
BESIDE_UM = 20.0
CUT_SHARE = 0.75
TRACK_PITCH_UM = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
KEEPOUT_UM = (80.0, 60.0)
TOP_LAYER = {"hha_partition": "M6", "hha_top": "M7"}
CHAINS = {"hha_partition": {"clk": range(0, 24)},
          "hha_top": {"clk": range(192, 212), "pclk": range(212, 216)}}
# registers that take an asynchronous input: synchronizer first stages and the transfer taps
SYNC_FIRST_STAGE = re.compile(r"stage1|\]\.transfer\b")
SCAN_FLOP = re.compile(r"^SDFH")
TAP = re.compile(r"^TAPCELL")
# a clock passes these pins on its way to the flops
CLOCK_INPUTS = ("CLK", "A")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        direction = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = {"direction": "INPUT", "layer": None, "rect": None}
                elif pin and words[0] == "DIRECTION":
                    self.pins[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "LAYER" and self.pins[macro][pin]["layer"] is None:
                    self.pins[macro][pin]["layer"] = words[1]
                elif pin and words[0] == "RECT" and self.pins[macro][pin]["rect"] is None:
                    self.pins[macro][pin]["rect"] = tuple(float(w) for w in words[1:5])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None


class Def:
    def __init__(self, path):
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special = []
        self.units = 1000.0
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in row.groups())
            self.rows.append((x / self.units, y / self.units, count * step / self.units))
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[words[0]] = (words[1], location)
        for statement in self.section(text, "PINS"):
            words = statement.split()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not layer or not place:
                self.pins[words[0]] = None
                continue
            self.pins[words[0]] = (layer.group(1), int(place.group(2)) / self.units, int(place.group(3)) / self.units)
        for statement in self.section(text, "NETS"):
            name = statement.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for statement in self.section(text, "BLOCKAGES"):
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            kind = statement.split()[0:2]
            self.blockages.append((kind, tuple(int(v) / self.units for v in box.groups())))
        for statement in self.section(text, "SPECIALNETS"):
            self.special.extend(self.special_points(statement))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [part.strip()[1:].strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def special_points(self, statement):
        points = []
        for wire in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", statement)[1:]:
            words = wire.split()
            if len(words) < 2:
                continue
            layer = words[0]
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire):
                x = previous[0] if x == "*" else int(x) / self.units
                y = previous[1] if y == "*" else int(y) / self.units
                if previous:
                    points.append((layer, previous, (x, y)))
                else:
                    points.append((layer, (x, y), (x, y)))
                previous = (x, y)
        return points


def transform(rect, origin, orient, size):
    """A LEF rectangle placed at origin in orient, as DEF writes them."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "N", "FS", "FN"):
        if orient in ("FN", "S"):
            x1, x2 = width - x2, width - x1
        if orient in ("FS", "S"):
            y1, y2 = height - y2, height - y1
    else:
        raise ValueError("orientation %s is not handled" % orient)
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


class Check:
    def __init__(self, level, design, floorplan, lef, settings):
        self.level = level
        self.design = design
        self.floorplan = floorplan
        self.lef = lef
        self.settings = settings
        self.failures = []

    def fail(self, item, message):
        self.failures.append("%s: %s" % (item, message))

    def edge_of(self, x, y):
        x1, y1, x2, y2 = self.design.die
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        return min(distances, key=distances.get)

    def blocks(self, master):
        return sorted(name for name, (cell, _) in self.design.components.items() if cell == master)

    def box(self, name):
        master, (x, y, orient) = self.design.components[name]
        width, height = self.lef.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height), orient

    # Utilization of the rows at the floorplan, scan flops counted, taps not
    def utilization(self):
        rows = sum(length * 0.27 for _, _, length in self.floorplan.rows)
        cells = 0.0
        for master, _ in self.floorplan.components.values():
            if TAP.match(master) or master not in self.lef.size:
                continue
            width, height = self.lef.size[master]
            if height <= 0.27 + 1e-6:
                cells += width * height
        share = cells / rows
        print("utilization %.3f (%.0f um2 of cells in %.0f um2 of rows)" % (share, cells, rows))
        if abs(share - UTILIZATION) > UTILIZATION_TOLERANCE:
            self.fail("utilization", "%.3f, target %.2f +/- %.2f" % (share, UTILIZATION, UTILIZATION_TOLERANCE))

    def pins_on(self, pattern, edge, span=None):
        found = 0
        for name, place in self.design.pins.items():
            if not re.fullmatch(pattern, name):
                continue
            found += 1
            if place is None:
                self.fail("pins", "%s is not placed" % name)
                continue
            layer, x, y = place
            where = self.edge_of(x, y)
            if where != edge:
                self.fail("pins", "%s on the %s edge, wanted %s" % (name, where, edge))
            along = x if edge in ("north", "south") else y
            if span and not span[0] <= along <= span[1]:
                self.fail("pins", "%s at %.2f, outside %.2f to %.2f" % (name, along, span[0], span[1]))
        if found == 0:
            self.fail("pins", "no port matches %s" % pattern)

    def layers(self):
        top = TOP_LAYER[self.level]
        number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d", layer) else 99
        low, high = self.settings["signal_layers"]
        if number(high) > number(top):
            self.fail("layers", "signals route up to %s, limit %s" % (high, top))
        for name, place in self.design.pins.items():
            if place and name not in ("VDD", "VSS") and number(place[0]) > number(top):
                self.fail("layers", "pin %s on %s, above %s" % (name, place[0], top))
        if self.level == "hha_partition":
            for layer, _, _ in self.design.special:
                if number(layer) > number(top):
                    self.fail("layers", "supply wire on %s, above %s" % (layer, top))
                    break

    # The top's own scan ports stand on the die edge level with their chain's end flop.
    def port_beside(self, port, flop):
        place = self.design.pins.get(port)
        if place is None:
            self.fail("scan", "%s is not placed" % port)
            return
        _, x, y = place
        box, _ = self.box(flop)
        flop_x, flop_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        edge = self.edge_of(x, y)
        offset = abs(x - flop_x) if edge in ("north", "south") else abs(y - flop_y)
        if offset > BESIDE_UM:
            self.fail("scan", "%s on the %s edge lies %.1f um along it from %s, limit %.0f" %
                      (port, edge, offset, flop, BESIDE_UM))

    # Scan chains, traced through the nets from each scan input to its output
    def scan_chains(self):
        loads = defaultdict(list)
        net_of = {}
        for net, terms in self.design.nets.items():
            for inst, pin in terms:
                net_of[(inst, pin)] = net
                loads[net].append((inst, pin))
        port_net = {pin: net for net, terms in self.design.nets.items() for inst, pin in terms if inst == "PIN"}
        seen = set()
        for clock, chains in CHAINS[self.level].items():
            for chain in chains:
                scan_in, scan_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
                net = port_net.get(scan_in)
                if net is None:
                    self.fail("scan", "%s drives nothing" % scan_in)
                    continue
                length = 0
                first = last = None
                while True:
                    flops, net = self.next_in_chain(net, loads, net_of, scan_out)
                    if len(flops) != 1:
                        if len(flops) > 1:
                            self.fail("scan", "chain %d forks into %s" % (chain, ", ".join(flops)))
                        break
                    flop = flops[0]
                    if flop in seen:
                        self.fail("scan", "chain %d loops at %s" % (chain, flop))
                        break
                    seen.add(flop)
                    length += 1
                    first = first or flop
                    last = flop
                    root = self.clock_root(net_of.get((flop, "CLK")), net_of)
                    if root != clock:
                        self.fail("scan", "chain %d: %s is clocked from %s, not %s" % (chain, flop, root, clock))
                    net = net_of.get((flop, "QN"))
                    if net is None:
                        break
                if ("PIN", scan_out) not in loads.get(net, []):
                    self.fail("scan", "chain %d does not reach %s" % (chain, scan_out))
                if length > CHAIN_LENGTH:
                    self.fail("scan", "chain %d has %d flops, limit %d" % (chain, length, CHAIN_LENGTH))
                if last and SYNC_FIRST_STAGE.search(last):
                    self.fail("scan", "chain %d ends on the synchronizer stage %s" % (chain, last))
                if self.level == "hha_top" and chain >= 192 and first:
                    self.port_beside(scan_in, first)
                    self.port_beside(scan_out, last)
                print("chain %d on %s: %d flops" % (chain, clock, length))
        flops = {name for name, (master, _) in self.design.components.items() if SCAN_FLOP.match(master)}
        if flops - seen:
            self.fail("scan", "%d scan flops are on no chain, such as %s" % (len(flops - seen), sorted(flops - seen)[0]))

    # The scan inputs behind a net, through the buffers and inverters that repair put in;
    # returns them, or the net that reaches the scan output.
    def next_in_chain(self, net, loads, net_of, scan_out):
        found = []
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in loads[current]:
                    if inst == "PIN" and pin == scan_out:
                        return [], current
                    if pin == "SI":
                        found.append(inst)
                    elif pin == "A" and re.match(r"^(BUF|INV|HB)", self.design.components[inst][0]):
                        following.append(net_of.get((inst, "Y")))
            frontier = [n for n in following if n]
            if found or not frontier:
                break
        return found, net

    def clock_root(self, net, net_of):
        for _ in range(64):
            if net is None:
                return None
            terms = self.design.nets[net]
            for inst, pin in terms:
                if inst == "PIN":
                    return pin
            driver = None
            for inst, pin in terms:
                master = self.design.components[inst][0]
                if self.lef.pins[master].get(pin, {}).get("direction") == "OUTPUT":
                    driver = inst
            if driver is None:
                return None
            net = next((net_of[(driver, pin)] for pin in CLOCK_INPUTS if (driver, pin) in net_of), None)
        return None

    def partition(self):
        x1, y1, x2, y2 = self.design.die
        width = x2 - x1
        middle = (x1 + width / 4, x2 - width / 4)
        self.pins_on(r"tuple_\w+(\[\d+\])?", "north")
        self.pins_on(r"scan_(in|out)\[\d+\]|scan_en|test_mode", "north")
        # merge pins spread over the whole row-channel edge, the clock at its middle
        self.pins_on(r"(walk|probe|ctrl|status)_\w+(\[\d+\])?|rst_n", "south")
        self.pins_on(r"clk", "south", middle)

        macros = [name for name, (master, _) in self.design.components.items() if master.startswith("fakeregfile_")]
        banks = sorted(name for name in macros if "u_sketch" in name)
        payloads = sorted(name for name in macros if "u_payload" in name)
        if len(banks) != 8 or len(payloads) != 2:
            self.fail("macros", "%d sketch banks and %d payload memories" % (len(banks), len(payloads)))
        columns = {"west": 0, "east": 0}
        for name in banks:
            (bx1, by1, bx2, by2), orient = self.box(name)
            if abs(bx1 - x1) < 1.0 and orient == "FN":
                columns["west"] += 1
            elif abs(bx2 - x2) < 1.0 and orient == "N":
                columns["east"] += 1
            else:
                self.fail("macros", "%s at x %.2f in %s does not face the logic from a side column" % (name, bx1, orient))
        if columns != {"west": 4, "east": 4}:
            self.fail("macros", "bank columns hold %s" % columns)
        for name in payloads:
            (px1, py1, px2, py2), orient = self.box(name)
            if py2 > y1 + (y2 - y1) / 3 or orient not in ("N", "FN"):
                self.fail("macros", "%s at y %.2f in %s is not at the south end" % (name, py1, orient))

    def top(self):
        x1, y1, x2, y2 = self.design.die
        parts = self.blocks("hha_partition")
        if len(parts) != 8:
            self.fail("macros", "%d partitions" % len(parts))
            return
        boxes = {}
        for name in parts:
            index = int(re.search(r"(\d+)$", name).group(1))
            boxes[index], orient = self.box(name)
            wanted = "N" if index < 4 else "FS"
            if orient != wanted:
                self.fail("macros", "%s in %s, wanted %s" % (name, orient, wanted))
        for index in range(8):
            row = [boxes[i] for i in range(index - index % 4, index - index % 4 + 4)]
            if row != sorted(row):
                self.fail("macros", "partitions are not west to east in index order")
                break
        if not all(boxes[i][1] > boxes[i + 4][3] for i in range(4)):
            self.fail("macros", "P0 to P3 are not north of P4 to P7")

        # ports
        for index in range(8):
            edge = "north" if index < 4 else "south"
            span = (boxes[index][0], boxes[index][2])
            self.pins_on(r"tuple%d_\w+(\[\d+\])?" % index, edge, span)
            bits = "|".join(str(24 * index + chain) for chain in range(24))
            self.pins_on(r"scan_(in|out)\[(%s)\]" % bits, edge, span)
        centre = (boxes[1][2], boxes[2][0])
        self.pins_on(r"clk|rst_n|scan_en|test_mode", "north", centre)
        self.pins_on(r"result_\w+(\[\d+\])?|pclk|presetn|p(addr|sel|enable|write|wdata|strb|rdata|ready|slverr)(\[\d+\])?|irq",
                     "east", ((y1 + y2) / 2, y2))

        # keep-out: blocked for cells and wires, and empty
        width, height = KEEPOUT_UM
        keepout = ((x1 + x2 - width) / 2, y1, (x1 + x2 + width) / 2, y1 + height)
        inside = lambda box: box[0] < keepout[2] - 1e-3 and box[2] > keepout[0] + 1e-3 and \
            box[1] < keepout[3] - 1e-3 and box[3] > keepout[1] + 1e-3
        covers = lambda box: box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3 and \
            box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3
        if not any(kind[0] == "PLACEMENT" and covers(box) for kind, box in self.design.blockages):
            self.fail("keepout", "no placement blockage covers it")
        blocked = {kind[1] for kind, box in self.design.blockages if kind[0] == "LAYER" and covers(box)}
        for layer in ["M%d" % n for n in range(1, 10)]:
            if layer not in blocked:
                self.fail("keepout", "no routing blockage on %s" % layer)
        for name, (master, place) in self.design.components.items():
            if place is None:
                continue
            w, h = self.lef.size.get(master, (0, 0))
            if inside((place[0], place[1], place[0] + w, place[1] + h)):
                self.fail("keepout", "%s (%s) lies in it" % (name, master))
        for layer, start, end in self.design.special:
            box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            if box[0] == box[2]:
                box = (box[0] - 1e-3, box[1], box[2] + 1e-3, box[3])
            if box[1] == box[3]:
                box = (box[0], box[1] - 1e-3, box[2], box[3] + 1e-3)
            if inside(box):
                self.fail("keepout", "a supply wire on %s crosses it" % layer)
                break
        for name, place in self.design.pins.items():
            if place and inside((place[1], place[2], place[1], place[2])):
                self.fail("keepout", "pin %s lies in it" % name)

        self.channel_cuts(boxes)

    # East-west nets can cross a cut between partitions only in the row and north
    # channels, on M2, M4 and M6.
    def channel_cuts(self, boxes):
        x1, y1, x2, y2 = self.design.die
        row_channel = (boxes[4][3], boxes[0][1])
        north_channel = (boxes[0][3], y2)
        cuts = {"P0|P1": (boxes[0][2] + boxes[1][0]) / 2, "P1|centre": boxes[1][2],
                "centre|P2": boxes[2][0], "P2|P3": (boxes[2][2] + boxes[3][0]) / 2}
        positions = self.pin_positions()
        for channel, (low, high) in (("row", row_channel), ("north", north_channel)):
            tracks = sum(int((high - low) / pitch) for pitch in TRACK_PITCH_UM.values())
            for cut, x in cuts.items():
                count = 0
                for net, points in positions.items():
                    if len(points) < 2:
                        continue
                    west = min(p[0] for p in points)
                    east = max(p[0] for p in points)
                    if not west < x < east:
                        continue
                    # a net crosses in the channel nearer to the middle of its pins
                    ys = sorted(p[1] for p in points)
                    middle = ys[len(ys) // 2]
                    nearer_north = abs(middle - sum(north_channel) / 2) < abs(middle - sum(row_channel) / 2)
                    if (channel == "north") == nearer_north:
                        count += 1
                share = count / tracks
                print("cut %s, %s channel: %d nets on %d tracks (%.0f%%)" % (cut, channel, count, tracks, 100 * share))
                if share >= CUT_SHARE:
                    self.fail("channels", "cut %s of the %s channel: %d nets on %d tracks" % (cut, channel, count, tracks))

    def pin_positions(self):
        positions = {}
        for net, terms in self.design.nets.items():
            if net in ("VDD", "VSS"):
                continue
            points = []
            for inst, pin in terms:
                if inst == "PIN":
                    place = self.design.pins.get(pin)
                    if place:
                        points.append((place[1], place[2]))
                    continue
                master, place = self.design.components[inst]
                if place is None:
                    continue
                rect = self.lef.pins[master].get(pin, {}).get("rect")
                if rect and master in self.lef.size and self.lef.size[master][0] > 20:
                    box = transform(rect, place[:2], place[2], self.lef.size[master])
                    points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
                else:
                    points.append(place[:2])
            positions[net] = points
        return positions

    def run(self):
        if self.level == "hha_partition":
            self.utilization()
            self.partition()
        else:
            self.top()
        self.layers()
        self.scan_chains()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    try:
        lefs = os.environ["LEFS"].split() + args.lef
        with open(args.settings) as handle:
            settings = json.load(handle)
        design = Def(args.placed)
        floorplan = Def(args.floorplan_def) if args.floorplan_def else None
        check = Check(args.level, design, floorplan, Lef(lefs), settings)
        check.run()
    except Exception as error:
        print("FLOORPLAN CHECK ERROR %s: %s: %s" % (args.level, type(error).__name__, error))
        return 1
    for failure in check.failures:
        print("FAIL " + failure)
    if check.failures:
        print("FLOORPLAN CHECK FAIL %s: %d findings" % (args.level, len(check.failures)))
        return 1
    print("FLOORPLAN CHECK PASS %s" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
