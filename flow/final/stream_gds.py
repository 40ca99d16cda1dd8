# klayout -zz -r flow/final/stream_gds.py -rd lyt_file= -rd def_file= -rd lefs= -rd gds= -rd top= -rd out= -rd empty=
# empty is a pattern of cells that may stay without layout, such as the kit's SRAM abstracts;
# KLayout exits 0 on sys.exit with a message, so errors print and exit with 1
import re
import sys

import pya

lyt = pya.Technology()
lyt.load(lyt_file)  # noqa: F821
options = lyt.load_layout_options
# absolute LEF paths, since the technology's own count from the DEF's folder
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    print(f"ERROR: no cell {top} in {def_file}")  # noqa: F821
    sys.exit(1)

# cell abstracts from the LEFs give way to the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():  # noqa: F821
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)  # noqa: F821

errors = 0
allowed = re.compile(empty) if empty else None  # noqa: F821
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"cell {cell.name} has no layout, as allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
for cell in result.top_cells():
    if cell.name != top:  # noqa: F821
        print(f"ERROR: cell {cell.name} is not placed under {top}")  # noqa: F821
        errors += 1

if errors:
    print(f"ERROR: {errors} errors, no GDS written")
    sys.exit(1)
result.write(out)  # noqa: F821
print(f"wrote {out} with {result.cells()} cells")  # noqa: F821
