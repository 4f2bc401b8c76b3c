#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff.py  Completeness of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

SUPPLY_LAYER = "TopMetal1"
GDS_HEADER   = b"\x00\x06\x00\x02"


class Checker:
    def __init__(self):
        self.failed = False

    def result(self, name, problems):
        if problems:
            self.failed = True
            for problem in problems[:20]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {name}: {len(problems) - 20} more")
        else:
            print(f"PASS {name}")


# =============================================================================
# RTL ports
# =============================================================================

PORT_PATTERN = re.compile(
    r"^(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$")


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def rtl_ports(path, top):
    """Returns {bit name: direction} of the top module's ANSI port list."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(rf"\bmodule\s+{top}\b\s*", text)
    if not found:
        raise ValueError(f"no module {top} in {path}")
    position = found.end()
    if text.startswith("#", position):
        position = closing_paren(text, text.index("(", position)) + 1
    start = text.index("(", position)
    body = text[start + 1:closing_paren(text, start)]

    ports = {}
    for item in body.split(","):
        item = " ".join(item.split())
        match = PORT_PATTERN.match(item)
        if not match:
            raise ValueError(f"unparsed port declaration '{item}'")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# =============================================================================
# Liberty
# =============================================================================

GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE     = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$')
COMPLEX    = re.compile(r'^\w+\s*\(.*\)\s*;$')
CONTINUED  = re.compile(r'^(\w+\s*\()?"[^"]*"\s*(,\s*\\|\)\s*;)$')


def read_liberty(path):
    """Returns pins as {name: {"direction": str, "timing": [{...}]}}."""
    pins = {}
    stack = []
    values_owner = None
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        group = GROUP_OPEN.match(line)
        if group:
            kind, name = group.groups()
            record = {"kind": kind, "name": name}
            if kind == "pin":
                record = pins.setdefault(name, {"kind": kind, "name": name, "timing": []})
            elif kind == "timing" and stack and stack[-1]["kind"] == "pin":
                stack[-1]["timing"].append(record)
            elif kind in ("cell_rise", "cell_fall") and stack and stack[-1]["kind"] == "timing":
                stack[-1][kind] = record
            stack.append(record)
            continue
        if line == "}":
            if not stack:
                raise ValueError(f"line {number}: unmatched brace")
            stack.pop()
            continue
        simple = SIMPLE.match(line)
        if simple:
            if stack:
                stack[-1].setdefault(simple.group(1), simple.group(2).strip())
            continue
        if CONTINUED.match(line) or COMPLEX.match(line):
            if line.startswith("values") and stack:
                values_owner = stack[-1]
                first = re.search(r'"\s*([-0-9.eE+]+)', line)
                if first and "first_value" not in values_owner:
                    values_owner["first_value"] = float(first.group(1))
            continue
        raise ValueError(f"line {number}: unparsed '{line[:60]}'")
    if stack:
        raise ValueError("file ends inside a group")
    return pins


def clock_latency(pin):
    """Returns {(timing_type, edge): latency at the first input slew}."""
    latency = {}
    for timing in pin["timing"]:
        kind = timing.get("timing_type")
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for edge in ("cell_rise", "cell_fall"):
            if "first_value" in timing.get(edge, {}):
                latency[(kind, edge)] = timing[edge]["first_value"]
    return latency


# =============================================================================
# LEF
# =============================================================================

def read_lef(path, top):
    """Returns the macro's pins as {name: {"direction", "use", "layers"}}."""
    pins = {}
    current = None
    in_macro = False
    with open(path) as source:
        for raw in source:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == top
            elif not in_macro:
                continue
            elif words[0] == "PIN":
                current = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "layers": set()})
            elif current is None:
                continue
            elif words[0] == "DIRECTION":
                current["direction"] = words[1].lower()
            elif words[0] == "USE":
                current["use"] = words[1]
            elif words[0] == "LAYER":
                current["layers"].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                current = None
    return pins


# =============================================================================
# Checks
# =============================================================================

def check_file(checker, name, path, test=None):
    if not os.path.isfile(path):
        checker.result(name, [f"{path} is missing"])
        return False
    if os.path.getsize(path) == 0:
        checker.result(name, [f"{path} is empty"])
        return False
    if test:
        problem = test(path)
        checker.result(name, [problem] if problem else [])
        return not problem
    checker.result(name, [])
    return True


def head(path, size=4096):
    with open(path, "rb") as source:
        return source.read(size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", default="manakin_sqm")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "aclk"])
    args = parser.parse_args()

    checker = Checker()
    base = os.path.join(args.dir, args.top)

    try:
        ports = rtl_ports(args.rtl, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL rtl: {error}")
        return 1
    if not ports:
        print(f"FAIL rtl: no ports of {args.top}")
        return 1

    # Layout, netlist and constraints
    check_file(checker, "gds", base + ".gds",
               lambda path: None if head(path, 4) == GDS_HEADER else "no GDS header record")
    check_file(checker, "netlist", base + ".v",
               lambda path: None if re.search(rb"\bmodule\s+" + args.top.encode() + rb"\b", head(path, 1 << 20))
               else f"no module {args.top}")
    for mode in ("func", "shift"):
        check_file(checker, f"sdc/{mode}", f"{base}_{mode}.sdc",
                   lambda path: None if b"create_clock" in open(path, "rb").read() else "no create_clock")

    # LEF abstract
    if check_file(checker, "lef/file", base + ".lef"):
        pins = read_lef(base + ".lef", args.top)
        problems = []
        if not pins:
            problems.append(f"no pins of macro {args.top}")
        for port, direction in sorted(ports.items()):
            if port not in pins:
                problems.append(f"port {port} missing")
            elif pins[port]["direction"] != direction:
                problems.append(f"port {port} is {pins[port]['direction']}, RTL has {direction}")
        checker.result("lef/ports", problems)
        for use in ("POWER", "GROUND"):
            supplies = [name for name, pin in pins.items()
                        if pin["use"] == use and SUPPLY_LAYER in pin["layers"]]
            checker.result(f"lef/supply_{use.lower()}",
                           [] if supplies else [f"no {use} pin on {SUPPLY_LAYER}"])

    # Liberty and SPEF of each corner
    latencies = {}
    for corner in args.corners:
        check_file(checker, f"spef/{corner}", f"{base}_{corner}.spef",
                   lambda path: None if re.search(rb'\*DESIGN\s+"' + args.top.encode() + rb'"', head(path))
                   else f"no *DESIGN \"{args.top}\" in the header")
        path = f"{base}_{corner}.lib"
        if not check_file(checker, f"liberty/{corner}/file", path):
            continue
        try:
            pins = read_liberty(path)
        except ValueError as error:
            checker.result(f"liberty/{corner}/parse", [str(error)])
            continue
        problems = []
        for port, direction in sorted(ports.items()):
            if port not in pins:
                problems.append(f"port {port} missing")
            elif pins[port].get("direction") != direction:
                problems.append(f"port {port} is {pins[port].get('direction')}, RTL has {direction}")
        checker.result(f"liberty/{corner}/ports", problems)
        for clock in args.clocks:
            latency = clock_latency(pins[clock]) if clock in pins else {}
            problems = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("cell_rise", "cell_fall"):
                    value = latency.get((kind, edge))
                    if value is None:
                        problems.append(f"no {kind} {edge}")
                    elif value <= 0.0:
                        problems.append(f"{kind} {edge} is {value}")
            if not problems and latency[("min_clock_tree_path", "cell_rise")] > \
                    latency[("max_clock_tree_path", "cell_rise")]:
                problems.append("min clock tree path exceeds max")
            checker.result(f"liberty/{corner}/latency_{clock}", problems)
            latencies[(corner, clock)] = latency

    # Latency table
    print()
    print(f"{'corner':<18} {'clock':<6} {'min_rise':>9} {'max_rise':>9} {'min_fall':>9} {'max_fall':>9}")
    for (corner, clock), latency in latencies.items():
        figures = [latency.get((kind, edge)) for edge in ("cell_rise", "cell_fall")
                   for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        text = " ".join(f"{value:9.3f}" if value is not None else f"{'-':>9}" for value in figures)
        print(f"{corner:<18} {clock:<6} {text}")
    print()

    print("HANDOFF FAIL" if checker.failed else "HANDOFF PASS")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
