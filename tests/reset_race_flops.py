#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_race_flops.py  Flop list of the reset race testbench
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

UNITS = ("u_axi", "u_regs", "u_clkrst")
WIDTH_MAX = 128
PLAIN_TYPES = {"logic", "bit", "reg", "wire", "input", "output", "inout", "var", "signed", "unsigned"}
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
CLEAR_PORTS = {"$adff": ("ARST", "ARST_POLARITY"), "$adffe": ("ARST", "ARST_POLARITY"),
               "$aldff": ("ALOAD", "ALOAD_POLARITY"), "$aldffe": ("ALOAD", "ALOAD_POLARITY")}


def fail(text):
    sys.exit(f"reset_race_flops.py: {text}")


# =============================================================================
# Sources of the copy
# =============================================================================

def source_files(source):
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for entry in design["files"]:
        # The copy's list names the folder it was made for, so each entry is
        # taken relative to its own source folder.
        relative = entry.split("/src/")[-1] if "/src/" in entry else entry
        path = os.path.join(source, relative)
        if not os.path.isfile(path):
            fail(f"{entry} of {source}/design.json is not in {source}")
        files.append(path)
    return design["top"], files


def enum_names(files):
    """Variable names that some file declares with a type of its own."""
    names = set()
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//.*", "", handle.read())
        types = set(re.findall(r"typedef\s+enum\b[^;{]*\{[^}]*\}\s*(\w+)\s*;", text))
        for match in re.finditer(r"^\s*(\w+)\s+([\w\s,]+);", text, re.MULTILINE):
            if match.group(1) in types and match.group(1) not in PLAIN_TYPES:
                names.update(name.strip() for name in match.group(2).split(","))
    return names


# =============================================================================
# Elaboration
# =============================================================================

def elaborate(top, files, liberty, work):
    script = [f"read_liberty -lib {path}" for path in liberty]
    script += [f"read_slang --ignore-assertions --top {top} {' '.join(files)}",
               f"hierarchy -top {top}",
               "proc",
               f"write_json {work}/elaborated.json"]
    with open(os.path.join(work, "elaborate.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(work, "elaborate.log"), "w") as log:
        result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-s", f"{work}/elaborate.ys"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        fail(f"elaboration failed, see {work}/elaborate.log")
    with open(os.path.join(work, "elaborated.json")) as handle:
        design = json.load(handle)
    return design["modules"][top]


def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, offset + index))
    return names


def flops(module):
    names = public_names(module)
    found = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if "dff" not in kind and "latch" not in kind and kind not in ("$sr",):
            continue
        owners = {name for bit in cell["connections"]["Q"] for name, _ in names.get(bit, [])
                  if name.split(".")[0] in UNITS}
        if not owners:
            continue
        if kind not in FLOP_TYPES:
            fail(f"{cell_name} ({kind}) drives {sorted(owners)[0]}: not a kind the testbench can copy")

        clear = None
        if kind in CLEAR_PORTS:
            port, polarity = CLEAR_PORTS[kind]
            bit = cell["connections"][port][0]
            candidates = sorted((name for name, _ in names.get(bit, [])), key=len)
            local = [name for name in candidates if name.split(".")[0] in UNITS]
            if not (local or candidates):
                fail(f"{cell_name}: its asynchronous clear has no name")
            clear = ((local or candidates)[0], int(cell["parameters"][polarity], 2))
        clock_bit = cell["connections"]["CLK"][0]
        clock = sorted((name for name, _ in names.get(clock_bit, [])), key=len)

        for bit in cell["connections"]["Q"]:
            for name, index in names.get(bit, []):
                if name.split(".")[0] not in UNITS:
                    continue
                entry = found.setdefault(name, {"bits": set(), "clear": clear,
                                                "clock": clock[0] if clock else "?"})
                if entry["clear"] != clear:
                    fail(f"{name}: its bits have different asynchronous clears")
                entry["bits"].add(index)

    table = []
    for name, entry in sorted(found.items()):
        net = module["netnames"][name]
        if net.get("upto", 0):
            fail(f"{name}: ascending ranges are not handled")
        lsb = net.get("offset", 0)
        width = len(net["bits"])
        if entry["bits"] != set(range(lsb, lsb + width)):
            fail(f"{name}: only some of its bits are flops")
        if width > WIDTH_MAX:
            fail(f"{name}: {width} bits, more than {WIDTH_MAX}")
        if not re.fullmatch(r"[A-Za-z_]\w*(\.[A-Za-z_]\w*)+", name):
            fail(f"{name}: not a plain hierarchical name")
        table.append({"name": name, "lsb": lsb, "width": width,
                      "clock": entry["clock"], "clear": entry["clear"]})
    return table


# =============================================================================
# Outputs
# =============================================================================

def write_list(table, path, header):
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write(f"# {'flop':<34} {'lsb':>4} {'width':>5}  {'clock':<18} clear\n")
        for flop in table:
            clear = "none" if flop["clear"] is None else \
                f"{flop['clear'][0]}={flop['clear'][1]}"
            handle.write(f"  {flop['name']:<34} {flop['lsb']:>4} {flop['width']:>5}  "
                         f"{flop['clock']:<18} {clear}\n")


def write_include(table, enums, path, header):
    count = len(table)
    lines = [f"// {header}", ""]
    lines.append(f"localparam int FLOP_COUNT = {count};")
    lines.append("localparam string FLOP_NAME [FLOP_COUNT] = '{")
    lines += [f"    \"{flop['name']}\"{',' if n < count - 1 else ''}" for n, flop in enumerate(table)]
    lines.append("};")
    lines.append("localparam int FLOP_LSB [FLOP_COUNT] = '{" +
                 ", ".join(str(flop["lsb"]) for flop in table) + "};")
    lines.append("localparam int FLOP_WIDTH [FLOP_COUNT] = '{" +
                 ", ".join(str(flop["width"]) for flop in table) + "};")
    lines.append("")
    lines.append("logic [127:0] flop_forced [FLOP_COUNT];")
    lines.append("")

    lines.append("function automatic logic [127:0] flop_value(input bit side_b, input int index);")
    lines.append("    case (index)")
    for n, flop in enumerate(table):
        name = flop["name"]
        lines.append(f"        {n}: return side_b ? 128'(dut_b.{name}) : 128'(dut_a.{name});")
    lines.append("        default: return 'x;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")

    # A flop whose asynchronous clear is asserted in dut_a is never touched.
    lines.append("function automatic bit flop_held(input int index);")
    lines.append("    case (index)")
    for n, flop in enumerate(table):
        if flop["clear"] is not None:
            net, polarity = flop["clear"]
            lines.append(f"        {n}: return dut_a.{net} !== 1'b{1 - polarity};")
    lines.append("        default: return 1'b0;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("task automatic flop_force(input int index, input logic [127:0] value);")
    lines.append("    flop_forced[index] = value;")
    lines.append("    case (index)")
    for n, flop in enumerate(table):
        name = flop["name"]
        value = f"flop_forced[{n}][{flop['width'] - 1}:0]"
        if name.split(".")[-1] in enums:
            value = f"type(dut_a.{name})'({value})"
        lines.append(f"        {n}: force dut_a.{name} = {value};")
    lines.append("    endcase")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic flop_release(input int index);")
    lines.append("    case (index)")
    for n, flop in enumerate(table):
        lines.append(f"        {n}: release dut_a.{flop['name']};")
    lines.append("    endcase")
    lines.append("endtask")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="copy with design.json and rtl/")
    parser.add_argument("--output", required=True, help="folder for the list and the include")
    parser.add_argument("--liberty", nargs="+", default=[], help="cell and SRAM views taken as black boxes")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    top, files = source_files(arguments.source)
    table = flops(elaborate(top, files, arguments.liberty, arguments.output))
    missing = [unit for unit in UNITS if not any(f["name"].startswith(unit + ".") for f in table)]
    if missing:
        fail(f"no flops found in {', '.join(missing)}")

    header = f"Generated by tests/reset_race_flops.py from {arguments.source}, do not edit"
    with open(os.path.join(arguments.output, "rtl.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    write_list(table, os.path.join(arguments.output, "flops.txt"), header)
    write_include(table, enum_names(files), os.path.join(arguments.output, "reset_race_flops.svh"), header)
    print(f"{len(table)} flops of {', '.join(UNITS)} in {arguments.output}/flops.txt")


if __name__ == "__main__":
    main()
