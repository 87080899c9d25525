import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("llc_bank")
cell = layout.create_cell("INVx1_ASAP7_75t_R")
top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(10.0, 10.0)))
top.shapes(layout.layer(19, 0)).insert(db.DBox(0.0, 0.0, 100.0, 100.0))
layout.write(sys.argv[1])
