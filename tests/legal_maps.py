#!/usr/bin/env python3
"""Random legal bandwidth maps for the testbench and the readiness study.

Every payload follows the previous one at the minimum gap (start = previous
start + previous length + 128), and lengths mix short payloads with long ones
of several windows. A map file holds one or more maps:

    map NUMBER mode MODE words WORDS
    burst ONU START LENGTH
    ...
    end

START is the nominal first delimiter symbol within the frame and WORDS the
frame length that the bench sends. With --stress the lengths and ONUs come
from families that press the lanes' windows in flight and coefficient sets,
and with --condition each payload starts at the earliest symbol that keeps
the map condition of tests/map_condition.py instead of at the minimum gap.
"""

import argparse
import random
import sys

import map_condition

GAP_MIN = 128
DELIMITER = 32
WINDOW = 512
FIRST_START = 960
ONUS = 16


def draw_length(pick, long_length):
    if pick.random() < 0.5:
        return pick.randint(1, 192)
    return long_length or pick.randint(193, 9 * 512)


def draw_map(pick, payloads, long_length=None):
    start = FIRST_START + pick.randrange(48)
    bursts = []
    for _ in range(payloads):
        length = draw_length(pick, long_length)
        bursts.append((pick.randrange(ONUS), start, length))
        start += length + GAP_MIN
    last_onu, last_start, last_length = bursts[-1]
    words = (last_start + DELIMITER + last_length) // 48 + 40
    return bursts, words


# stress families: tiny payloads, short and long, one long payload followed by short ones,
# the review cases' lengths, 512k + 1 throughout, and the mixed draw above
def draw_stress_map(pick, mode, payloads, condition):
    family = pick.randrange(6)
    onus = pick.choice(["new", "new", "one", "three"])
    multiple = pick.randint(1, 9)
    slack = pick.choice([0, 0, 0, 48, 200])
    lanes = map_condition.LANES[mode]

    def long_length():
        return WINDOW * pick.randint(1, 9) + pick.choice([0, 1, 1, 1, 2, pick.randint(1, WINDOW - 1)])

    start = FIRST_START + pick.randrange(48)
    bursts = []
    starts = []
    for i in range(payloads):
        if family == 0:
            length = pick.randint(1, 16) if pick.random() < 0.75 else long_length()
        elif family == 1:
            length = pick.randint(1, 64) if pick.random() < 0.5 else long_length()
        elif family == 2:
            length = WINDOW * multiple + pick.choice([0, 1, 1, 2]) if i % lanes == 0 else pick.randint(1, 8)
        elif family == 3:
            length = pick.choice([1, 1, 1, 2, 512, 513, 1025, 1536, 2049, 4097, 4608])
        elif family == 4:
            length = WINDOW * multiple + 1
        else:
            length = draw_length(pick, None)
        if condition:
            start = map_condition.earliest_start(mode, starts, length, start)
            if slack:
                start += pick.randint(0, slack)
        onu = {"new": i % 256, "one": 1, "three": (3, 7, 131)[i % 3]}[onus]
        bursts.append((onu, start, length))
        starts += [start + DELIMITER + WINDOW * k for k in range((length + WINDOW - 1) // WINDOW)]
        start += length + GAP_MIN
    last_onu, last_start, last_length = bursts[-1]
    words = (last_start + DELIMITER + last_length) // 48 + 40
    return bursts, words


def write_map(out, number, mode, bursts, words):
    out.write(f"map {number} mode {mode} words {words}\n")
    for onu, start, length in bursts:
        out.write(f"burst {onu} {start} {length}\n")
    out.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", type=int, choices=(50, 25), required=True)
    parser.add_argument("--maps", type=int, default=300)
    parser.add_argument("--payloads", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pick", help="comma-separated map numbers, each written to its own file in --cases")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--out", help="file for all maps (default: standard output)")
    parser.add_argument("--dense", type=int, metavar="K",
                        help="one map of --payloads payloads of 512K + 1 symbols instead, ONUs from --onus in turn")
    parser.add_argument("--onus", default="3,7,131")
    parser.add_argument("--offsets", action="store_true",
                        help="with --dense, one map for each word offset of the first start, numbered by the offset")
    parser.add_argument("--long", type=int, help="every long payload of this length")
    parser.add_argument("--stress", action="store_true", help="lengths and ONUs from the stress families")
    parser.add_argument("--condition", action="store_true",
                        help="with --stress, start each payload at the earliest symbol that keeps the map condition")
    args = parser.parse_args()
    if args.condition and not args.stress:
        parser.error("--condition needs --stress")

    if args.dense:
        onus = [int(text) for text in args.onus.split(",")]
        length = 512 * args.dense + 1
        out = open(args.out, "w") if args.out else sys.stdout
        out.write(f"# generated by tests/legal_maps.py --mode {args.mode} --payloads {args.payloads} "
                  f"--dense {args.dense} --onus {args.onus}{' --offsets' if args.offsets else ''}\n")
        for offset in range(48 if args.offsets else 1):
            first = FIRST_START + offset
            bursts = [(onus[i % len(onus)], first + i * (length + GAP_MIN), length) for i in range(args.payloads)]
            words = (bursts[-1][1] + DELIMITER + length) // 48 + 40
            write_map(out, offset, args.mode, bursts, words)
        return

    pick = random.Random(f"{args.mode}-{args.seed}")
    if args.stress:
        pick = random.Random(f"stress-{args.mode}-{args.seed}-{int(args.condition)}")
        maps = [draw_stress_map(pick, args.mode, args.payloads, args.condition) for _ in range(args.maps)]
    else:
        maps = [draw_map(pick, args.payloads, args.long) for _ in range(args.maps)]
    command = f"tests/legal_maps.py --mode {args.mode} --maps {args.maps} --payloads {args.payloads} --seed {args.seed}"
    if args.long:
        command += f" --long {args.long}"
    if args.stress:
        command += " --stress"
    if args.condition:
        command += " --condition"

    if args.pick:
        for number in (int(text) for text in args.pick.split(",")):
            bursts, words = maps[number]
            name = f"{args.cases}/map{args.mode}_s{args.seed}_{number:03d}.map"
            if args.long:
                name = f"{args.cases}/map{args.mode}_long{args.long}_s{args.seed}_{number:03d}.map"
            if args.stress:
                kind = "condition" if args.condition else "stress"
                name = f"{args.cases}/map{args.mode}_{kind}_s{args.seed}_{number:03d}.map"
            with open(name, "w") as out:
                out.write(f"# generated by {command} --pick {number}, do not edit\n")
                write_map(out, number, args.mode, bursts, words)
        return

    out = open(args.out, "w") if args.out else sys.stdout
    out.write(f"# generated by {command}\n")
    for number, (bursts, words) in enumerate(maps):
        write_map(out, number, args.mode, bursts, words)


if __name__ == "__main__":
    main()
