#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# usage_map.py  Picture of global routing usage by grid cell
# -----------------------------------------------------------------------------
"""Draw the guides per grid cell that scripts/route_usage.tcl counted.

Each cell shows its busiest signal layer, as guides over the tracks that
the router may fill there (the tracks across the cell, less the flow's
layer adjustment of 0.3), scaled to the 99th percentile of all cells. A
guide marks a net that may cross the cell, not a track that it takes, so
the figure shows where routes crowd relative to the rest of the block and
is no overflow count. White is empty, yellow half the percentile and red the
percentile or more. Macros are drawn in grey.
"""

import re
import struct
import sys
import zlib

PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
ADJUSTMENT = 0.3
SCALE = 2


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    usage = {}
    macros = []
    cell_um = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if line.startswith("#"):
                match = re.search(r"cell ([0-9.]+) um", line)
                if not match:
                    fail(f"{path}:{number}: no grid cell in the header")
                cell_um = float(match.group(1))
                continue
            if fields[0] == "macro" and len(fields) == 6:
                macros.append(tuple(int(value) for value in fields[2:]))
            elif len(fields) == 4 and fields[0] in PITCH_UM:
                key = (int(fields[1]), int(fields[2]))
                tracks = cell_um / PITCH_UM[fields[0]] * (1.0 - ADJUSTMENT)
                usage[key] = max(usage.get(key, 0.0), int(fields[3]) / tracks)
            else:
                fail(f"{path}:{number}: unread line: {line.strip()}")
    if cell_um is None or not usage:
        fail(f"{path}: no header or no usage")
    return cell_um, usage, macros


def colour(load):
    load = min(load, 1.0)
    if load < 0.5:
        return (255, 255, int(255 * (1.0 - 2.0 * load)))
    return (255, int(255 * (2.0 - 2.0 * load)), 0)


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        fail("usage: usage_map.py USAGE_REPORT IMAGE")
    cell_um, usage, macros = read(sys.argv[1])
    columns = max(x for x, _ in usage) + 1
    lines = max(y for _, y in usage) + 1
    for box in macros:
        columns = max(columns, box[2])
        lines = max(lines, box[3])

    loads = sorted(usage.values())
    percentile = loads[int(0.99 * (len(loads) - 1))]
    grid = [[(255, 255, 255)] * columns for _ in range(lines)]
    for (x, y), load in usage.items():
        grid[y][x] = colour(load / percentile)
    for x0, y0, x1, y1 in macros:
        for y in range(y0, y1):
            for x in range(x0, x1):
                grid[y][x] = (150, 150, 150)

    rows = []
    for y in reversed(range(lines)):
        row = []
        for x in range(columns):
            row.extend(grid[y][x] * SCALE)
        rows.extend([row] * SCALE)
    png(sys.argv[2], columns * SCALE, lines * SCALE, rows)

    busiest = max(usage, key=usage.get)
    print(f"grid cell {cell_um} um, {len(loads)} cells with guides, 99th percentile "
          f"{percentile:.2f} guides a track, busiest {loads[-1]:.2f} at "
          f"({busiest[0] * cell_um:.1f}, {busiest[1] * cell_um:.1f}) um")


if __name__ == "__main__":
    main()
