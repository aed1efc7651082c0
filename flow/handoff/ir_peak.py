#!/usr/bin/env python3
import argparse
import csv
import os
import sys
import tomllib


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
        with open(arguments.limits, "rb") as handle:
            share = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL ir peak: no ir_drop_pct in {arguments.limits} ({error})")
        return 1
    with open(os.path.join(arguments.out, "limits.toml"), "w") as handle:
        handle.write(f"# ir_drop_pct of {arguments.limits} times {arguments.scale:g}\n")
        handle.write(f"[limits]\nir_drop_pct = {share * arguments.scale:.6g}\n")

    for entry in arguments.net:
        net, _, value = entry.partition("=")
        nominal = float(value.partition(":")[0])
        source = os.path.join(arguments.ir, f"{net}.voltage.csv")
        if not os.path.isfile(source):
            print(f"FAIL ir peak: missing {source}")
            return 1
        with open(source, newline="") as handle:
            rows = list(csv.reader(handle))
        header = [field.strip().lower() for field in rows[0]] if rows else []
        if "voltage" not in header:
            print(f"FAIL ir peak: {source} has no Voltage column")
            return 1
        column = header.index("voltage")
        for number, row in enumerate(rows[1:], start=2):
            if not row:
                continue
            try:
                volts = float(row[column])
            except (ValueError, IndexError):
                print(f"FAIL ir peak: {source} line {number} not understood")
                return 1
            row[column] = f"{nominal - (nominal - volts) * arguments.scale:.9g}"
        with open(os.path.join(arguments.out, f"{net}.voltage.csv"), "w", newline="") as handle:
            csv.writer(handle).writerows(rows)
        print(f"{net}: {len(rows) - 1} points scaled by {arguments.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
