import os

import pya

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design_def, options)
design = layout.top_cell()

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF abstract: pin shapes and supply stripes on the
# pin layers. Those are no layout, so every cell but the design and its vias is emptied first,
# and each layout file then fills its own cells. Cells that the design does not use are dropped
# again.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
used = {cell.name for cell in layout.each_cell()}
for path in cell_layouts.split():
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index() and cell.name not in used:
        cell.prune_cell()

# BLACK BOXES
# A memory macro has no layout of its own in this kit: it stays an empty cell of its name, a
# black box that the memory's layout replaces. GDS_BLACK_BOXES names them; any other cell
# without a layout is an error.
allowed = set(os.environ.get("GDS_BLACK_BOXES", "").split())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
missing = [name for name in empty if name not in allowed]
if empty:
    print("gds: cells without a layout:", " ".join(empty))
if missing:
    print("gds: error: no layout and not a memory macro:", " ".join(missing))
    raise SystemExit(1)
layout.write(output)
print(f"gds: wrote {output} with top cell {design.name}")
