#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py  Sign-off's power of each instance, grouped for the records
# -----------------------------------------------------------------------------
"""Group the per-instance power of a sign-off run by kind of cell and, for
the flops, by unit. The script only sums the report's figures; it judges
nothing.

Usage: power_groups.py INSTANCES_TSV [--rst]

INSTANCES_TSV is power/instances.tsv of a sign-off output folder, with the
columns instance, cell, internal_w, switching_w, leakage_w and total_w.
"""

import csv
import re
import sys
from collections import defaultdict

# Cells that the clock tree step and the project's clock hooks add, and the
# clock muxes of the design
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d|clk_root\d|clk_delay\d|aclk_delay\d|aclk_root\d|"
                        r"clk_div[24]_(root|delay)\d|clk_port_buf|aclk_port_buf)|_mux\.u_cell$")
FLOP = re.compile(r"^sg13g2_(s?dfrbp|dllrq|dlhq|dfrbpq)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FILL = re.compile(r"^sg13g2_(fill|decap)")

# Units of the flops, by the start of the instance name
UNITS = [
    ("correlator accumulators", re.compile(r"^u_corr\.g_tap\[\d+\]\.u_tap\.acc_")),
    ("correlator holding banks", re.compile(r"^u_corr\.g_tap\[\d+\]\.u_tap\.hold[01]_")),
    ("correlator addend stage and tap controls", re.compile(r"^u_corr\.g_tap\[\d+\]\.u_tap\.")),
    ("correlator control and add passes", re.compile(r"^u_corr\.")),
    ("sample tap and delay line", re.compile(r"^u_tap\.")),
    ("CORDIC pipeline", re.compile(r"^u_metric\.u_cordic\.")),
    ("metric engine, other", re.compile(r"^u_metric\.")),
    ("FFT", re.compile(r"^u_fft\.")),
    ("spectrum averager", re.compile(r"^u_specavg\.")),
    ("capture", re.compile(r"^u_capture\.")),
    ("registers and alarm", re.compile(r"^u_regs\.")),
    ("AXI4-Lite slave", re.compile(r"^u_axi\.")),
    ("memory agents", re.compile(r"^u_agent_")),
    ("clocks and resets", re.compile(r"^u_clkrst\.")),
    ("scan lockup latches", re.compile(r"^scan_chain\d+_lockup")),
]


def kind(name, cell):
    if FILL.match(cell):
        return "decap and fill"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if CLOCK_TREE.search(name):
        return "clock tree buffers, root delay cells, clock muxes"
    if FLOP.match(cell):
        return "flops and lockup latches"
    if BUFFER.match(cell):
        return "buffers and inverters (repair and synthesis)"
    return "logic"


def unit(name):
    for label, pattern in UNITS:
        if pattern.match(name):
            return label
    return "other"


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 1:
        raise SystemExit(__doc__)
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    total = 0.0
    rows = 0
    with open(args[0]) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "internal_w", "switching_w", "total_w"} - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f"FAIL {args[0]}: no column {', '.join(sorted(missing))}")
        for row in reader:
            name, cell = row["instance"], row["cell"]
            watts = float(row["total_w"])
            group = groups[kind(name, cell)]
            group[0] += 1
            group[1] += float(row["internal_w"])
            group[2] += float(row["switching_w"])
            group[3] += watts
            if kind(name, cell) == "flops and lockup latches":
                units[unit(name)][0] += 1
                units[unit(name)][1] += watts
            total += watts
            rows += 1
    if rows == 0:
        raise SystemExit(f"FAIL {args[0]}: no instances")
    rst = "--rst" in sys.argv
    if rst:
        print(".. code-block:: text\n")
    pad = "   " if rst else ""
    print(f"{pad}{'group':52s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'total mW':>9s}")
    for label in sorted(groups, key=lambda g: -groups[g][3]):
        count, internal, switching, watts = groups[label]
        print(f"{pad}{label:52s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {watts * 1e3:9.3f}")
    print(f"{pad}{'total':52s} {rows:7d} {'':9s} {'':9s} {total * 1e3:9.3f}")
    print(f"{pad}")
    print(f"{pad}{'flops by unit':52s} {'flops':>7s} {'':9s} {'':9s} {'total mW':>9s}")
    for label in sorted(units, key=lambda u: -units[u][1]):
        count, watts = units[label]
        print(f"{pad}{label:52s} {count:7d} {'':9s} {'':9s} {watts * 1e3:9.3f}")


if __name__ == "__main__":
    main()
