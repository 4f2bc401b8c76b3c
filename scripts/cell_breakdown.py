#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_breakdown.py  Placed instances of a DEF by the step that added them
# -----------------------------------------------------------------------------
"""Count the placed instances of a DEF by the flow step that added them.

Usage: cell_breakdown.py DEF
"""

import re
import sys
from collections import Counter

# Instance names that the layout steps give their cells, in the order tried
STEPS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|clk_root\d|clk_delay\d|aclk_delay\d|clk_port_buf)")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")),
    ("fanout repair", re.compile(r"^fanout\d+$")),
    ("scan enable and reset trees", re.compile(r"^tree_")),
    ("timing repair", re.compile(r"^(rebuffer|split|gate_clone|remap)\d+")),
    ("port buffers", re.compile(r"^(input|output)\d+$|_port_buf\d*$")),
    ("scan", re.compile(r"^scan_")),
    ("ECO", re.compile(r"^eco")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
]

FILL = re.compile(r"sg13g2_(fill|decap)_")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    counts = Counter()
    fill = Counter()
    macros = 0
    inside = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if match is None:
                continue
            name, master = match.groups()
            if FILL.search(master):
                fill[master.split("_")[1]] += 1
                continue
            if master.startswith("RM_IHPSG13"):
                macros += 1
                continue
            for step, pattern in STEPS:
                if pattern.search(name):
                    counts[step] += 1
                    break
            else:
                counts["synthesized logic"] += 1
    if not inside:
        raise SystemExit("FAIL no COMPONENTS section")
    total = sum(counts.values())
    print(f"{'step':24s} {'instances':>9s}")
    for step in ["synthesized logic"] + [step for step, _ in STEPS]:
        print(f"{step:24s} {counts[step]:9d}")
    print(f"{'total standard cells':24s} {total:9d}")
    print(f"{'macros':24s} {macros:9d}")
    for kind in sorted(fill):
        print(f"{kind + ' cells':24s} {fill[kind]:9d}")


if __name__ == "__main__":
    main()
