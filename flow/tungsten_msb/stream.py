# -----------------------------------------------------------------------------
# stream.py : GDS of the top, merged with the routed slice
# -----------------------------------------------------------------------------
# tech, lefs, design, top_cell, blocks, cells, empty_allowed and out are
# given by KLayout's -rd options.
import re
import sys

import pya

# =============================================================================
# Options
# =============================================================================
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# =============================================================================
# Design
# =============================================================================
layout = pya.Layout()
layout.read(design, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"stream: {design} has no cell {top_cell}")

# The cells that the DEF reader made from LEF hold only pins. They are
# emptied and take their drawn layout from the GDS files below.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Each block's GDS fills its empty cell. The kit's cells are read last and
# replace the copies that came inside a block, so every standard cell holds
# the kit's own layout.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in blocks.split():
    layout.read(path, merge)

replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, replace)

# =============================================================================
# Result
# =============================================================================
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(top)

# Macros without layout in the kit stay empty cells, which sign-off treats
# as black boxes. Any other empty cell is an error.
black_box = re.compile(empty_allowed)
errors = []
for cell in result.each_cell():
    if cell.name == top_cell:
        continue
    if cell.is_empty() and not black_box.fullmatch(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed under {top_cell}")
    if "$" in cell.name:
        errors.append(f"cell {cell.name} is a renamed copy")
for cell in result.each_cell():
    if cell.name != top_cell and cell.is_empty() and black_box.fullmatch(cell.name):
        print(f"stream: {cell.name} left empty as a black box")

if errors:
    for error in errors:
        print(f"stream: {error}")
    sys.exit(1)

# No time stamps, so that the same layout streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print(f"stream: wrote {out} with {result.cells()} cells")
