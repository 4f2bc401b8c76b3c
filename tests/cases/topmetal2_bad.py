#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# topmetal2_bad.py  Writes a GDS that breaks the wide TopMetal2 spacing
# -----------------------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")
metal = layout.layer(134, 0)

# Two 6 um lines, 4 um apart, side by side over 60 um
top.shapes(metal).insert(db.Box(0, 0, 6000, 60000))
top.shapes(metal).insert(db.Box(10000, 0, 16000, 60000))

# Two 6 um lines, 4 um apart, side by side over 40 um only
top.shapes(metal).insert(db.Box(40000, 0, 46000, 40000))
top.shapes(metal).insert(db.Box(50000, 0, 56000, 40000))

layout.write(sys.argv[1])
