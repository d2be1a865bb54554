import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# ABSTRACTS OUT
# Cells that came from LEF abstracts are emptied, so only GDS layouts remain. Vias come from the
# DEF and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# LAYOUTS IN
# Each GDS replaces cells of the same name instead of adding to them. The tile's GDS holds its
# own copies of the standard cells and vias, and adding them to the library's would double every
# shape of a cell that both use.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in in_files.split():
    print(f"reading {path}")
    layout.read(path, overwrite)

# TOP HIERARCHY ONLY
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(layout.cell(design_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print(f"wrote {out_file} with {merged.cells()} cells")
