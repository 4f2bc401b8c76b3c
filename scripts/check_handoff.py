#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff.py  Completeness of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib

SUPPLY_LAYER    = "TopMetal1"
CHIP_LAYER      = "TopMetal2"
BLOCKED_LAYERS  = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GDS_HEADER      = b"\x00\x06\x00\x02"
SLACK_TOLERANCE = 0.001

# Bounds of the clock tree path tables against the registers' latencies, in
# ns up to an input slew of STEEP_SLEW and relative above it
TREE_TOLERANCE  = 0.0005
TREE_RELATIVE   = 0.02
STEEP_SLEW      = 0.65
TREE_TABLES     = [("min_clock_tree_path", "cell_rise"), ("max_clock_tree_path", "cell_rise"),
                   ("min_clock_tree_path", "cell_fall"), ("max_clock_tree_path", "cell_fall")]

# Sides of the ports (interface specification, section 1)
PORT_SIDES = {
    "west":  ["clk", "rst_n", "tap_*"],
    "north": ["aclk", "aresetn", "s_axi_*", "alarm"],
    "south": ["scan_*"],
}

# Clock of each timed data port in each mode, and the ports' clock pins
PORT_CLOCKS = {
    "func":  [("tap_*", "clk"), ("alarm", "clk"), ("s_axi_*", "aclk")],
    "shift": [("scan_in*", "scan_clk"), ("scan_out*", "scan_clk")],
}
MODE_CLOCKS = {"func": ["clk", "aclk"], "shift": ["scan_clk"]}

# Capacitance scale of each corner's SPEF against the typical extraction
SPEF_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

GENERATOR = re.compile(r"Written by (\S+) \(make handoff\)")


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


def matches(name, patterns):
    """A pattern names a bit exactly, or its bus by a glob without brackets."""
    base = name.split("[")[0]
    return any(name == pattern or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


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


def numbers(line):
    return [float(word) for quoted in re.findall(r'"([^"]*)"', line)
            for word in quoted.split(",") if word.strip()]


def read_liberty(path):
    """Returns pins as {name: {"direction": str, "timing": [{...}]}}, and the
    index_1 of each table template."""
    pins = {}
    templates = {}
    stack = []
    table = None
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
            elif kind == "lu_table_template":
                templates[name] = record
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
                first = re.search(r'"\s*([-0-9.eE+]+)', line)
                if first and "first_value" not in stack[-1]:
                    stack[-1]["first_value"] = float(first.group(1))
            if line.startswith(("values", "index_1")) and stack:
                table = stack[-1].setdefault(line.split("(")[0].strip(), [])
                table.extend(numbers(line))
            elif table is not None:
                table.extend(numbers(line))
            if line.endswith(";"):
                table = None
            continue
        raise ValueError(f"line {number}: unparsed '{line[:60]}'")
    if stack:
        raise ValueError("file ends inside a group")
    return pins, templates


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


def arcs(pin):
    return {(timing.get("related_pin"), timing.get("timing_type")) for timing in pin["timing"]}


# =============================================================================
# LEF
# =============================================================================

def read_lef(path, top):
    """Returns the macro's size, its pins and its obstruction layers."""
    size = None
    pins = {}
    obstructions = {}
    layers = set()
    current = None
    layer = None
    in_macro = False
    in_obs = False
    with open(path) as source:
        for raw in source:
            words = raw.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == top
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "layers": set(),
                                                     "rects": [], "antenna": {}})
            elif words[0] == "OBS":
                in_obs = True
                current = None
            elif words[0] == "LAYER":
                layer = words[1]
                layers.add(layer)
                if current is not None:
                    current["layers"].add(layer)
            elif words[0] == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif current is not None:
                    current["rects"].append((layer, rect))
            elif current is None:
                if words[0] == "END" and in_obs and len(words) == 1:
                    in_obs = False
                continue
            elif words[0] == "DIRECTION":
                current["direction"] = words[1].lower()
            elif words[0] == "USE":
                current["use"] = words[1]
            elif words[0].startswith("ANTENNA"):
                if len(words) > 1 and re.match(r"^[0-9.eE+-]+$", words[1]):
                    value = float(words[1])
                    current["antenna"][words[0]] = max(value, current["antenna"].get(words[0], value))
                else:
                    current["antenna"].setdefault(words[0], None)
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                current = None
    return size, pins, obstructions, layers


def pin_side(rects, size):
    """The die edges that the pin's shapes touch."""
    width, height = size
    sides = set()
    for _, (llx, lly, urx, ury) in rects:
        if abs(llx) < 1e-3:
            sides.add("west")
        if abs(urx - width) < 1e-3:
            sides.add("east")
        if abs(lly) < 1e-3:
            sides.add("south")
        if abs(ury - height) < 1e-3:
            sides.add("north")
    return sides


# =============================================================================
# Files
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


def header_problem(path, script):
    found = GENERATOR.search(head(path, 2048).decode(errors="replace"))
    if not found:
        return "no generator line"
    if found.group(1) != script:
        return f"names {found.group(1)}, not {script}"
    return None


def read_slacks(path):
    """Returns {(direction, check, endpoint): slack} of a record or slack file."""
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"line {number}: unparsed '{line.strip()[:60]}'")
            slacks[tuple(words[:3])] = float(words[3])
    return slacks


def read_sinks(path):
    """Returns the divider flops, their latencies by (port, pin), and the
    registers' clock tree paths by port and input slew."""
    dividers = []
    latencies = {}
    trees = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "divider" and len(words) == 2:
                dividers.append(words[1])
            elif words[0] == "latency" and len(words) == 7:
                latencies[(words[1], words[2])] = [float(word) for word in words[3:7]]
            elif words[0] == "tree" and len(words) == 7:
                trees.setdefault(words[1], {})[float(words[2])] = [float(word) for word in words[3:7]]
            else:
                raise ValueError(f"line {number}: unparsed '{line.strip()[:60]}'")
    return dividers, latencies, trees


def tree_problems(pin, templates, registers):
    """The clock tree path tables of a clock pin against its registers'
    latencies, at every input slew of the table."""
    if not registers:
        return ["no register latencies in the sinks file"]
    tables = {}
    problems = []
    for timing in pin["timing"]:
        for edge in ("cell_rise", "cell_fall"):
            key = (timing.get("timing_type"), edge)
            if key in TREE_TABLES and edge in timing:
                if key in tables:
                    problems.append(f"two {key[0]} {edge} tables")
                tables[key] = timing[edge]
    for column, (kind, edge) in enumerate(TREE_TABLES):
        table = tables.get((kind, edge))
        if table is None:
            problems.append(f"no {kind} {edge}")
            continue
        slews = table.get("index_1") or templates.get(table["name"], {}).get("index_1", [])
        values = table.get("values", [])
        if not slews or len(slews) != len(values):
            problems.append(f"{kind} {edge} has {len(values)} values for {len(slews)} slews of {table['name']}")
            continue
        if sorted(slews) != sorted(registers):
            problems.append(f"{kind} {edge} slews {slews}, the sinks file {sorted(registers)}")
            continue
        for slew, value in zip(slews, values):
            reference = registers[slew][column]
            bound = TREE_TOLERANCE if slew <= STEEP_SLEW else TREE_RELATIVE * abs(reference)
            if abs(value - reference) > bound:
                problems.append(f"{kind} {edge} at slew {slew:g} ns: {value:.5f} ns, the registers "
                                f"{reference:.6f} ns, off by {1e3 * (value - reference):+.3f} ps, "
                                f"bound {1e3 * bound:.3f} ps")
    return problems


def gds_problems(path, masters):
    try:
        import klayout.db as db
    except ImportError:
        return ["the klayout module is not installed"]
    layout = db.Layout()
    layout.read(path)
    problems = []
    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is None:
            problems.append(f"no cell {master}")
        elif cell.is_empty() or cell.bbox().empty() or cell.is_ghost_cell():
            problems.append(f"cell {master} has no layout")
    return problems


# =============================================================================
# Checks
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", default="manakin_sqm")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    checker = Checker()
    base = os.path.join(args.dir, args.top)
    work = os.path.join(args.dir, "work")

    try:
        ports = rtl_ports(args.rtl, args.top)
        with open(args.config, "rb") as source:
            config = tomllib.load(source)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    if not ports:
        print(f"FAIL rtl: no ports of {args.top}")
        return 1
    unread = [name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
              for name in entry.get("names", [])]

    # Netlist and layout
    masters = set()
    if check_file(checker, "netlist", base + ".v",
                  lambda path: None if re.search(rb"\bmodule\s+" + args.top.encode() + rb"\b", head(path, 1 << 20))
                  else f"no module {args.top}"):
        with open(base + ".v") as source:
            masters = set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", source.read(), flags=re.M))
        checker.result("netlist/srams", [] if masters else ["no SRAM instance"])
    if check_file(checker, "gds", base + ".gds",
                  lambda path: None if head(path, 4) == GDS_HEADER else "no GDS header record"):
        checker.result("gds/srams", gds_problems(base + ".gds", masters))

    # LEF abstract
    size, lef_pins = None, {}
    if check_file(checker, "lef/file", base + ".lef"):
        checker.result("lef/header", [problem for problem in [header_problem(base + ".lef", "flow/handoff_lef.tcl")]
                                      if problem])
        size, lef_pins, obstructions, layers = read_lef(base + ".lef", args.top)
        problems = []
        if size is None:
            problems.append(f"no SIZE of macro {args.top}")
        if not lef_pins:
            problems.append(f"no pins of macro {args.top}")
        checker.result("lef/macro", problems)

        problems = []
        for port, direction in sorted(ports.items()):
            if port not in lef_pins:
                problems.append(f"port {port} missing")
            elif lef_pins[port]["direction"] != direction:
                problems.append(f"port {port} is {lef_pins[port]['direction']}, RTL has {direction}")
        checker.result("lef/ports", problems)

        problems = []
        for port in sorted(ports):
            sides = [side for side, patterns in PORT_SIDES.items() if matches(port, patterns)]
            if port not in lef_pins or size is None:
                continue
            if len(sides) != 1:
                problems.append(f"port {port} has no single side")
            elif sides[0] not in pin_side(lef_pins[port]["rects"], size):
                problems.append(f"port {port} is not on the {sides[0]} edge")
        checker.result("lef/sides", problems)

        for use in ("POWER", "GROUND"):
            supplies = [name for name, pin in lef_pins.items()
                        if pin["use"] == use and pin["layers"] == {SUPPLY_LAYER}]
            checker.result(f"lef/supply_{use.lower()}",
                           [] if supplies else [f"no {use} pin on {SUPPLY_LAYER}"])

        problems = []
        for layer in BLOCKED_LAYERS:
            if size is None or (0.0, 0.0, size[0], size[1]) not in obstructions.get(layer, []):
                problems.append(f"{layer} is not blocked over the die")
        if CHIP_LAYER in layers:
            problems.append(f"the abstract uses {CHIP_LAYER}")
        checker.result("lef/obstructions", problems)

        problems = []
        for port, direction in sorted(ports.items()):
            if port not in lef_pins or matches(port, unread):
                continue
            needed = "ANTENNAGATEAREA" if direction == "input" else "ANTENNADIFFAREA"
            if needed not in lef_pins[port]["antenna"]:
                problems.append(f"port {port} has no {needed}")
        checker.result("lef/antenna", problems)

    # SPEF of each corner
    for corner in args.corners:
        scale = SPEF_SCALE[corner.split("_")[0]]

        def spef_problem(path):
            text = head(path).decode(errors="replace")
            if not re.search(rf'\*DESIGN\s+"{args.top}"', text):
                return f'no *DESIGN "{args.top}" in the header'
            unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF$", text, flags=re.M)
            if not unit or abs(float(unit.group(1)) - scale) > 1e-9:
                return f"capacitance unit is not {scale} PF"
            return None

        check_file(checker, f"spef/{corner}", f"{base}_{corner}.spef", spef_problem)

    # Figures of the abstract for the integration notes
    lef_rows = []
    strap_rows = []
    if size is not None:
        groups = {}
        for port in sorted(ports):
            if port in lef_pins:
                groups.setdefault(port.split("[")[0], []).append(lef_pins[port]["antenna"])
        for group, figures in groups.items():
            row = [group, len(figures)]
            for key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                        "ANTENNAMAXCUTCAR"):
                values = [figure[key] for figure in figures if figure.get(key) is not None]
                row.append((min(values), max(values)) if values else None)
            lef_rows.append(row)
        for name, pin in sorted(lef_pins.items()):
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            full = sorted(rect for layer, rect in pin["rects"]
                          if abs(rect[1]) < 1e-3 and abs(rect[3] - size[1]) < 1e-3)
            starts = [rect[0] for rect in full]
            pitches = sorted({round(second - first, 3) for first, second in zip(starts, starts[1:])})
            widths = sorted({round(rect[2] - rect[0], 3) for rect in full})
            strap_rows.append((name, len(full), widths, pitches, starts[:1] + starts[-1:], len(pin["rects"])))

    # Constraints and timing views of each mode and corner
    latency_rows = []
    reference_rows = []
    divider_rows = []
    for mode in args.modes:
        for corner in args.corners:
            case = f"{mode}_{corner}"
            sdc = f"{base}_{case}.sdc"
            if check_file(checker, f"sdc/{case}/file", sdc):
                with open(sdc) as source:
                    text = source.read()
                problems = []
                problem = header_problem(sdc, "flow/handoff_sdc.tcl")
                if problem:
                    problems.append(problem)
                for found in re.finditer(r"^\s*source\s+(\S+)", text, flags=re.M):
                    problems.append(f"sources {found.group(1)}")
                for command in ("at_mean_arrival", "mean_clock_arrival", "-reference_pin"):
                    if command in text:
                        problems.append(f"uses {command}")
                if "create_clock" not in text:
                    problems.append("no create_clock")
                checker.result(f"sdc/{case}/text", problems)
                registers = re.findall(r"^# Rising arrival of (\w+) .*\n# (\S+)$", text, flags=re.M)
                for clock, register in registers:
                    reference_rows.append((mode, corner, f"{clock} register", register))
                for variable, value in re.findall(r"^set (\w+_reference_(?:early|late))\s+(\S+)$", text, flags=re.M):
                    reference_rows.append((mode, corner, variable, f"{float(value):7.3f}"))

            # Reading with the views alone
            log = os.path.join(work, f"{case}.read")
            problems = []
            if not os.path.isfile(log):
                problems.append(f"{log} is missing")
            else:
                with open(log, errors="replace") as source:
                    lines = source.read().splitlines()
                begin = [index for index, line in enumerate(lines) if line.startswith("HANDOFF SDC BEGIN")]
                end = [index for index, line in enumerate(lines) if line == "HANDOFF SDC END"]
                if not begin or not end or end[0] < begin[0]:
                    problems.append("the session did not read the constraints")
                else:
                    for line in lines[begin[0] + 1:end[0]]:
                        if re.search(r"WARNING|ERROR|Error", line):
                            problems.append(line.strip())
                if "HANDOFF SDC DONE" not in lines:
                    problems.extend(line for line in lines if line.startswith("HANDOFF SDC EXIT"))
                    problems.append("the session did not finish")
            checker.result(f"sdc/{case}/read", problems)

            # Port paths against the block's own constraints
            problems = []
            try:
                expected = read_slacks(os.path.join(work, f"{case}.record"))
                found = read_slacks(os.path.join(work, f"{case}.slack"))
            except (OSError, ValueError) as error:
                problems.append(str(error))
            else:
                if not expected:
                    problems.append("the record of the block's constraints is empty")
                for key in sorted(expected):
                    if key not in found:
                        problems.append(f"{' '.join(key)}: no path with the hand-off file")
                    elif abs(found[key] - expected[key]) > SLACK_TOLERANCE:
                        problems.append(f"{' '.join(key)}: slack {found[key]:.4f} ns, "
                                        f"{expected[key]:.4f} ns with the block's constraints")
                for key in sorted(set(found) - set(expected)):
                    problems.append(f"{' '.join(key)}: timed only with the hand-off file")
            checker.result(f"sdc/{case}/slacks", problems)

            # Timing view
            lib = f"{base}_{case}.lib"
            if not check_file(checker, f"liberty/{case}/file", lib):
                continue
            problem = header_problem(lib, "flow/handoff_lib.tcl")
            checker.result(f"liberty/{case}/header", [problem] if problem else [])
            try:
                pins, templates = read_liberty(lib)
            except ValueError as error:
                checker.result(f"liberty/{case}/parse", [str(error)])
                continue
            problems = []
            for port, direction in sorted(ports.items()):
                if port not in pins:
                    problems.append(f"port {port} missing")
                elif pins[port].get("direction") != direction:
                    problems.append(f"port {port} is {pins[port].get('direction')}, RTL has {direction}")
            checker.result(f"liberty/{case}/ports", problems)

            problems = []
            for port, direction in sorted(ports.items()):
                clocks = [clock for pattern, clock in PORT_CLOCKS[mode] if matches(port, [pattern])]
                if not clocks or port not in pins or matches(port, unread):
                    continue
                needed = ["setup_rising", "hold_rising"] if direction == "input" else ["rising_edge"]
                for kind in needed:
                    if (clocks[0], kind) not in arcs(pins[port]):
                        problems.append(f"{port} has no {kind} arc on {clocks[0]}")
            checker.result(f"liberty/{case}/{'scan_arcs' if mode == 'shift' else 'port_arcs'}", problems)

            try:
                dividers, divider_latency, trees = read_sinks(os.path.join(work, f"{case}.sinks"))
            except (OSError, ValueError) as error:
                checker.result(f"liberty/{case}/dividers", [str(error)])
                dividers, divider_latency, trees = [], {}, {}
            for clock in MODE_CLOCKS[mode]:
                latency = clock_latency(pins[clock]) if clock in pins else {}
                problems = []
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    for edge in ("cell_rise", "cell_fall"):
                        value = latency.get((kind, edge))
                        if value is None:
                            problems.append(f"no {kind} {edge}")
                        elif value <= 0.0:
                            problems.append(f"{kind} {edge} is {value}")
                if not problems:
                    for edge in ("cell_rise", "cell_fall"):
                        if latency[("min_clock_tree_path", edge)] > latency[("max_clock_tree_path", edge)]:
                            problems.append(f"min clock tree path {edge} exceeds max")
                    # The divider flops must not set the minimum.
                    for (port, pin), times in divider_latency.items():
                        if port == clock and latency[("min_clock_tree_path", "cell_rise")] <= times[1]:
                            problems.append(f"min clock tree path is set by the divider flop {pin}")
                checker.result(f"liberty/{case}/latency_{clock}", problems)
                latency_rows.append((mode, corner, clock, latency))

                # The tables that ship, both edges, against the registers
                checker.result(f"liberty/{case}/tree_paths_{clock}",
                               tree_problems(pins[clock], templates, trees.get(clock)) if clock in pins
                               else [f"no pin {clock}"])
            for (port, pin), times in sorted(divider_latency.items()):
                divider_rows.append((mode, corner, port, pin, times))

    # Figures for the integration notes
    print()
    print("Clock tree paths at the block pins, at zero input slew (ns, from the Liberty views)")
    print(f"{'mode':<6} {'corner':<16} {'clock':<9} {'min_rise':>9} {'max_rise':>9} {'min_fall':>9} {'max_fall':>9}")
    for mode, corner, clock, latency in latency_rows:
        figures = [latency.get((kind, edge)) for edge in ("cell_rise", "cell_fall")
                   for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        text = " ".join(f"{value:9.3f}" if value is not None else f"{'-':>9}" for value in figures)
        print(f"{mode:<6} {corner:<16} {clock:<9} {text}")
    print()
    print("Divider flops, left out of the clock tree paths (ns, zero input slew)")
    print(f"{'mode':<6} {'corner':<16} {'clock':<9} {'rise':>13} {'fall':>13}  flop")
    for mode, corner, port, pin, times in divider_rows:
        print(f"{mode:<6} {corner:<16} {port:<9} {times[0]:6.3f}-{times[1]:<6.3f} {times[2]:6.3f}-{times[3]:<6.3f} {pin}")
    print()
    print("Reference arrivals of the port budgets (ns, with the 5% derates, from the SDC files)")
    for mode, corner, variable, value in reference_rows:
        print(f"{mode:<6} {corner:<16} {variable:<24} {value}")
    print()

    print("Supply pins of the abstract (um)")
    for name, count, widths, pitches, ends, total in strap_rows:
        print(f"{name:<4} {count} straps over the full height, width {widths}, pitch {pitches}, "
              f"first and last at x = {ends}, {total} shapes in all")
    print()
    print("Antenna figures of the abstract by port (least and most over the bits)")
    print(f"{'port':<14} {'bits':>4} {'gate_um2':>13} {'diff_um2':>13} {'max_car':>17} {'max_side_car':>17} "
          f"{'max_cut_car':>13}")
    for row in lef_rows:
        cells = [f"{value[0]:.3f}-{value[1]:.3f}" if value else "-" for value in row[2:]]
        print(f"{row[0]:<14} {row[1]:>4} {cells[0]:>13} {cells[1]:>13} {cells[2]:>17} {cells[3]:>17} {cells[4]:>13}")
    print()

    print("HANDOFF FAIL" if checker.failed else "HANDOFF PASS")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
