import sys

import klayout.db as db

# two 6 um TopMetal2 straps, 4 um apart over 100 um: TM2.bR asks for 5 um
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pda")
metal5 = layout.layer(67, 0)
top_metal2 = layout.layer(134, 0)
top.shapes(metal5).insert(db.DBox(0, 0, 20, 100))
top.shapes(top_metal2).insert(db.DBox(0, 0, 6, 100))
top.shapes(top_metal2).insert(db.DBox(10, 0, 16, 100))
layout.write(sys.argv[1])
