#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tree_compare.py  Estimated against extracted clock tree levels
# -----------------------------------------------------------------------------
"""Compare two clock tree level reports and write an RST table per clock,
with the worst net and its cause for every level over the tolerance.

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
NET_FIELDS  = ["fanout", "pin_ff", "wire_ff", "wire_um", "input_slew", "slew_max", "vias"]
COMPARED    = ["slew_max", "slew_mean", "arrival_max", "arrival_mean", "wire_um"]
JUDGED      = ["slew_max", "slew_mean", "arrival_max", "arrival_mean"]
HEADINGS    = {"slew_max": "Slew max", "slew_mean": "Slew mean",
               "arrival_max": "Arrival max", "arrival_mean": "Arrival mean",
               "wire_um": "Wire"}
CLOCK_ORDER = ["clk", "clk_div2", "clk_div4", "aclk"]
CAUSE_HEADER = ["Level", "Net", "Driver", "Fanout", "Pin load fF", "Wire um est", "ext",
                "Wire fF est", "ext", "Routed layers (um)", "Slew est", "ext", "Cause"]

# A net's load, length or input slew that moves by more than this between
# the two reports is named as a cause.
CAUSE_PERCENT = 10.0


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    header = [line[1:].strip() for line in lines if line.startswith("#")]
    levels = {}
    nets = {}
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
        if words[0] == "NET" and len(words) >= 5 and words[2].isdigit():
            key = (words[1], int(words[2]))
            values = parse_pairs(words[5:], NET_FIELDS, where)
            values["net"] = words[3]
            values["driver"] = words[4]
            values["layers"] = {name[:-3]: value for name, value in values.items()
                                if name.endswith("_um") and name != "wire_um"}
            nets.setdefault(key, []).append(values)
            continue
        if words[0] != "LEVEL" or len(words) < 4 or not words[2].isdigit():
            raise ReportError(f"{where}: unparsed line: {line}")
        key = (words[1], int(words[2]))
        if key in levels:
            raise ReportError(f"{where}: level {key[1]} of {key[0]} given twice")
        levels[key] = parse_pairs(words[3:], FIELDS, where)
    if total is None:
        raise ReportError(f"{path}: no TOTAL line, so the report is cut short")
    return path, header, levels, nets, total


def check_report(report):
    path, header, levels, nets, total = report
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
    orphans = sorted(set(nets) - set(levels))
    if orphans:
        clock, level = orphans[0]
        raise ReportError(f"{path}: NET lines of {clock} level {level}, which has no LEVEL line")
    for key, values in levels.items():
        listed = len(nets.get(key, []))
        if listed != int(values["nets"]):
            raise ReportError(f"{path}: level {key[1]} of {key[0]} has {int(values['nets'])} nets"
                              f" but {listed} NET lines")
    return header, levels, nets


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


def worst_net(estimate_nets, extracted_nets):
    """The net that holds the level's worst slew, on the side whose worst
    slew is larger, with its record in each report (None where it is not
    in one)."""
    by_name = [{net["net"]: net for net in side} for side in (estimate_nets, extracted_nets)]
    estimate_worst = max(estimate_nets, key=lambda net: net["slew_max"])
    extracted_worst = max(extracted_nets, key=lambda net: net["slew_max"])
    if estimate_worst["slew_max"] >= extracted_worst["slew_max"]:
        name = estimate_worst["net"]
    else:
        name = extracted_worst["net"]
    return name, by_name[0].get(name), by_name[1].get(name)


def percent_apart(first, second):
    return abs(difference(first, second)) > CAUSE_PERCENT


def layer_list(layers, unit=""):
    routed = [(name, length) for name, length in sorted(layers.items()) if length >= 1.0]
    return ", ".join(f"{name} {length:.0f}{unit}" for name, length in routed) or "none"


def cause_of(name, first, second):
    """What differs between the tree step's net and the routed one, from the
    two reports alone. A changed driver or fanout is always named; a load,
    length or slew only where it moves the slew the way that it differs."""
    if first is None:
        return f"{name} is not in the tree-step database: the net was rebuffered after the tree step"
    if second is None:
        return f"{name} is not in the final database: the net was rebuffered after the tree step"
    slower = second["slew_max"] > first["slew_max"]

    def moves(field_first, field_second):
        return (percent_apart(field_first, field_second)
                and (field_second > field_first) == slower)

    causes = []
    if first["driver"] != second["driver"]:
        causes.append(f"driver changed from {first['driver']} to {second['driver']} after the tree step")
    if first["fanout"] != second["fanout"]:
        causes.append(f"fanout changed from {first['fanout']:.0f} to {second['fanout']:.0f}"
                      " after the tree step")
    if moves(first["pin_ff"], second["pin_ff"]):
        causes.append(f"pin load changed from {first['pin_ff']:.1f} to {second['pin_ff']:.1f} fF")
    if moves(first["input_slew"], second["input_slew"]):
        causes.append(f"the driver's input slew is {first['input_slew']:.3f} ns estimated against"
                      f" {second['input_slew']:.3f} ns extracted")
    if moves(first["wire_um"], second["wire_um"]):
        causes.append(f"routed {second['wire_um']:.0f} um against {first['wire_um']:.0f} um estimated"
                      f" ({difference(second['wire_um'], first['wire_um']):+.0f}%)")
    if first["wire_um"] > 0 and second["wire_um"] > 0:
        estimated = first["wire_ff"] / first["wire_um"]
        extracted = second["wire_ff"] / second["wire_um"]
        if moves(estimated, extracted):
            causes.append(f"the wire extracts to {extracted:.3f} fF/um on"
                          f" {layer_list(second['layers'], ' um')} against"
                          f" {estimated:.3f} fF/um estimated")
    if causes:
        return "; ".join(causes)
    if not percent_apart(first["pin_ff"] + first["wire_ff"], second["pin_ff"] + second["wire_ff"]):
        return (f"driver, input slew and load ({first['pin_ff'] + first['wire_ff']:.1f} fF estimated,"
                f" {second['pin_ff'] + second['wire_ff']:.1f} fF extracted) agree within"
                f" {CAUSE_PERCENT:g}%, so the slew differs by the wire resistance;"
                f" the routed net has {second['vias']:.0f} vias")
    return f"no term of the net differs by more than {CAUSE_PERCENT:g}% in the way that the slew does"


def cause_row(level, name, first, second, cause):
    """One row of the table of levels over the tolerance; a side without the
    net shows a dash."""
    def both(field, digits):
        return [digits.format(side[field]) if side else "-" for side in (first, second)]
    drivers = sorted({side["driver"] for side in (first, second) if side})
    fanouts = sorted({f"{side['fanout']:.0f}" for side in (first, second) if side})
    pins = sorted({f"{side['pin_ff']:.1f}" for side in (first, second) if side})
    layers = layer_list(second["layers"]) if second else "-"
    return ([level, name, " / ".join(drivers), " / ".join(fanouts), " / ".join(pins)]
            + both("wire_um", "{:.0f}") + both("wire_ff", "{:.1f}") + [layers]
            + both("slew_max", "{:.3f}") + [cause])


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
        estimate_report = read_report(args.estimate)
        extracted_report = read_report(args.extracted)
        estimate_header, estimate, estimate_nets = check_report(estimate_report)
        extracted_header, extracted, extracted_nets = check_report(extracted_report)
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
                " is named under Over. Wire lengths are shown and not judged."
                " After each clock's table, every level over the tolerance is shown with the"
                " net that holds its worst slew: the net's driver, fanout, pin load, wire"
                " and routed layers in the two reports, and the cause, which names what"
                f" differs between them by more than {CAUSE_PERCENT:g}%.")
    text.append("")

    causes = []
    for clock in clocks:
        cause_rows = []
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
            if missed:
                name, net_estimate, net_extracted = worst_net(estimate_nets[(clock, level)],
                                                              extracted_nets[(clock, level)])
                cause = cause_of(name, net_estimate, net_extracted)
                causes.append(f"CAUSE {clock} level {level} {name}: {cause}")
                cause_rows.append(cause_row(level, name, net_estimate, net_extracted, cause))
        text.append(f"Each level of {clock} is compared below.")
        text.append("")
        text.append(rst_table(f"Levels of {clock}", header, rows))
        if cause_rows:
            text.append(f"The levels of {clock} over {args.tolerance:g}% are shown below with"
                        " the net that holds the worst slew.")
            text.append("")
            text.append(rst_table(f"Levels of {clock} over {args.tolerance:g}%", CAUSE_HEADER, cause_rows))
        else:
            text.append(f"No level of {clock} differs by more than {args.tolerance:g}%.")
            text.append("")

    Path(args.output).write_text("\n".join(text))
    for line in over + causes:
        print(line)
    print(f"tree_compare: {len(estimate)} levels of {len(clocks)} clocks compared,"
          f" {len({tuple(line.split()[1:4]) for line in over})} over {args.tolerance:g}%")
    if args.fail_over and over:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
