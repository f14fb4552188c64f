# GDS of the final layout
#
# Run by KLayout: klayout -zz -r gds.py -rd def_file=... -rd out=... -rd tech=...
#   -rd map_file=... -rd lefs="..." -rd gds="..."

import sys

import pya

# Placeholder cells inside the kit's SRAM layouts, which are empty by design
ALLOWED_EMPTY = "RM_IHPSG13_1P_BITKIT_16x2_"


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# Read the DEF with every cell as an empty reference, to be filled from
# the kit's layouts, and signal pins on the datatype the decks read
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = map_file
config.macro_resolution_mode = 2
config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail("the DEF has no top cell")

# Merge the kit's cell and SRAM layouts into the empty references
for path in gds.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Drop the kit cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Stop on a cell that has no layout
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith(ALLOWED_EMPTY)]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[0]}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    fail(f"the layout has several top cells: {' '.join(tops)}")

# Count the pin shapes and labels of the top cell
pins = 0
labels = 0
for info in layout.layer_infos():
    index = layout.layer(info)
    shapes = top.shapes(index)
    if info.datatype == 2:
        pins += shapes.size()
    elif info.datatype == 25:
        labels += shapes.size()
if not pins or not labels:
    fail(f"the top cell has {pins} pin shapes and {labels} labels")

# Write without dates, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: wrote {out}, top cell {top.name}, {pins} pin shapes, {labels} labels")
