#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

from ir_files import InputError, drop_share, read_voltages

GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00001 00010 00010 00100 01000 01000 10000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    ">": "10000 01000 00100 00010 00100 01000 10000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 01010 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
}

# dark blue through green to yellow, for drops from zero to the level's share
SCALE = [(48, 18, 59), (40, 100, 200), (30, 170, 160), (120, 210, 80), (250, 230, 35)]
OVER = (220, 30, 30)
EMPTY = (205, 205, 205)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    index = min(int(fraction), len(SCALE) - 2)
    weight = fraction - index
    low, high = SCALE[index], SCALE[index + 1]
    return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            row = self.pixels[y]
            for x in range(max(x0, 0), min(x1, self.width)):
                row[3 * x:3 * x + 3] = bytes(rgb)

    def text(self, x, y, words, scale=2):
        for character in words:
            rows = GLYPHS.get(character, GLYPHS[" "]).split()
            for line, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * scale, y + line * scale, x + (column + 1) * scale,
                                 y + (line + 1) * scale, BLACK)
            x += 6 * scale

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            handle.write(chunk(b"IEND", b""))


def read_points(path):
    _, header, rows = read_voltages(path, ["x location", "y location", "voltage"])
    name_column = header.index("instance") if "instance" in header else None
    return [(x, y, volts, row[name_column] if name_column is not None else "") for row, (x, y, volts) in rows]


def draw(points, nominal, supply, share_pct, net, level, path):
    share = supply * share_pct / 100.0
    drops = [abs(volts - nominal) for _, _, volts, _ in points]
    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    span = max(x_high - x_low, y_high - y_low, 1e-3)
    pixel = span / 640.0
    width = int((x_high - x_low) / pixel) + 1
    height = int((y_high - y_low) / pixel) + 1

    # worst drop in each pixel, spread over its neighbours so that rows read as areas
    worst = {}
    for (x, y, _, _), drop in zip(points, drops):
        column = int((x - x_low) / pixel)
        row = height - 1 - int((y - y_low) / pixel)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                key = (column + dx, row + dy)
                if worst.get(key, -1.0) < drop:
                    worst[key] = drop

    margin = 20
    top_band = 70
    bottom_band = 70
    picture = Picture(width + 2 * margin, height + top_band + bottom_band)
    picture.box(margin, top_band, margin + width, top_band + height, EMPTY)
    for (column, row), drop in worst.items():
        if 0 <= column < width and 0 <= row < height:
            rgb = OVER if drop > share else colour(drop / share)
            x = margin + column
            y = top_band + row
            picture.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    index = max(range(len(drops)), key=drops.__getitem__)
    worst_drop = drops[index]
    picture.text(margin, 10, f"{level} {net}: worst {worst_drop * 1e3:.2f} mV ({100 * worst_drop / supply:.2f}%)")
    picture.text(margin, 36, f"share {share_pct:g}% = {share * 1e3:.2f} mV of {supply:g} V")

    # colour scale, then the colour of drops above the share
    bar_top = top_band + height + 15
    bar_width = min(width, 400)
    for step in range(bar_width):
        picture.box(margin + step, bar_top, margin + step + 1, bar_top + 16, colour(step / (bar_width - 1)))
    picture.box(margin + bar_width + 10, bar_top, margin + bar_width + 40, bar_top + 16, OVER)
    picture.text(margin, bar_top + 22, "0")
    label = f"{share * 1e3:.2f} mV"
    picture.text(margin + bar_width - 12 * len(label), bar_top + 22, label)
    picture.text(margin + bar_width + 10, bar_top + 22, "> share")
    picture.write(path)

    x, y, _, name = points[index]
    mean = sum(drops) / len(drops)
    return {"net": net, "points": len(points), "worst_mv": worst_drop * 1e3, "worst_pct": 100 * worst_drop / supply,
            "mean_mv": mean * 1e3, "share_pct": share_pct, "share_mv": share * 1e3,
            "over": sum(drop > share for drop in drops), "where": f"{name} ({x:.2f}, {y:.2f})",
            "width_um": x_high - x_low, "height_um": y_high - y_low}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir", required=True, help="folder of the sign-off run's NET.voltage.csv files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply of the analysed corner in volts")
    parser.add_argument("--limits", required=True, help="the level's limits, whose ir_drop_pct is its share of the drop")
    parser.add_argument("--net", action="append", required=True, help="NET=NOMINAL volts, or NET=NOMINAL:INNER_NET")
    parser.add_argument("--inner", help="summary of the block inside this level, whose drop adds to this level's")
    parser.add_argument("--peak", type=float, default=1.0, help="ratio of the peak power to the analysed power")
    parser.add_argument("--whole", type=float, help="limit in percent on the drop of all levels at the peak")
    arguments = parser.parse_args()

    # worst drop of each rail of the inner block, from its own summary
    inner = {}
    if arguments.inner:
        try:
            with open(arguments.inner) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) >= 7 and fields[1].isdigit():
                        inner[fields[0]] = float(fields[3])
        except (OSError, ValueError) as error:
            print(f"FAIL ir maps {arguments.level}: {arguments.inner} not read ({error})")
            return 1
        if not inner:
            print(f"FAIL ir maps {arguments.level}: no rail in {arguments.inner}")
            return 1

    try:
        share = drop_share(arguments.limits)
    except InputError as error:
        print(f"FAIL ir maps {arguments.level}: {error}")
        return 1

    results = []
    status = 0
    for entry in arguments.net:
        net, _, value = entry.partition("=")
        nominal, _, inner_net = value.partition(":")
        try:
            points = read_points(os.path.join(arguments.ir, f"{net}.voltage.csv"))
            os.makedirs(arguments.out, exist_ok=True)
            picture = os.path.join(arguments.out, f"{net}.png")
            results.append(draw(points, float(nominal), arguments.supply, share, net, arguments.level,
                                picture))
            results[-1]["inner"] = inner_net or net
            print(f"wrote {picture}")
        except InputError as error:
            print(f"FAIL ir maps {arguments.level} {net}: {error}")
            status = 1

    lines = [f"{'net':<8} {'points':>8} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} {'share %':>8} "
             f"{'over share':>10}  worst point"]
    for result in results:
        lines.append(f"{result['net']:<8} {result['points']:>8} {result['worst_mv']:>9.2f} {result['worst_pct']:>8.3f} "
                     f"{result['mean_mv']:>8.2f} {result['share_pct']:>8g} {result['over']:>10}  {result['where']}")
    lines.append(f"drop from the sign-off run's files in {arguments.ir}, against {arguments.supply:g} V; "
                 f"the share is judged by sign-off")

    # The drops of the levels add, and the worst points may lie on one path,
    # so their sum bounds the drop from the bumps to a cell.
    if arguments.inner:
        for result in results:
            inner_net = result["inner"]
            if inner_net not in inner:
                print(f"FAIL ir maps {arguments.level}: no {inner_net} in {arguments.inner}")
                status = 1
                continue
            bound = (result["worst_pct"] + inner[inner_net]) * arguments.peak
            lines.append(f"{result['net']} with the block's {inner_net}: ({result['worst_pct']:.3f}% + "
                         f"{inner[inner_net]:.3f}%) x {arguments.peak:g} = {bound:.3f}% at the peak, "
                         f"against {arguments.whole:g}%")
    print("\n".join(lines))
    summary = os.path.join(arguments.out, "summary.txt")
    if status == 0:
        with open(summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    elif os.path.exists(summary):
        os.remove(summary)
    return status


if __name__ == "__main__":
    sys.exit(main())
