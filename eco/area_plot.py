#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# area_plot.py  Placement picture of the ECO's area
# -----------------------------------------------------------------------------
"""Draws the placed cells of a DEF inside an area as a PNG: logic grey, fill
and decap dark, the ECO's gates red and its flops orange.

Usage: area_plot.py LAYOUT.def CELLS.lef OUTPUT.png X0 Y0 X1 Y1 (um)
"""

import re
import struct
import sys
import zlib

SCALE = 4  # pixels per um
COLOURS = {
    "logic": (150, 150, 150),
    "spacer": (45, 45, 60),
    "gate": (230, 40, 40),
    "flop": (255, 160, 0),
}


def sizes(lef):
    found = {}
    name = None
    with open(lef) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                found[name] = (float(fields[1]), float(fields[3]))
    if not found:
        raise SystemExit(f"no cell sizes in {lef}")
    return found


def components(path):
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    yield name, master, int(x) / 1000, int(y) / 1000


def kind(name, master):
    if name.startswith("eco13_"):
        return "gate"
    if name.startswith("u_regs.alarm_mask") or name.startswith("u_regs.alarm_log"):
        return "flop"
    if re.match(r"sg13g2_(fill|decap)_", master):
        return "spacer"
    return "logic"


def main():
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    layout, lef, output = sys.argv[1:4]
    x0, y0, x1, y1 = map(float, sys.argv[4:])
    width = int((x1 - x0) * SCALE)
    height = int((y1 - y0) * SCALE)
    pixels = [bytearray(width * 3) for _ in range(height)]
    cell_sizes = sizes(lef)
    drawn = {"gate": 0, "flop": 0}
    for name, master, x, y in components(layout):
        if master not in cell_sizes:
            continue
        w, h = cell_sizes[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        what = kind(name, master)
        drawn[what] = drawn.get(what, 0) + 1
        colour = bytes(COLOURS[what])
        left = max(0, int((x - x0) * SCALE))
        right = min(width, int((x + w - x0) * SCALE) - 1)
        top = max(0, int((y1 - y - h) * SCALE) + 1)
        bottom = min(height, int((y1 - y) * SCALE))
        if right <= left:
            continue
        for row in range(top, bottom):
            pixels[row][left * 3:right * 3] = colour * (right - left)
    if drawn["gate"] == 0 or drawn["flop"] == 0:
        raise SystemExit("no ECO cell inside the area")

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    with open(output, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"area_plot: {drawn['gate']} gates and {drawn['flop']} flops of the ECO in {output}")


if __name__ == "__main__":
    main()
