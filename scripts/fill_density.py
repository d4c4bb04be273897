"""Density of a GDS by layer, over the die and in 800 um windows in steps of 400 um, the last
window of a row or column set against the die's edge as in the kit's density deck. An estimate for
trials of the fill; the kit's deck (make drc-extra) is the check.

usage: fill_density.py LAYOUT.gds
"""
import sys

import klayout.db as db

LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
          126: "TopMetal1", 134: "TopMetal2"}
DATATYPES = (0, 22)
WINDOW = 800.0
STEP = 400.0


def starts(low, high, size, step):
    found = [low]
    while found[-1] + size < high:
        found.append(min(found[-1] + step, high - size))
    return found


layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
frame = top.bbox()
size, step = int(WINDOW / layout.dbu), int(STEP / layout.dbu)
windows = [db.Box(x, y, min(x + size, frame.right), min(y + size, frame.top))
           for x in starts(frame.left, frame.right, size, step) for y in starts(frame.bottom, frame.top, size, step)]
for number, name in LAYERS.items():
    shapes = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    shares = [(shapes & db.Region(window)).area() / window.area() for window in windows]
    worst = windows[shares.index(min(shares))]
    print(f"{name:9s} {100 * shapes.area() / frame.area():6.2f}%  windows {100 * min(shares):5.1f}% to "
          f"{100 * max(shares):5.1f}%, least at x {worst.left * layout.dbu:.0f} y {worst.bottom * layout.dbu:.0f} um",
          flush=True)
