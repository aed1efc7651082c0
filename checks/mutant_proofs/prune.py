#!/usr/bin/env python3
import re
import sys

# Yosys keeps a compare whose two sides were merged into one net, and with it
# the whole cone behind it. Such a compare can never differ, so both sides
# are set to zero here and the cone falls away in the next clean.
path = sys.argv[1]
lines = open(path).read().split("\n")
tied = 0
index = 0
while index < len(lines):
    line = lines[index]
    if line.startswith("  cell $eqx ") or line.startswith("  cell $eq "):
        end = index
        while lines[end] != "  end":
            end += 1
        width = {}
        connection = {}
        for position in range(index, end):
            found = re.match(r"    parameter \\(A|B)_WIDTH (\d+)$", lines[position])
            if found:
                width[found.group(1)] = int(found.group(2))
            found = re.match(r"    connect \\(A|B) (.*)$", lines[position])
            if found:
                connection[found.group(1)] = (position, found.group(2))
        if connection["A"][1] == connection["B"][1]:
            for side in "AB":
                lines[connection[side][0]] = f"    connect \\{side} {width[side]}'" + "0" * width[side]
            tied += 1
        index = end
    index += 1
open(path, "w").write("\n".join(lines))
print(f"{tied} compares of merged nets tied off")
