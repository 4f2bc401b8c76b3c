#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_bad.py  Derives hand-off views with known faults
# -----------------------------------------------------------------------------

import os
import re
import sys

source, target, top, bad_sdc, bad_figure = sys.argv[1:6]
os.makedirs(os.path.join(target, "work"))

# Unchanged views and records are linked
for folder in ("", "work"):
    for name in os.listdir(os.path.join(source, folder)):
        path = os.path.join(source, folder, name)
        if os.path.isfile(path) and (folder or name.startswith(top + ".") or name.startswith(top + "_")):
            os.symlink(os.path.abspath(path), os.path.join(target, folder, name))


def rewrite(name, change):
    path = os.path.join(target, name)
    with open(os.path.join(source, name)) as original:
        text = original.read()
    new_text = change(text)
    if new_text == text:
        sys.exit(f"{name}: the fault was not applied")
    os.remove(path)
    with open(path, "w") as copy:
        copy.write(new_text)


def drop_late_clock_path(text):
    # Drop the late clock tree path of clk and rename the alarm output.
    clock = text.index('pin("clk") {')
    late = text.index("timing_type : max_clock_tree_path;", clock)
    text = text[:late] + "timing_type : combinational;" + text[late + len("timing_type : max_clock_tree_path;"):]
    return text.replace('pin("alarm")', 'pin("alarm_out")')


def drop_scan_setup(text):
    # The setup arc of one scan input becomes a second hold arc.
    pin = text.index('pin("scan_in[3]") {')
    setup = text.index("timing_type : setup_rising;", pin)
    return text[:setup] + "timing_type : hold_rising;" + text[setup + len("timing_type : setup_rising;"):]


def divider_minimum(text):
    # The minimum of clk takes the divider flops again.
    clock = text.index('pin("clk") {')
    early = text.index("timing_type : min_clock_tree_path;", clock)
    values = text.index('values("', early) + len('values("')
    return text[:values] + "0.24474" + text[text.index(",", values):]


def drop_header(text):
    return re.sub(r"Written by \S+ \(make handoff\)", "Copied by hand", text, count=1)


def tree_paths(case, port):
    trees = {}
    with open(os.path.join(source, "work", f"{case}.sinks")) as sinks:
        for line in sinks:
            words = line.split()
            if words[:2] == ["tree", port]:
                trees[float(words[2])] = [float(word) for word in words[3:7]]
    if not trees:
        sys.exit(f"{case}.sinks: no clock tree paths of {port}")
    return trees


def move_fall(text):
    # Two values of the clk fall tables move 0.01 ps past their bound and two
    # 0.01 ps inside it, at the two smallest slews (0.5 ps) and the largest
    # (2%). The bounds are typed here, so a check that loosens or tightens
    # them fails.
    trees = tree_paths("func_typ_1p20V_25C", "clk")
    slews = sorted(trees)
    moves = [
        ("max_clock_tree_path", 3, 0, lambda latency: latency + 0.00051),
        ("max_clock_tree_path", 3, 1, lambda latency: latency + 0.00049),
        ("min_clock_tree_path", 2, len(slews) - 1, lambda latency: latency * 1.02 + 0.00001),
        ("max_clock_tree_path", 3, len(slews) - 1, lambda latency: latency * 1.02 - 0.00001),
    ]
    clock = text.index('pin("clk") {')
    for kind, column, index, move in moves:
        group = text.index(f"timing_type : {kind};", clock)
        start = text.index('values("', text.index("cell_fall(", group)) + len('values("')
        end = text.index('"', start)
        values = text[start:end].split(",")
        values[index] = f"{move(trees[slews[index]][column]):.5f}"
        text = text[:start] + ",".join(values) + text[end:]
    return text


def drop_ground(text):
    return re.sub(r"\n  PIN VSS\n.*?\n  END VSS\n", "\n", text, flags=re.S)


rewrite(f"{top}_func_fast_1p32V_m40C.lib", drop_late_clock_path)
rewrite(f"{top}_shift_slow_1p08V_125C.lib", drop_scan_setup)
rewrite(f"{top}_func_typ_1p20V_25C.lib", lambda text: move_fall(drop_header(text)))
rewrite(f"{top}_func_slow_1p08V_125C.lib", divider_minimum)
rewrite(f"{top}.lef", drop_ground)

# An empty SPEF at the typical corner
spef = os.path.join(target, f"{top}_typ_1p20V_25C.spef")
os.remove(spef)
open(spef, "w").close()

# Constraints of two cases are read again: one replaced by the bad file of
# tests/cases, and one whose late clk reference arrives 0.1 ns later.
for case in (bad_sdc, bad_figure):
    for name in (f"{top}_{case}.sdc", f"work/{case}.read", f"work/{case}.slack"):
        os.remove(os.path.join(target, name))


def late_reference(text):
    return re.sub(r"^set clk_reference_late\s+(\S+)$",
                  lambda found: f"set clk_reference_late  {float(found.group(1)) + 0.1:.4f}",
                  text, count=1, flags=re.M)


with open(os.path.join(source, f"{top}_{bad_figure}.sdc")) as original:
    text = original.read()
if late_reference(text) == text:
    sys.exit(f"{top}_{bad_figure}.sdc: the fault was not applied")
with open(os.path.join(target, f"{top}_{bad_figure}.sdc"), "w") as copy:
    copy.write(late_reference(text))
