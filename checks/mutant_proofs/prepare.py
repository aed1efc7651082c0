#!/usr/bin/env python3
import re
import sys

source_path, target_path = sys.argv[1], sys.argv[2]
text = open(source_path).read()

# drop the command's mutant select, which reads a plusarg
select_start = text.index("module signoff_select")
text = text[:select_start]

# clock gates
pin = re.compile(r"\.(\w+)\(([^()]*(?:\([^()]*\))?[^()]*)\)")
gate_pattern = re.compile(r"  ICGx1_ASAP7_75t_R (\S+)\s*\((.*?)\);\n", re.S)
gates = {}
for match in gate_pattern.finditer(text):
    pins = dict(pin.findall(match.group(2)))
    gates[pins["GCLK"].strip()] = (match.group(1), pins["CLK"].strip(), pins["ENA"].strip(), pins["SE"].strip())
text = gate_pattern.sub("", text)

# A mutation that holds a gate's clock pin at 1 or 0 stops its clock, so
# the gate's enable is dropped while that mutant is on.
select_net = re.search(r"signoff_select signoff_select \(\s*\.on\((\w+)\)", text).group(1)
held_clocks = {}
for _, clock, _, _ in list(gates.values()):
    if clock == "clk" or clock in gates:
        continue
    found = re.search(r"  assign " + re.escape(clock) + r" = (\S+) (?:\| " + select_net + r"\[(\d+)\]|& ~\(" + select_net + r"\[(\d+)\]\));\n", text)
    if not found:
        sys.exit(f"clock {clock} is neither clk, a gate nor a held clock")
    held_clocks[clock] = (found.group(1), f"~{select_net}[{found.group(2) or found.group(3)}]")


# The root gate of each lane takes its enable from the input port
# lane_enable_in_N, and the spine's enable leaves on the output port
# lane_enable_N, so that a scope can cut a lane at its clock as well.
lane_enables = {}


def resolve(clock):
    if clock in held_clocks:
        parent, term = held_clocks[clock]
        root, lane, terms = resolve(parent)
        return root, lane, terms + [term]
    if clock not in gates:
        return clock, None, []
    name, parent, enable, test = gates[clock]
    root, lane, terms = resolve(parent)
    found = re.match(r"\\g_lane_clock\[(\d)\]\.", name)
    if found:
        lane = int(found.group(1))
        lane_enables[lane] = f"{enable} | {test}"
        return root, lane, terms + [f"lane_enable_in_{lane}"]
    return root, lane, terms + [f"({enable} | {test})"]


# Each gated flop moves to its root clock with the gate's enable, so that
# a proof that steps every flop once per cycle keeps the gating. Flops of
# lane N go on their own clock port clk_lane_N, which lets a scope pick them.
domain_clocks = {}
for clock in gates:
    root, lane, terms = resolve(clock)
    if root != "clk":
        sys.exit(f"clock gate {gates[clock][0]} is not rooted at clk")
    port = "clk" if lane is None else f"clk_lane_{lane}"
    domain_clocks[clock] = (port, " & ".join(terms))


def gated_always(match):
    clock = match.group(1)
    if clock not in domain_clocks:
        return match.group(0)
    port, enable = domain_clocks[clock]
    return f"always @(posedge {port}) if ({enable})"


text = re.sub(r"always @\(posedge (\\?[\w$.\[\]]+)\)(?=\s)", gated_always, text)
for clock, (port, _) in domain_clocks.items():
    if re.search(r"posedge " + re.escape(clock) + r"\b", text):
        sys.exit(f"gated clock {clock} still clocks a flop")
    text = text.replace(f"  wire {clock};\n", f"  wire {clock};\n  assign {clock} = {port};\n", 1)

# ports: lane clocks added, resets from the sequence below, test inputs held at 0
header_end = text.index(");", text.index("module mlse_top"))
ports = text[:header_end]
ports = ports.replace(" rst_n,", " core_reset_restart,").replace(" hresetn,", " fabric_reset_restart,")
ports = ports.replace(", scan_en, test_mode,", ",")
lane_ports = "".join(f", clk_lane_{lane}, lane_enable_in_{lane}, lane_enable_{lane}" for lane in range(8))
text = ports + lane_ports + text[header_end:]

text = text.replace("  input rst_n;\n", "  input core_reset_restart;\n", 1)
text = text.replace("  input hresetn;\n", "  input fabric_reset_restart;\n", 1)
text = text.replace("  input scan_en;\n", "  assign scan_en = 1'b0;\n", 1)
text = text.replace("  input test_mode;\n", "  assign test_mode = 1'b0;\n", 1)
declarations = "".join(f"  input clk_lane_{lane};\n  input lane_enable_in_{lane};\n  output lane_enable_{lane};\n" for lane in range(8))

# Each port reset is low for its minimum length of 4 cycles from the start,
# and again for at least 4 cycles whenever its restart input is high.
sequence = """
  reg [2:0] core_reset_count = 3'd0;
  reg [2:0] fabric_reset_count = 3'd0;
  always @(posedge clk) core_reset_count <= core_reset_restart ? 3'd0 : (core_reset_count == 3'd4 ? 3'd4 : core_reset_count + 3'd1);
  always @(posedge clk) fabric_reset_count <= fabric_reset_restart ? 3'd0 : (fabric_reset_count == 3'd4 ? 3'd4 : fabric_reset_count + 3'd1);
  assign rst_n = core_reset_count == 3'd4 && !core_reset_restart;
  assign hresetn = fabric_reset_count == 3'd4 && !fabric_reset_restart;
"""
sequence += "".join(f"  assign lane_enable_{lane} = {lane_enables[lane]};\n" for lane in range(8))
body_start = text.index("\n", text.index(");", text.index("module mlse_top"))) + 1
text = text[:body_start] + declarations + text[body_start:]
text = text.replace("\nendmodule", sequence + "endmodule", 1)

open(target_path, "w").write(text)
print(f"{len(gates)} clock gates moved to enables")
