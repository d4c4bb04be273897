"""Moves the fill that the GDS merge puts into a cell of its own (TOP_DEF_FILL) into the top cell, and
writes the result to a second file."""
import sys

import klayout.db as db

path, target = sys.argv[1:3]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
fill = layout.cell(top.name + "_DEF_FILL")
if fill is None:
    sys.exit(f"{path} holds no cell {top.name}_DEF_FILL")
instances = [inst for inst in top.each_inst() if inst.cell_index == fill.cell_index()]
if len(instances) != 1 or instances[0].is_regular_array() or instances[0].trans != db.Trans():
    sys.exit(f"{path}: {fill.name} is not placed once at the origin of {top.name}")
for index in layout.layer_indexes():
    top.shapes(index).insert(fill.shapes(index))
instances[0].delete()
fill.delete()
layout.write(target)
print(f"fill moved into {top.name}: {sum(top.shapes(index).size() for index in layout.layer_indexes() if layout.get_info(index).datatype == 22)} shapes on datatype 22")
