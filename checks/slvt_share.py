#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)


class NetlistError(Exception):
    pass


def read_modules(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")

    # An escaped name ends only at white space, so it is taken whole before
    # comments and attributes are looked for.
    modules = {}
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "(*"))]
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            if module is None or statement:
                raise NetlistError(f"{path}: endmodule out of place")
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            if module is not None:
                raise NetlistError(f"{path}: module {statement[1]} inside {module}")
            module = statement[1]
            modules[module] = []
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in DECLARATIONS:
            pass
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            modules[module].append((head, statement[1].lstrip("\\")))
        elif len(statement) >= 4 and statement[1] == "#":
            raise NetlistError(f"{path}: parameterised instance of {head} in {module}")
        else:
            raise NetlistError(f"{path}: unparsed statement in {module}: {' '.join(statement[:6])}")
        statement = []
    if module is not None or statement:
        raise NetlistError(f"{path}: ends inside module {module}")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return FLAVOURS[match.group(1)] if match else None


def count(modules, name, macros, skip=(), trail=()):
    if name in trail:
        raise NetlistError(f"module {name} instantiates itself")
    totals = {"SLVT": 0, "LVT": 0, "RVT": 0, "physical": 0, "macros": 0, "blocks": {}}
    for cell, instance in modules[name]:
        if cell in skip:
            totals["blocks"].setdefault(cell, []).append(instance)
        elif cell in modules:
            inner = count(modules, cell, macros, skip, trail + (name,))
            for key in ("SLVT", "LVT", "RVT", "physical", "macros"):
                totals[key] += inner[key]
            totals["blocks"].setdefault(cell, []).append(instance)
        elif any(re.fullmatch(pattern, cell) for pattern in macros):
            totals["macros"] += 1
        elif flavour(cell) is None:
            raise NetlistError(f"cell {cell} ({instance} in {name}) has no threshold flavour and is not a macro")
        elif cell.startswith(PHYSICAL):
            totals["physical"] += 1
        else:
            totals[flavour(cell)] += 1
    return totals


def share(totals):
    cells = totals["SLVT"] + totals["LVT"] + totals["RVT"]
    return cells, (100.0 * totals["SLVT"] / cells if cells else float("nan"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=[], help="regular expression of macro cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=COUNT, a block and its instances in the top")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            for name, cells in read_modules(path).items():
                if name in modules:
                    raise NetlistError(f"module {name} defined twice ({path})")
                modules[name] = cells
        if arguments.top not in modules:
            raise NetlistError(f"top module {arguments.top} not found")
        levels = [arguments.top]
        expected = {}
        for entry in arguments.block:
            name, _, number = entry.partition("=")
            if name not in modules:
                raise NetlistError(f"block {name} not found in the netlists")
            levels.append(name)
            expected[name] = int(number)
        whole = count(modules, arguments.top, arguments.macro)
    except NetlistError as error:
        print(f"FAIL slvt share: {error}")
        return 1

    status = 0
    for name, number in expected.items():
        instances = whole["blocks"].get(name, [])
        if len(instances) != number:
            print(f"FAIL slvt share: {arguments.top} holds {len(instances)} instances of {name}, not {number}")
            status = 1

    # each level once, without the blocks inside it, then every instance of every level
    print(f"{'level':<12} {'instances':>9} {'cells':>9} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7} {'physical':>9} {'macros':>6}")
    rows = []
    for name in levels:
        own = count(modules, name, arguments.macro, skip=set(expected) - {name})
        instances = len(whole["blocks"].get(name, [])) if name != arguments.top else 1
        rows.append((name, instances, own))
    rows.append(("all", None, whole))
    for name, instances, totals in rows:
        cells, percent = share(totals)
        print(f"{name:<12} {'' if instances is None else instances:>9} {cells:>9} {totals['SLVT']:>8} {totals['LVT']:>8} "
              f"{totals['RVT']:>8} {percent:>7.2f} {totals['physical']:>9} {totals['macros']:>6}")

    print("A level's row counts one instance of it. Cells are the standard cells with a threshold flavour,")
    print("and tap, filler and decap cells (physical) and macros are not among them.")
    for name, instances, totals in rows:
        cells, percent = share(totals)
        if cells == 0:
            print(f"FAIL slvt share {name}: no standard cell found")
            status = 1
        elif percent > arguments.limit:
            print(f"FAIL slvt share {name}: {percent:.2f}% against at most {arguments.limit:g}%")
            status = 1
        else:
            print(f"pass slvt share {name}: {percent:.2f}% against at most {arguments.limit:g}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
