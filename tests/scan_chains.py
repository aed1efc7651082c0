#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLAMP = re.compile(r"^AND2x")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = {}
        self.driver = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    # escaped identifiers run to the next white space
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def bit_name(name):
    return name[1:] if name.startswith("\\") else name


def parse_range(tokens, at):
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        high = int(tokens[at + 1])
        low = int(tokens[close - 1])
        return (high, low), close + 1
    return None, at


def expand(expression, module):
    """Bits of a connection, most significant first."""
    tokens = tokens_of(expression)
    bits = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in "{},":
            at += 1
            continue
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base) if not re.search("[xXzZ]", value) else 0
            for k in reversed(range(int(size))):
                bits.append("1'b%d" % ((number >> k) & 1))
            at += 1
            continue
        name = bit_name(token)
        if at + 1 < len(tokens) and tokens[at + 1] == "[" and not token.startswith("\\"):
            close = tokens.index("]", at + 1)
            inside = tokens[at + 2:close]
            if ":" in inside:
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, k) for k in range(high, low + step, step))
            else:
                bits.append("%s[%s]" % (name, inside[0]))
            at = close + 1
            continue
        width = module.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, k) for k in range(high, low + step, step))
        else:
            bits.append(name)
        at += 1
    return bits


def parse_pins(statement):
    """Named connections of an instance, escaped names kept whole."""
    pins = {}
    tokens = tokens_of(statement)
    after_cell = statement.index(tokens[0]) + len(tokens[0])
    at = statement.index("(", statement.index(tokens[1], after_cell) + len(tokens[1]))
    text = statement[at + 1:]
    position = 0
    while True:
        dot = text.find(".", position)
        if dot < 0:
            break
        open_at = text.index("(", dot)
        pin = text[dot + 1:open_at].strip()
        depth = 0
        end = open_at
        while True:
            character = text[end]
            if character == "\\":
                while not text[end].isspace():
                    end += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = text[open_at + 1:end].strip()
        position = end + 1
    return pins


def parse_netlist(path, modules):
    text = strip_comments(Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        body = match.group(3)
        statements = body.split(";")
        for statement in statements:
            tokens = tokens_of(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                at = 1
                if at < len(tokens) and tokens[at] in ("wire", "logic", "reg"):
                    at += 1
                width, at = parse_range(tokens, at)
                for token in tokens[at:]:
                    if token == ",":
                        continue
                    name = bit_name(token)
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
                continue
            if head == "assign":
                left, right = statement.split("=", 1)
                left_bits = expand(left.replace("assign", "", 1), module)
                right_bits = expand(right, module)
                for target, source in zip(left_bits, right_bits):
                    module.assigns[target] = source
                continue
            if head in ("module", "endmodule", "supply0", "supply1", "tri"):
                continue
            if len(tokens) < 2:
                continue
            module.instances.append((head, bit_name(tokens[1]), parse_pins(statement)))
            continue
        modules[module.name] = module


def model_ports(model_dir):
    """Port directions of every cell model, by cell name."""
    ports = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, flags=re.S):
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", match.group(3)):
                for name in re.findall(r"[A-Za-z_]\w*", re.sub(r"\b(reg|wire)\b", "", declaration.group(2))):
                    directions[name] = declaration.group(1)
            order = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            ports[match.group(1)] = (order, directions)
    return ports


def index_drivers(module, modules, cells):
    for cell, name, pins in module.instances:
        if cell in modules:
            sub = modules[cell]
            for pin, value in pins.items():
                if sub.ports.get(pin) != "output":
                    continue
                width = sub.widths.get(pin)
                bits = expand(value, module)
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    port_bits = ["%s[%d]" % (pin, k) for k in range(high, low + step, step)]
                else:
                    port_bits = [pin]
                for net, port_bit in zip(bits, port_bits):
                    module.driver[net] = (cell, name, port_bit, pins)
            continue
        base = THRESHOLD.sub("_ASAP7_75t_R", cell)
        directions = cells.get(base, ([], {}))[1]
        for pin, value in pins.items():
            if directions.get(pin) == "output":
                for net in expand(value, module):
                    module.driver[net] = (cell, name, pin, pins)


class Broken(Exception):
    pass


def resolve(module, net):
    seen = set()
    while net in module.assigns and net not in seen:
        seen.add(net)
        net = module.assigns[net]
    return net


def trace(module, modules, net, path, gates, scope=()):
    """Follow a net back to an input port: returns (flops, inversions, port bit)."""
    flops = 0
    inversions = 0
    visited = set()
    while True:
        net = resolve(module, net)
        if net in visited:
            raise Broken("%sloop at net %s" % (path, net))
        visited.add(net)
        port = net.split("[")[0]
        if module.ports.get(port) == "input" and net not in module.driver:
            return flops, inversions, net
        if net not in module.driver:
            raise Broken("%snet %s has no driver" % (path, net))
        cell, name, pin, pins = module.driver[net]
        kind = THRESHOLD.sub("", cell)
        if cell in modules:
            inner_flops, inner_inversions, inner_port = trace(modules[cell], modules, pin, "%s%s/" % (path, name), gates,
                                                              scope + (name,))
            flops += inner_flops
            inversions += inner_inversions
            port_name = inner_port.split("[")[0]
            index = int(inner_port.split("[")[1].rstrip("]")) if "[" in inner_port else None
            bits = expand(pins[port_name], module)
            width = modules[cell].widths.get(port_name)
            if width:
                high, low = width
                position = high - index if high >= low else index - high
                net = bits[position]
            else:
                net = bits[0]
            continue
        if SCAN_FLOP.match(kind):
            flops += 1
            inversions += 1
            net = expand(pins["SI"], module)[0]
        elif BUFFER.match(kind):
            net = expand(pins["A"], module)[0]
        elif INVERTER.match(kind):
            inversions += 1
            net = expand(pins["A"], module)[0]
        elif CLAMP.match(kind):
            # a clamp passes the chain while its enable is released
            chosen = None
            for data, side in (("A", "B"), ("B", "A")):
                try:
                    trace(module, modules, expand(pins[data], module)[0], path, [], scope)
                    chosen = (data, side)
                    break
                except Broken:
                    continue
            if chosen is None:
                raise Broken("%s%s %s passes no chain" % (path, cell, name))
            gates.append((scope + (name,), chosen[1]))
            net = expand(pins[chosen[0]], module)[0]
        else:
            raise Broken("%schain stops at %s %s pin %s" % (path, cell, name, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--aliases", required=True)
    parser.add_argument("--clamps", required=True, help="include file of the bench that opens the clamps on chains")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        parse_netlist(path, modules)
    if arguments.top not in modules:
        print("scan chains: no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
        return 1
    cells = model_ports(arguments.models)
    for module in modules.values():
        index_drivers(module, modules, cells)

    # other threshold voltages behave as the RVT model
    used = set()
    for module in modules.values():
        used.update(cell for cell, _, _ in module.instances if cell not in modules)
    aliases = []
    missing = []
    for cell in sorted(used):
        if cell in cells:
            continue
        base = THRESHOLD.sub("_ASAP7_75t_R", cell)
        if base not in cells:
            if THRESHOLD.search(cell):
                missing.append(cell)
            continue
        order, _ = cells[base]
        connections = ", ".join(".%s(%s)" % (pin, pin) for pin in order)
        directions = cells[base][1]
        declarations = "".join("  %s %s;\n" % (directions[pin], pin) for pin in order)
        aliases.append("module %s (%s);\n%s  %s u_cell (%s);\nendmodule\n" % (cell, ", ".join(order), declarations, base, connections))
    Path(arguments.aliases).write_text("".join(aliases))

    top = modules[arguments.top]
    width = top.widths.get("scan_out")
    if not width:
        print("scan chains: %s has no scan_out bus" % arguments.top)
        return 1
    failed = bool(missing)
    for cell in missing:
        print("scan chains: no model for cell %s" % cell)
    plusargs = []
    forces = []
    total = 0
    count = width[0] - width[1] + 1
    for chain in range(count):
        gates = []
        try:
            flops, inversions, source = trace(top, modules, "scan_out[%d]" % chain, "", gates)
        except Broken as fault:
            print("chain %d: broken, %s" % (chain, fault))
            failed = True
            continue
        if source != "scan_in[%d]" % chain:
            print("chain %d: starts at %s, not at scan_in[%d]" % (chain, source, chain))
            failed = True
            continue
        if flops == 0:
            print("chain %d: no scan flip-flop between scan_in and scan_out" % chain)
            failed = True
            continue
        total += flops
        for scope, pin in gates:
            names = [name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name for name in scope]
            forces.append("  force dut.%s.%s = 1'b1;\n" % (".".join(names), pin))
        gate_text = ", through %d clamps" % len(gates) if gates else ""
        print("chain %d: %d flip-flops, %s%s" % (chain, flops, "inverting" if inversions % 2 else "not inverting", gate_text))
        plusargs += ["+length_%d=%d" % (chain, flops), "+invert_%d=%d" % (chain, inversions % 2)]

    scan_cells = 0
    stack = [(top, 1)]
    while stack:
        module, copies = stack.pop()
        for cell, _, _ in module.instances:
            if cell in modules:
                stack.append((modules[cell], copies))
            elif SCAN_FLOP.match(THRESHOLD.sub("", cell)):
                scan_cells += copies
    print("scan flip-flops: %d in the netlist, %d on chains" % (scan_cells, total))
    Path(arguments.clamps).write_text("task automatic open_clamps();\n%sendtask\n" % "".join(forces))
    Path(arguments.plusargs).write_text("+chains=%d\n%s\n" % (count, "\n".join(plusargs)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
