#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_[A-Z]+)\b")


def strip_properties(text):
    # the elaboration reads no concurrent assertions; they hold no registers
    return re.sub(r"^\s*assert property\b.*?\);[ \t]*$", "", text, flags=re.S | re.M)


def cell_stub(name, model_dir):
    for path in sorted(Path(model_dir).glob("*.v")):
        text = path.read_text()
        match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(name), text, flags=re.S)
        if not match:
            continue
        lines = []
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", match.group(2), flags=re.M):
            for port in re.findall(r"\w+", declaration.group(2)):
                lines.append("  %s %s;\n" % (declaration.group(1), port))
        return "module %s (%s);\n%sendmodule\n" % (name, match.group(1), "".join(lines))
    raise SystemExit("xprop registers: no model of %s in %s" % (name, model_dir))


def lane_outputs(path, module):
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+%s\b.*?\((.*?)\);" % module, text, flags=re.S)
    if not header:
        raise SystemExit("xprop registers: no module %s in %s" % (module, path))
    return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", header.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description (JSON) with the top and its files")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="model file of a macro, read as a black box")
    parser.add_argument("--partition", required=True, help="module of the switched instances")
    parser.add_argument("--switched", required=True, help="comma-separated instances on the switched rail")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    root = Path(arguments.design).resolve().parent
    work = Path(arguments.work)
    (work / "rtl").mkdir(parents=True, exist_ok=True)

    # copies without concurrent assertions, and empty cells
    files = []
    cells = set()
    partition_file = None
    for name in design["files"]:
        text = (root / name).read_text()
        cells.update(KIT_CELL.findall(text))
        copy = work / "rtl" / Path(name).name
        copy.write_text(strip_properties(text))
        files.append(str(copy))
        if re.search(r"\bmodule\s+%s\b" % arguments.partition, text):
            partition_file = root / name
    stubs = work / "cells.v"
    stubs.write_text("".join(cell_stub(cell, arguments.models) for cell in sorted(cells)))
    macros = [str(Path(path).resolve()) for path in arguments.macro]
    blackboxes = " ".join("--blackboxed-module %s" % Path(path).stem for path in macros)

    netlist = work / "elaborated.json"
    script = "read_slang --allow-use-before-declare --empty-blackboxes %s %s %s %s --top %s; proc; write_json %s" % (
        blackboxes, stubs, " ".join(macros), " ".join(files), design["top"], netlist)
    environment = dict(os.environ, TMPDIR=tempfile.gettempdir())
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-2000:])
        print("xprop registers: elaboration failed")
        return 1
    top = json.loads(netlist.read_text())["modules"][design["top"]]

    switched = [name.strip() for name in arguments.switched.split(",") if name.strip()]

    def always_on(name):
        return not any(name == scope or name.startswith(scope + ".") for scope in switched)

    registers = {}
    for cell_name, cell in top["cells"].items():
        if not re.match(r"^\$\w*(dff|latch)\w*$", cell["type"]):
            continue
        if not cell_name.startswith("$driver$"):
            print("xprop registers: flip-flop %s has no variable name" % cell_name)
            return 1
        variable = cell_name[len("$driver$"):]
        registers[variable] = registers.get(variable, 0) + int(cell["parameters"]["WIDTH"], 2)
    memories = {}
    for cell in top["cells"].values():
        if cell["type"] in ("$memwr", "$memwr_v2"):
            identifier = cell["parameters"]["MEMID"]
            if identifier.startswith("$"):
                continue
            name = identifier.lstrip("\\")
            info = top["memories"].get(identifier) or top["memories"][name]
            memories[name] = (int(info["start_offset"]), int(info["size"]), int(info["width"]))

    # Variables of unnamed blocks have no hierarchical name. In this RTL they
    # are temporaries written before every read, so they are counted and left out.
    unnamed = sorted(name for name in registers if always_on(name) and "$" in name)
    checked = sorted(name for name in registers if always_on(name) and "$" not in name)
    arrays = sorted(name for name in memories if always_on(name))
    outputs = lane_outputs(partition_file, arguments.partition)
    if not checked or not outputs:
        print("xprop registers: nothing to check")
        return 1
    widths = sorted({registers[name] for name in checked} | {memories[name][2] for name in arrays})

    lines = ["// generated by tests/xprop_registers.py from %s; do not edit\n" % arguments.design]
    for width in widths:
        lines.append("typedef bit [%d:0] known_%d_t;\n" % (width - 1, width))
    lines.append("\nlocalparam int CHECKED_REGISTERS = %d;\n" % len(checked))
    lines.append("localparam int CHECKED_ARRAYS = %d;\n\n" % len(arrays))

    lines.append("task automatic force_switched_outputs();\n")
    for instance in switched:
        for port in outputs:
            lines.append("  force dut.%s.%s = 'x;\n" % (instance, port))
    lines.append("endtask\n\n")

    # a bit is unknown in the copy under test and known in the reference
    lines.append("function automatic int register_leaks(input int cycle);\n  int leaks;\n  leaks = 0;\n")
    for name in checked:
        width = registers[name]
        kind = "known_%d_t" % width
        lines.append("  if (|(~(%s'(dut.%s) ^ %s'(~dut.%s)) & (%s'(reference.%s) ^ %s'(~reference.%s)))) begin\n"
                     % (kind, name, kind, name, kind, name, kind, name))
        lines.append("    leaks++;\n    report_leak(\"%s\", cycle);\n  end\n" % name)
    for name in arrays:
        offset, size, width = memories[name]
        kind = "known_%d_t" % width
        lines.append("  for (int i = %d; i < %d; i++)\n" % (offset, offset + size))
        lines.append("    if (|(~(%s'(dut.%s[i]) ^ %s'(~dut.%s[i])) & (%s'(reference.%s[i]) ^ %s'(~reference.%s[i])))) begin\n"
                     % (kind, name, kind, name, kind, name, kind, name))
        lines.append("      leaks++;\n      report_leak($sformatf(\"%s[%%0d]\", i), cycle);\n    end\n" % name)
    lines.append("  return leaks;\nendfunction\n")
    Path(arguments.out).write_text("".join(lines))
    print("xprop registers: %d registers and %d register arrays outside %s, %d outputs forced in each, "
          "%d variables of unnamed blocks left out" % (len(checked), len(arrays), ", ".join(switched), len(outputs),
                                                     len(unnamed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
