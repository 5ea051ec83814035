"""Empties one standard cell in a copy of the hand-off GDS."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cell = next(layout.cell(index) for index in layout.top_cell().each_child_cell()
            if layout.cell(index).name.startswith("INVx1_"))
cell.clear_shapes()
layout.write(sys.argv[2])
