"""Copies a GDS without the fill shapes of one layer (GDS number given) of its top cell."""
import sys

import klayout.db as db

source, target, number = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = db.Layout()
layout.read(source)
index = layout.find_layer(number, 22)
if index is None:
    sys.exit(f"{source} holds no fill on layer {number}")
layout.top_cell().shapes(index).clear()
layout.write(target)
