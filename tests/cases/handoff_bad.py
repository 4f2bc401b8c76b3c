#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_bad.py  Derives hand-off views with known faults
# -----------------------------------------------------------------------------

import os
import re
import sys

source, target, top = sys.argv[1:4]
os.makedirs(target)

# Unchanged views are linked
for name in os.listdir(source):
    if name.startswith(top + ".") or name.startswith(top + "_"):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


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


def break_liberty(text):
    # Drop the late clock tree path of clk and rename the alarm output.
    clock = text.index('pin("clk") {')
    late = text.index("timing_type : max_clock_tree_path;", clock)
    text = text[:late] + "timing_type : combinational;" + text[late + len("timing_type : max_clock_tree_path;"):]
    return text.replace('pin("alarm")', 'pin("alarm_out")')


def drop_ground(text):
    return re.sub(r"\n  PIN VSS\n.*?\n  END VSS\n", "\n", text, flags=re.S)


rewrite(f"{top}_fast_1p32V_m40C.lib", break_liberty)
rewrite(f"{top}.lef", drop_ground)

# An empty SPEF at the typical corner
spef = os.path.join(target, f"{top}_typ_1p20V_25C.spef")
os.remove(spef)
open(spef, "w").close()
