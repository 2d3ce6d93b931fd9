# GDS stream of xpic_tx
import sys

import pya

# Read the routed DEF
technology = pya.Technology()
technology.load(lyt)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(design)

# Empty the LEF abstracts, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell and SRAM layouts. Both SRAMs carry the same leaf cells, so a
# second copy overwrites the first instead of doubling its shapes.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    print(f"stream: merging {gds}")
    layout.read(gds, merge)

# Keep only the design's tree
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Fail on cells without layout
empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty())
for name in empty:
    print(f"stream: ERROR cell {name} has no layout")
if empty:
    sys.exit(1)

output.write(gds_file)
print(f"stream: wrote {gds_file} with {output.cells()} cells")
