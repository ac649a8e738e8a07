# Run as: klayout -b -r flow/stream_gds.py -rd tech=LYT -rd layer_map=MAP -rd def_file=DEF
#   -rd top=TOP -rd lefs="LEF ..." -rd gds_files="GDS ..." -rd out=GDS
import sys

import pya

# The technology's LEF/DEF reader takes the LEFs and the layer map named here. Given as absolute
# paths, they do not depend on the folder of the DEF.
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.map_file = layer_map  # noqa: F821

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")  # noqa: F821

# The cells as the DEF reader built them from their LEFs are emptied and filled from the cell
# libraries' GDS. The vias that the reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)  # noqa: F821

# Every cell that the DEF places needs a layout. Cells inside the RAMs' own layout may be empty.
errors = 0
merged_top = merged.cell(top)  # noqa: F821
for index in merged_top.each_child_cell():
    cell = merged.cell(index)
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("stream: the DEF gave no vias")
    errors += 1

merged.write(out)  # noqa: F821
print(f"stream: {out} with {merged.cells()} cells, {vias} via cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
