#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# area_plot.py  Placement picture of the release 1.7 ECO's area
# -----------------------------------------------------------------------------
"""Draws the placed cells of a DEF inside an area as a PNG: logic grey, fill
and decap dark, the change's gates red and its hold cells orange.

Usage: area_plot.py LAYOUT.def CELLS.lef OUTPUT.png X0 Y0 X1 Y1 (um)
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import area_plot  # noqa: E402


def kind(name, master):
    if name.startswith("eco17_hold_"):
        return "flop"
    if name.startswith("eco17_"):
        return "gate"
    if re.match(r"sg13g2_(fill|decap)_", master):
        return "spacer"
    return "logic"


area_plot.kind = kind
area_plot.SCALE = 2

if __name__ == "__main__":
    area_plot.main()
