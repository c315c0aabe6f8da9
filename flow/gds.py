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
# Each layout replaces the abstract that the LEF gave its cell. Cells that the design
# does not use are dropped again.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
used = {cell.name for cell in layout.each_cell()}
for path in cell_layouts.split():
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index() and cell.name not in used:
        cell.prune_cell()

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    print("gds: cells without a layout:", " ".join(empty))
layout.write(output)
print(f"gds: wrote {output} with top cell {design.name}")
