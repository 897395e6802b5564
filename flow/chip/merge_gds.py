# Chip GDS from the routed DEF

# The slice's GDS is read first, and each library after it adds only the cells
# that are not there yet. The kit's two memory types ship leaf cells of the
# same names whose pin and text shapes differ, and the slice holds the
# two-port type, so the slice's cells must stay as its own GDS has them.

import re
import klayout.db as db

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# Read the routed DEF and empty the cells of its LEF macros
# The vias that the DEF defines stay, apart from those that the slice's GDS
# also holds under the same name, which it brings back.
first, *libraries = in_files.split()
slice_layout = db.Layout()
slice_layout.read(first)
slice_cells = {cell.name for cell in slice_layout.each_cell()}
layout = db.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (not cell.name.startswith("VIA_") or cell.name in slice_cells):
        cell.clear()

# Read the slice, then the libraries without touching a cell already filled
layout.read(first)
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for library in libraries:
    layout.read(library, skip)

# Keep the chip's own tree
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design_name)
merged_top.copy_tree(top)

# Fail on an empty cell that is not a known placeholder
allowed = re.compile(allow_empty)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
if empty:
    raise RuntimeError(f"merge_gds: {len(empty)} cells without layout: {empty[:10]}")

# Add the seal ring
merged.read(seal_file)
for cell in merged.top_cells():
    if cell.cell_index() != merged_top.cell_index():
        merged_top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

merged.write(out_file)
print(f"merge_gds: wrote {out_file}")
