# GDS of a routed DEF with its cells' own layouts, run by KLayout in batch (see flow/flow.mk)

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology names its LEF files relative to the DEF's folder, and a DEF read from elsewhere
# silently loses its vias, so the LEFs are given with their full paths.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in the DEF")

# The DEF reader draws each cell from its LEF. Those drawings are dropped and the cells' own
# layouts read in their place; vias and the design's own wiring stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A partition's GDS holds the standard cells and vias again, under the same names and with the
# same shapes: each read replaces a cell of that name rather than adding to it.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# Cells that match the pattern empty may stay without a layout (the kit's register files have only
# an abstract); any other cell without one is an error.
allowed = re.compile(empty) if empty else None
missing = []
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        missing.append(cell.name)
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if missing or orphans:
    for name in missing:
        print(f"merge_gds: cell {name} has no layout")
    for name in orphans:
        print(f"merge_gds: cell {name} is placed nowhere")
    sys.exit(1)

result.write(out)
print(f"merge_gds: wrote {out} with {result.cells()} cells")
