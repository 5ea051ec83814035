"""Renames the top cell in a copy of the hand-off GDS."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = "rba_final"
layout.write(sys.argv[2])
