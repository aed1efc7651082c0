import csv
import os
import tomllib


class InputError(Exception):
    pass


def drop_share(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"no ir_drop_pct in {path} ({error})")


def read_voltages(path, columns):
    """Header row and (line, row, values) of a NET.voltage.csv, with the named columns as floats."""
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = [field.strip().lower() for field in rows[0]] if rows else []
    missing = [name for name in columns if name not in header]
    if missing:
        raise InputError(f"{path}: header without {', '.join(missing)}: {header}")
    indices = [header.index(name) for name in columns]
    points = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            values = [float(row[index]) for index in indices]
        except (ValueError, IndexError):
            raise InputError(f"{path}: line {number} not understood: {','.join(row)}")
        points.append((row, values))
    if not points:
        raise InputError(f"{path}: no point")
    return rows[0], header, points
