#!/usr/bin/env python3
"""Hold the power intent's isolation strategies to the clamps of a netlist."""

import argparse
import re
import subprocess
import sys
import tempfile

# UPF commands read as they are, with set_isolation reported back
UPF_READER = r"""
foreach command {upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
                 create_power_domain add_port_state create_pst add_pst_state} {
  proc $command args {}
}
proc set_isolation {name args} {
  set options [dict create]
  while {[llength $args] > 0} {
    set args [lassign $args key]
    if {[llength $args] == 0 || [string index [lindex $args 0] 0] eq "-"} {
      dict set options $key 1
    } else {
      set args [lassign $args value]
      dict set options $key $value
    }
  }
  foreach key {-isolation_signal -isolation_sense -clamp_value -location -applies_to} {
    puts [list option $name $key [expr {[dict exists $options $key] ? [dict get $options $key] : ""}]]
  }
  foreach element [expr {[dict exists $options -elements] ? [dict get $options -elements] : ""}] {
    puts [list element $name $element]
  }
  foreach pair [expr {[dict exists $options -instance] ? [dict get $options -instance] : ""}] {
    puts [list instance $name {*}$pair]
  }
}
source [lindex $argv 0]
"""

BUFFERS = re.compile(r"^(BUFx|HB\dx)")
INVERTERS = re.compile(r"^INVx")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}


class CheckError(Exception):
    pass


def read_upf(path, tclsh):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as reader:
        reader.write(UPF_READER)
        reader.flush()
        run = subprocess.run([tclsh, reader.name, path], capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f"{path} does not read: {run.stderr.strip().splitlines()[-1:]}")
    strategies = {}
    for line in run.stdout.splitlines():
        words = split_tcl(line)
        kind, name = words[0], words[1]
        strategy = strategies.setdefault(name, {"options": {}, "elements": [], "instances": []})
        if kind == "option":
            strategy["options"][words[2]] = words[3]
        elif kind == "element":
            strategy["elements"].append(words[2])
        elif kind == "instance" and len(words) == 4:
            strategy["instances"].append((words[2], words[3]))
        else:
            raise CheckError(f"unread line of the power intent: {line}")
    if not strategies:
        raise CheckError(f"{path} has no isolation strategy")
    return strategies


def split_tcl(line):
    # each line is a Tcl list of plain words and braced names
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def read_netlist(path):
    """Cells, their pin nets, the drivers of each net and the module's ports."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in {"input", "output", "inout", "wire", "assign", "module"}:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\\\S+|\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", connections):
            pin = unescape(pin)
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = unescape(bit)
            elif net:
                pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        aliases[unescape(left)] = unescape(right)
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if re.search(r"_ASAP7_75t_(R|L|SL)$", master) and pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads, ports, aliases


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def trace_back(net, cells, drivers, aliases):
    """Source of a net behind buffers and inverters: (cell, pin, inversions) or ('', net, inversions)."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            break
        name, pin = drivers[net]
        master = cells[name][0]
        if BUFFERS.match(master) or INVERTERS.match(master):
            inversions += 1 if INVERTERS.match(master) else 0
            net = cells[name][1].get("A")
            continue
        return name, pin, inversions
    return "", net, inversions


def register_name(name):
    return re.sub(r"\$.*$", "", name)


def enable_names(signal, inner_width):
    """Names a register may carry for an enable: as written, and flattened when it has two indices."""
    names = {signal}
    match = re.fullmatch(r"(.+)\[(\d+)\]\[(\d+)\]", signal)
    if match:
        names.add(f"{match.group(1)}[{int(match.group(2)) * inner_width + int(match.group(3))}]")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True, help="flat netlist of the top")
    parser.add_argument("--switched", nargs="+", required=True, help="instances of the switched domain")
    parser.add_argument("--enable-width", type=int, default=4, help="inner width of a two-index enable array")
    parser.add_argument("--tclsh", default="tclsh")
    arguments = parser.parse_args()

    try:
        strategies = read_upf(arguments.upf, arguments.tclsh)
        cells, drivers, loads, ports, aliases = read_netlist(arguments.netlist)
    except (OSError, CheckError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    unread = []
    covered = {}
    for name, strategy in sorted(strategies.items()):
        options = strategy["options"]
        if options.get("-clamp_value") != "0" or options.get("-isolation_sense") != "high":
            faults.append(f"{name}: clamp value {options.get('-clamp_value')!r} and sense "
                          f"{options.get('-isolation_sense')!r}, where the AND clamps give 0 with a high enable")
        if options.get("-location") != "parent" or options.get("-applies_to") != "outputs":
            faults.append(f"{name}: location {options.get('-location')!r}, applies to {options.get('-applies_to')!r}")
        enables = enable_names(options.get("-isolation_signal", ""), arguments.enable_width)
        if not strategy["instances"]:
            faults.append(f"{name}: names no clamp instance, so a tool would insert its own")
        if sorted(strategy["elements"]) != sorted(element for _, element in strategy["instances"]):
            faults.append(f"{name}: its elements and the ports of its clamp instances differ")
        for gate, element in strategy["instances"]:
            covered[element] = covered.get(element, 0) + 1
            cell = cells.get(gate.replace("/", "."))
            instance, pin = element.split("/", 1)
            if cell is None:
                # a named instance must exist, whether or not anything reads the output
                faults.append(f"{name}: no clamp {gate} in the netlist")
                continue
            master, pins = cell
            if not master.startswith("AND2"):
                faults.append(f"{name}: {gate} is a {master}, not an AND gate")
                continue
            source = trace_back(pins.get("A", ""), cells, drivers, aliases)
            if source[0] or source[2] or (instance, pin) not in loads.get(source[1], []):
                faults.append(f"{name}: {gate} does not take {element} (its input comes from {source[0] or source[1]})")
            enable = trace_back(pins.get("B", ""), cells, drivers, aliases)
            register = register_name(enable[0])
            inversions = enable[2] + (1 if enable[1] == "QN" else 0)
            if register not in enables:
                faults.append(f"{name}: {gate} is enabled by {register or enable[1]}, "
                              f"not by {options.get('-isolation_signal')}")
            elif inversions % 2 == 0:
                faults.append(f"{name}: {gate} passes its input while {register} is high")

    # every output of a switched lane that reaches always-on logic passes
    # exactly one clamp; an output that nothing reads is named by none
    outputs = 0
    for instance in arguments.switched:
        if instance not in cells:
            faults.append(f"no switched instance {instance} in the netlist")
            continue
        for pin, net in cells[instance][1].items():
            port = re.sub(r"\[\d+\]$", "", net)
            if net in drivers or net in aliases or ports.get(port) == "input" or net.startswith(("1'b", "1'h")):
                continue
            element = f"{instance}/{pin}"
            if loads.get(net, []) == [(instance, pin)] and net not in aliases.values() and port not in ports:
                unread.append(element)
                if covered.get(element, 0) != 0:
                    faults.append(f"{element} is read by nothing, but {covered.get(element, 0)} strategies name a clamp for it")
                continue
            outputs += 1
            if covered.get(element, 0) != 1:
                faults.append(f"{element} is clamped by {covered.get(element, 0)} strategies")

    clamps = sum(len(strategy["instances"]) for strategy in strategies.values())
    print(f"strategies {len(strategies)}, clamps {clamps}, switched outputs {outputs}")
    if unread:
        print(f"switched outputs that nothing reads: {len(unread)} ({', '.join(unread[:8])})")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults or outputs == 0:
        if outputs == 0:
            print("FAIL no output of a switched instance found")
        return 1
    print("pass power intent matches the clamps of the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
