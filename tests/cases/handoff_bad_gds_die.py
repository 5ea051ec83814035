"""Draws the die boundary 1 um wider in a copy of the hand-off GDS."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
top.shapes(layout.layer(235, 0)).insert(db.DBox(box.left, box.bottom, box.right + 1.0, box.top))
layout.write(sys.argv[2])
