#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# obstructions.py  Metal1 and Metal2 wires of routed nets, by row
# -----------------------------------------------------------------------------
"""Lists, for each placement row of a routed DEF, the x spans that signal
wires on Metal1 and Metal2 and their vias cover. A new cell placed under
such a span would have its pins shut in, and the router would move the
wire to make way, so the ECO keeps its cells out of them.

Usage: obstructions.py LAYOUT.def OUTPUT.txt
"""

import re
import sys

# Half width of a Metal1 or Metal2 wire and of a via landing, with the
# spacing added, in database units
WIRE_HALF = {"Metal1": 80 + 180, "Metal2": 100 + 210}
VIA_HALF = 250 + 210

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def rows_of(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                fields = line.split()
                rows.append(int(fields[4]))
            elif line.startswith("NETS "):
                break
    rows = sorted(set(rows))
    if len(rows) < 2:
        raise SystemExit("no placement rows in the DEF")
    return rows[0], rows[1] - rows[0], len(rows)


def statements(path):
    """Routing statements of the NETS section, one per ROUTED or NEW."""
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                continue
            for part in re.split(r"\+ ROUTED |\bNEW ", stripped):
                part = part.strip().rstrip(";").strip()
                if part and re.match(r"^(Metal|Via|TopMetal)", part):
                    text.append(part)
    return text


def shapes(statement):
    """Boxes on Metal1 and Metal2 that a statement draws, wires and the
    landings of Via1 and Via2."""
    layer = statement.split()[0]
    points = []
    last = None
    for match in POINT.finditer(statement):
        x, y = match.group(1), match.group(2)
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    boxes = []
    if layer in WIRE_HALF:
        half = WIRE_HALF[layer]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((min(x0, x1) - half, min(y0, y1) - half,
                          max(x0, x1) + half, max(y0, y1) + half))
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect and points:
            x, y = points[0]
            dx0, dy0, dx1, dy1 = map(int, rect.groups())
            boxes.append((x + dx0 - 180, y + dy0 - 180, x + dx1 + 180, y + dy1 + 180))
    if layer in ("Metal1", "Metal2", "Metal3") and points and re.search(r"\b[Vv]ia[12]_", statement):
        x, y = points[-1]
        boxes.append((x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
    return boxes


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    layout, output = sys.argv[1:]
    base, height, count = rows_of(layout)
    found = 0
    with open(output, "w") as handle:
        handle.write("# row x_min x_max (dbu): Metal1, Metal2 and their vias in routed nets\n")
        for statement in statements(layout):
            for x0, y0, x1, y1 in shapes(statement):
                first = max(0, (y0 - base) // height)
                last = min(count - 1, (y1 - base) // height)
                for row in range(first, last + 1):
                    handle.write(f"{row} {x0} {x1}\n")
                    found += 1
    if found == 0:
        raise SystemExit("no Metal1 or Metal2 shape found in the DEF's nets")
    print(f"obstructions: {found} spans in {count} rows")


if __name__ == "__main__":
    main()
