"""Small top layouts and a runner for the self-tests of the floorplan review scripts."""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")

PART_WIDTH = 20.0
PART_HEIGHT = 30.0
MARGIN = 5.0
CHANNEL = 5.0
SOUTH = 2.0
NORTH = 5.0
KEEPOUT = (20.0, 10.0)


def run(script, *arguments, env=None):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *map(str, arguments)],
                            capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def outline(row_channel, centre):
    """Partition origins, die and keep-out of a small top, in um."""
    columns = [MARGIN, MARGIN + PART_WIDTH + CHANNEL]
    columns += [columns[1] + PART_WIDTH + centre, columns[1] + 2 * PART_WIDTH + centre + CHANNEL]
    width = columns[3] + PART_WIDTH + MARGIN
    height = SOUTH + 2 * PART_HEIGHT + row_channel + NORTH
    origins = [(x, SOUTH + PART_HEIGHT + row_channel) for x in columns] + [(x, SOUTH) for x in columns]
    keepout = ((width - KEEPOUT[0]) / 2, 0.0, (width + KEEPOUT[0]) / 2, KEEPOUT[1])
    return origins, (width, height), keepout


def dbu(value):
    return int(round(value * 1000))


def write_abstract(layout):
    folder = os.path.join(layout, "hha_partition", "abstract")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "hha_partition.lef"), "w") as out:
        out.write("MACRO hha_partition\n  CLASS BLOCK ;\n  SIZE %.3f BY %.3f ;\nEND hha_partition\n" % (PART_WIDTH, PART_HEIGHT))


def components(origins, cells):
    lines = ["COMPONENTS %d ;" % (8 + len(cells))]
    for index, (x, y) in enumerate(origins):
        orient = "N" if index < 4 else "FS"
        lines.append("    - u_part%d hha_partition + FIXED ( %d %d ) %s ;" % (index, dbu(x), dbu(y), orient))
    for name, master, x, y, extra in cells:
        lines.append("    - %s %s + PLACED ( %d %d ) N%s ;" % (name, master, dbu(x), dbu(y), extra))
    lines.append("END COMPONENTS")
    return lines


def header(size):
    return ["VERSION 5.8 ;", "DESIGN hha_top ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(size[0]), dbu(size[1]))]


def blockages(keepout):
    box = "RECT ( %d %d ) ( %d %d )" % tuple(dbu(value) for value in keepout)
    return ["BLOCKAGES 2 ;", "    - LAYER M1 %s ;" % box, "    - PLACEMENT %s ;" % box, "END BLOCKAGES"]
