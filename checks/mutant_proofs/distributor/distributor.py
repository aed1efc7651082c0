#!/usr/bin/env python3
import json
import re
import sys

netlist_path, source_path, target_path, wrapper_path = sys.argv[1:5]
top = json.load(open(netlist_path))["modules"]["mlse_top"]
cells = top["cells"]
prefix = "u_distributor."

# ports of the distributor, in the order of its source
header = open(source_path).read().split(");", 1)[0]
ports = re.findall(r"(input|output)\s+logic\s+((?:\[[^\]]*\]\s*)*)(\w+)", header)
directions = {name: direction for direction, _, name in ports}
port_bits = {}
for name in directions:
    net = top["netnames"].get(prefix + name)
    if net is None:
        sys.exit(f"no net {prefix}{name} in {netlist_path}")
    port_bits[name] = net["bits"]
input_bits = {bit for name, bits in port_bits.items() if directions[name] == "input" for bit in bits}

drivers = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for bit in bits:
                drivers[bit] = name
writers = {}
for name, cell in cells.items():
    if cell["type"] in ("$memwr_v2", "$meminit_v2"):
        writers.setdefault(cell["parameters"]["MEMID"], []).append(name)


def inside(name):
    source = cells[name]["attributes"].get("src", "")
    return name.startswith(prefix) or name.startswith("$driver$" + prefix) or "rtl/mlse_distributor.sv" in source


# Everything that the outputs depend on, back to the input ports. A cell
# of another module that optimization pulled across the boundary is cut
# there, and its output becomes a free input as well.
kept = set()
extra_inputs = []
queue = [bit for name, bits in port_bits.items() if directions[name] == "output" for bit in bits]
seen = set()
while queue:
    bit = queue.pop()
    if isinstance(bit, str) or bit in seen or bit in input_bits:
        continue
    seen.add(bit)
    if bit not in drivers:
        sys.exit(f"bit {bit} has no driver")
    name = drivers[bit]
    if not inside(name):
        extra_inputs.append(bit)
        continue
    if name in kept:
        continue
    kept.add(name)
    cell = cells[name]
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            queue.extend(bits)
    if cell["type"] == "$memrd_v2":
        for writer in writers.get(cell["parameters"]["MEMID"], []):
            if writer not in kept:
                kept.add(writer)
                for port, bits in cells[writer]["connections"].items():
                    queue.extend(bits)

# Each clock gate becomes an enable on the flops that it clocks, as in
# prepare.py, so that every flop steps once in each clk cycle.
clock = port_bits["clk"][0]
gates = {cells[name]["connections"]["GCLK"][0]: name for name in kept if cells[name]["type"].startswith("ICG")}
next_bit = max(drivers) + 1


def logic(kind, a, b, y):
    return {"hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": len(y)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "Y": y}}


new_cells = {}
for name in sorted(kept):
    cell = cells[name]
    if cell["type"].startswith("ICG"):
        if cell["connections"]["CLK"] != [clock]:
            sys.exit(f"clock gate {name} is not on clk")
        continue
    clock_pins = cell["connections"].get("CLK", [clock])
    if clock_pins == [clock] or clock_pins == ["x"]:
        new_cells[name] = cell
        continue
    gate = gates.get(clock_pins[0])
    if gate is None or cell["type"] not in ("$dff", "$memwr_v2", "$memrd_v2"):
        sys.exit(f"{name} ({cell['type']}) has a clock of its own")
    enable = next_bit
    next_bit += 1
    new_cells[name + "$enable"] = logic("$or", cells[gate]["connections"]["ENA"], cells[gate]["connections"]["SE"], [enable])
    if cell["type"] == "$dff":
        parameters = dict(cell["parameters"], EN_POLARITY=1)
        directions_of = dict(cell["port_directions"], EN="input")
        connections = dict(cell["connections"], CLK=[clock], EN=[enable])
        new_cells[name] = dict(cell, type="$dffe", parameters=parameters, port_directions=directions_of, connections=connections)
        continue
    port_enable = list(range(next_bit, next_bit + len(cell["connections"]["EN"])))
    next_bit += len(port_enable)
    new_cells[name + "$port_enable"] = logic("$and", cell["connections"]["EN"], [enable] * len(port_enable), port_enable)
    new_cells[name] = dict(cell, connections=dict(cell["connections"], CLK=[clock], EN=port_enable))
for name, cell in new_cells.items():
    for port, bits in cell["connections"].items():
        if any(bit in gates for bit in bits):
            sys.exit(f"gated clock used by {name}.{port}")

used = {bit for cell in new_cells.values() for bits in cell["connections"].values() for bit in bits}
used |= {bit for bits in port_bits.values() for bit in bits}
module_ports = {name: {"direction": directions[name], "bits": bits} for name, bits in port_bits.items()}
for bit in extra_inputs:
    module_ports[f"cut_{bit}"] = {"direction": "input", "bits": [bit]}
netnames = {}
for name, net in top["netnames"].items():
    if (name.startswith(prefix) or net["hide_name"]) and all(isinstance(bit, str) or bit in used for bit in net["bits"]):
        netnames[name[len(prefix):] if name.startswith(prefix) else name] = {"hide_name": net["hide_name"], "bits": net["bits"], "attributes": {}}
for name, port in module_ports.items():
    netnames[name] = {"hide_name": 0, "bits": port["bits"], "attributes": {}}
memories = {name: memory for name, memory in top["memories"].items()
            if any(cell["type"].startswith("$mem") and cell["parameters"]["MEMID"] == "\\" + name for cell in new_cells.values())}

module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": module_ports,
          "cells": new_cells, "memories": memories, "netnames": netnames}
json.dump({"modules": {"mlse_distributor": module}}, open(target_path, "w"))

# The wrapper holds scan_en at 0 and drives rst_n as prepare.py does: low
# for the first 4 cycles and for at least 4 whenever reset_restart is high.
# The scheduler never offers a first window of more than 512 bits, so
# head_window is limited to 512 as well. Longer windows would wrap the
# detector step counts of 7 bits, which the design never meets.
free = [name for name in module_ports if module_ports[name]["direction"] == "input" and name not in ("rst_n", "scan_en")]
width = {name: len(module_ports[name]["bits"]) for name in module_ports}
lines = ["module scope(reset_restart, " + ", ".join(free) + ", trigger);", "  input reset_restart;"]
lines += [f"  input [{width[name] - 1}:0] {name};" for name in free]
lines += ["  output trigger;",
          "  reg [2:0] reset_count = 3'd0;",
          "  always @(posedge clk) reset_count <= reset_restart ? 3'd0 : (reset_count == 3'd4 ? 3'd4 : reset_count + 3'd1);",
          "  wire rst_n = reset_count == 3'd4 && !reset_restart;",
          "  wire [9:0] head_window_limited = head_window[9] ? 10'd512 : head_window;",
          "  miter u_miter (.in_rst_n(rst_n), .in_scan_en(1'b0), "
          + ", ".join(f".in_{name}({name}_limited)" if name == "head_window" else f".in_{name}({name})" for name in free)
          + ", .trigger(trigger));",
          "endmodule", ""]
open(wrapper_path, "w").write("\n".join(lines))

flops = sum(1 for cell in new_cells.values() if cell["type"] in ("$dff", "$dffe"))
print(f"{len(new_cells)} cells, {flops} flops, {len(gates)} clock gates, {len(memories)} memories, {len(extra_inputs)} bits cut outside")
