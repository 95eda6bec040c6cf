# GDS merge of a routed level

import re
import sys

import pya

# Take the -rd values
names = ("def", "out", "lyt", "lefs", "gds", "empty", "pins_to_drawing")
args = {name: globals().get(name, "") for name in names}

technology = pya.Technology()
technology.load(args["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args["lefs"].split()
lefdef.read_lef_with_def = False
# Keep every cell empty, to be filled from the GDS files below
lefdef.macro_resolution_mode = 2

# Read the routed layout
layout = pya.Layout()
print(f"gds: reading {args['def']}")
layout.read(args["def"], options)
top = layout.top_cell()

# Fill the cells from their own layouts
# Cells that an earlier file gave are kept, so a standard cell that both a
# partition and the top use is not drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args["gds"].split():
    print(f"gds: merging {path}")
    layout.read(path, merge)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that every placed cell has a layout
allowed = re.compile(args["empty"]) if args["empty"] else None
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if allowed is None or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    print(f"gds: ERROR {len(missing)} cells have no layout, such as {missing[:5]}")
    sys.exit(1)

# Draw the pins on the metal itself
# A partition's pins then stay metal where the parent's wires end on them.
if args["pins_to_drawing"] == "1":
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        shapes = top.shapes(source)
        for shape in shapes.each():
            top.shapes(target).insert(shape)
            copied += 1
    print(f"gds: copied {copied} pin shapes to the drawing layers")

layout.write(args["out"])
print(f"gds: wrote {args['out']} with top cell {top.name}")
