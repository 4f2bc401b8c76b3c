#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tree_compare.py  Estimated against extracted clock tree levels
# -----------------------------------------------------------------------------
"""Compare two clock tree level reports and write an RST table per clock.

Usage: tree_compare.py ESTIMATE EXTRACTED OUTPUT.rst [--tolerance PERCENT] [--fail-over]
"""

import argparse
import math
import os
import sys
from pathlib import Path

# =============================================================================
# Report format
# =============================================================================

FIELDS      = ["nets", "loads", "sinks", "slew_max", "slew_mean",
               "arrival_max", "arrival_mean", "wire_um"]
COMPARED    = ["slew_max", "slew_mean", "arrival_max", "arrival_mean", "wire_um"]
JUDGED      = ["slew_max", "slew_mean", "arrival_max", "arrival_mean"]
HEADINGS    = {"slew_max": "Slew max", "slew_mean": "Slew mean",
               "arrival_max": "Arrival max", "arrival_mean": "Arrival mean",
               "wire_um": "Wire"}
CLOCK_ORDER = ["clk", "clk_div2", "clk_div4", "aclk"]


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    header = [line[1:].strip() for line in lines if line.startswith("#")]
    levels = {}
    total = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        where = f"{path}:{number}"
        if total is not None:
            raise ReportError(f"{where}: a line after the TOTAL line")
        if words[0] == "TOTAL":
            total = parse_pairs(words[1:], ["clocks", "levels", "nets", "sinks"], where)
            continue
        if words[0] != "LEVEL" or len(words) < 4 or not words[2].isdigit():
            raise ReportError(f"{where}: unparsed line: {line}")
        key = (words[1], int(words[2]))
        if key in levels:
            raise ReportError(f"{where}: level {key[1]} of {key[0]} given twice")
        levels[key] = parse_pairs(words[3:], FIELDS, where)
    if total is None:
        raise ReportError(f"{path}: no TOTAL line, so the report is cut short")
    if int(total["levels"]) != len(levels):
        raise ReportError(f"{path}: TOTAL gives {int(total['levels'])} levels,"
                          f" but {len(levels)} are listed")
    clocks = {clock for clock, _ in levels}
    if int(total["clocks"]) != len(clocks):
        raise ReportError(f"{path}: TOTAL gives {int(total['clocks'])} clocks,"
                          f" but {len(clocks)} are listed")
    for clock in clocks:
        numbers = sorted(level for name, level in levels if name == clock)
        if numbers != list(range(len(numbers))):
            raise ReportError(f"{path}: the levels of {clock} are not numbered from 0 without a gap")
    return header, levels


def parse_pairs(words, required, where):
    if len(words) % 2:
        raise ReportError(f"{where}: a name without a value")
    values = {}
    for name, text in zip(words[0::2], words[1::2]):
        try:
            values[name] = float(text)
        except ValueError:
            if name == "wire" and text in ("routed", "estimated"):
                values[name] = text
                continue
            raise ReportError(f"{where}: {name} is '{text}', not a number")
        if not math.isfinite(values[name]) or values[name] < 0:
            raise ReportError(f"{where}: {name} is {text}")
    missing = [name for name in required if name not in values]
    if missing:
        raise ReportError(f"{where}: no {', '.join(missing)}")
    return values


# =============================================================================
# Comparison
# =============================================================================

# Estimate less extraction, in percent of the extraction
def difference(estimate, extracted):
    if extracted == 0:
        return 0.0 if estimate == 0 else math.inf
    return 100.0 * (estimate - extracted) / extracted


def rst_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    text = [f".. table:: {caption}", "", "   " + rule, "   " + line(header), "   " + rule]
    text += ["   " + line(row) for row in rows]
    text += ["   " + rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("output")
    parser.add_argument("--tolerance", type=float, default=15.0,
                        help="percent by which a slew or arrival may differ (default 15)")
    parser.add_argument("--fail-over", action="store_true",
                        help="exit 1 when any level is over the tolerance")
    args = parser.parse_args()

    try:
        estimate_header, estimate = read_report(args.estimate)
        extracted_header, extracted = read_report(args.extracted)
        only_estimate = sorted(set(estimate) - set(extracted))
        only_extracted = sorted(set(extracted) - set(estimate))
        if only_estimate or only_extracted:
            names = [f"{clock} {level}" for clock, level in only_estimate + only_extracted]
            raise ReportError(f"levels in one report only: {', '.join(names)}")
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    clocks = sorted({clock for clock, _ in estimate},
                    key=lambda clock: (CLOCK_ORDER.index(clock) if clock in CLOCK_ORDER
                                       else len(CLOCK_ORDER), clock))
    over = []
    origin = "scripts/tree_compare.py (make tree-levels)"
    if os.environ.get("RUN"):
        origin += f" in run {os.environ['RUN']}"
    if os.environ.get("COMMIT"):
        origin += f" at commit {os.environ['COMMIT']}"
    text = [f".. Generated by {origin}; do not edit.", "",
            "Clock tree levels, estimate against extraction",
            "==============================================", ""]
    text.append("The estimate is read from ``{}`` ({}) and the extraction from ``{}`` ({})."
                .format(Path(args.estimate).name, "; ".join(estimate_header),
                        Path(args.extracted).name, "; ".join(extracted_header)))
    text.append("Slews and arrivals are in ns and wire lengths in um. Each difference"
                " is the estimate less the extraction, in percent of the extraction."
                f" A slew or arrival that differs by more than {args.tolerance:g}%"
                " is named under Over. Wire lengths are shown and not judged.")
    text.append("")

    for clock in clocks:
        header = ["Level", "Nets"]
        for name in COMPARED:
            header += [f"{HEADINGS[name]} est", "ext", "diff %"]
        header.append("Over")
        rows = []
        for level in sorted(level for name, level in estimate if name == clock):
            first = estimate[(clock, level)]
            second = extracted[(clock, level)]
            nets = f"{first['nets']:.0f}"
            if first["nets"] != second["nets"]:
                nets += f"/{second['nets']:.0f}"
            row = [level, nets]
            missed = []
            for name in COMPARED:
                percent = difference(first[name], second[name])
                digits = "{:.1f}" if name == "wire_um" else "{:.3f}"
                row += [digits.format(first[name]), digits.format(second[name]),
                        f"{percent:+.1f}"]
                if name in JUDGED and abs(percent) > args.tolerance:
                    missed.append(name)
                    over.append(f"OVER {clock} level {level} {name} estimate"
                                f" {first[name]:.4f} extracted {second[name]:.4f}"
                                f" ({percent:+.1f}%, tolerance {args.tolerance:g}%)")
            row.append(", ".join(missed))
            rows.append(row)
        text.append(f"Each level of {clock} is compared below.")
        text.append("")
        text.append(rst_table(f"Levels of {clock}", header, rows))

    Path(args.output).write_text("\n".join(text))
    for line in over:
        print(line)
    print(f"tree_compare: {len(estimate)} levels of {len(clocks)} clocks compared,"
          f" {len({tuple(line.split()[1:4]) for line in over})} over {args.tolerance:g}%")
    if args.fail_over and over:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
