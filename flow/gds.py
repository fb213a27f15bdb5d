# GDS of a routed level: the DEF streamed with the platform's layer map, the cells' own
# layouts merged in, pins drawn as metal too
import re

import pya

LEF_FILES = lef_files.split()  # noqa: F821 (klayout -rd)
GDS_FILES = gds_files.split()  # noqa: F821
TOP = top  # noqa: F821
ALLOW_EMPTY = re.compile(allow_empty) if allow_empty else None  # noqa: F821
PIN, DRAWN = 251, 0

# The technology file names its LEF relative to the DEF's folder, so the LEFs are given
# here in full; a missing one costs the vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = LEF_FILES
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(TOP).cell_index()

# A block's LEF holds no drawn shapes, so the reader places a flipped block as if it had
# no size. Each placement of a block is moved so that its outline's lower left corner
# lies where the DEF puts it.
sizes = {}
for path in LEF_FILES:
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))
blocks = [c for c in layout.each_cell()
          if c.cell_index() != top_index and c.is_empty() and not c.is_ghost_cell() and c.name in sizes]
for block in blocks:
    width, height = sizes[block.name]
    outline = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    for instance in layout.cell(TOP).each_inst():
        if instance.cell_index != block.cell_index():
            continue
        trans = instance.trans
        turned = pya.Trans(trans.rot, trans.is_mirror(), 0, 0) * outline
        instance.trans = pya.Trans(trans.rot, trans.is_mirror(), trans.disp - turned.p1)

# Cells come from their own layouts, not from the LEF's shapes. A block's LEF cell is not
# a ghost cell as the kit's are, so each is made one, or its GDS would be skipped.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
# A cell that an earlier file gave its layout keeps it: the partition's GDS holds the
# kit's cells too.
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in GDS_FILES:
    layout.read(path, reading)

out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(TOP).copy_tree(layout.cell(TOP))

errors = 0
for cell in out.each_cell():
    if cell.is_empty():
        if ALLOW_EMPTY and ALLOW_EMPTY.match(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

# The DEF reader puts port pins on the pin datatype alone. A parent's wire that ends on
# such a pin would meet no metal, so pins are copied to the drawn layer of their metal.
top_cell = out.cell(TOP)
for info in list(out.layer_infos()):
    if info.datatype == PIN:
        source = out.layer(info)
        target = out.layer(info.layer, DRAWN)
        top_cell.shapes(target).insert(top_cell.shapes(source))

# No time stamps, so a layout written again from the same DEF is the same file, and
# sign-off's record of the file it judged still holds.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
out.write(out_file, options)  # noqa: F821
print(f"wrote {out_file} with {sum(1 for _ in out.each_cell())} cells")  # noqa: F821
if errors:
    raise SystemExit(1)
