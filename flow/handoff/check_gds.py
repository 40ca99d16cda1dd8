# klayout -zz -r flow/handoff/check_gds.py -rd gds= -rd top= -rd block_gds= -rd block= -rd copies=
# block_gds, block and copies are empty for a level with no hardened block inside
import sys

import pya


# klayout 0.30 exits with 0 and prints nothing on sys.exit with a message
def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)  # noqa: F821
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    fail(f"{gds} has top cells {tops}, not {top}")  # noqa: F821
print(f"{gds}: top cell {top}, {layout.cells()} cells")  # noqa: F821

if block_gds:  # noqa: F821
    # the block's own stream, cell by cell, inside the level's
    reference = pya.Layout()
    reference.read(block_gds)  # noqa: F821
    placed = sum(1 for inst in layout.cell(top).each_inst() if inst.cell.name == block)  # noqa: F821
    if placed != int(copies):  # noqa: F821
        fail(f"{top} places {placed} copies of {block}, the netlist {copies}")  # noqa: F821
    differences = []
    doubled = set()
    shapes = 0
    for cell in reference.each_cell():
        merged = layout.cell(cell.name)
        if merged is None:
            differences.append(f"cell {cell.name} is missing")
            continue
        if merged.child_instances() != cell.child_instances():
            differences.append(f"cell {cell.name} has {merged.child_instances()} instances, not {cell.child_instances()}")
        # shapes compared as sets: the kit's cells and vias, which the level's own stream and the
        # block's both carry, come out of the merge with each shape twice, which changes no geometry
        for index in reference.layer_indexes():
            info = reference.get_info(index)
            wanted = {str(shape) for shape in cell.shapes(index).each()}
            found = layout.find_layer(info)
            present = {str(shape) for shape in merged.shapes(found).each()} if found is not None else set()
            if present != wanted:
                differences.append(f"cell {cell.name} on {info}: {len(wanted - present)} shapes missing,"
                                   f" {len(present - wanted)} others")
            if found is not None and merged.shapes(found).size() > cell.shapes(index).size():
                doubled.add(cell.name)
            shapes += len(wanted)
    for difference in differences[:10]:
        print(f"  {difference}")
    if differences:
        fail(f"{len(differences)} differences between {block_gds} and {block} in {gds}")  # noqa: F821
    print(f"{block}: {placed} copies, {reference.cells()} cells and {shapes} distinct shapes as in {block_gds}")  # noqa: F821
    if doubled:
        print(f"{len(doubled)} cells hold their shapes twice, {', '.join(sorted(doubled)[:4])} first")
