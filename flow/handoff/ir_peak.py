#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from ir_files import InputError, drop_share, read_voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the sign-off run's NET.voltage.csv files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, required=True, help="ratio of the peak power to the analysed power")
    parser.add_argument("--limits", required=True, help="the level's limits, whose ir_drop_pct is its share")
    parser.add_argument("--net", action="append", required=True, help="NET=NOMINAL volts, or NET=NOMINAL:INNER_NET")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # The grid is linear, so every drop grows with the current, and the
    # level's share grows with it.
    try:
        share = drop_share(arguments.limits)
    except InputError as error:
        print(f"FAIL ir peak: {error}")
        return 1
    with open(os.path.join(arguments.out, "limits.toml"), "w") as handle:
        handle.write(f"# ir_drop_pct of {arguments.limits} times {arguments.scale:g}\n")
        handle.write(f"[limits]\nir_drop_pct = {share * arguments.scale:.6g}\n")

    for entry in arguments.net:
        net, _, value = entry.partition("=")
        nominal = float(value.partition(":")[0])
        source = os.path.join(arguments.ir, f"{net}.voltage.csv")
        try:
            first, header, points = read_voltages(source, ["voltage"])
        except InputError as error:
            print(f"FAIL ir peak: {error}")
            return 1
        column = header.index("voltage")
        for row, (volts,) in points:
            row[column] = f"{nominal - (nominal - volts) * arguments.scale:.9g}"
        with open(os.path.join(arguments.out, f"{net}.voltage.csv"), "w", newline="") as handle:
            csv.writer(handle).writerows([first] + [row for row, _ in points])
        print(f"{net}: {len(points)} points scaled by {arguments.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
