#!/usr/bin/env python3
"""Legal bandwidth maps for the study of a lane's resources.

Every map crosses one frame boundary and moves every found delimiter off its
nominal place, alternately late and early by up to 8 symbols. A map file
holds maps in the format of tests/legal_maps.py, with two additions:

    burst ONU START LENGTH SHIFT
    frame WORD

SHIFT is the found delimiter's distance from START in symbols (positive when
late). The frame line gives the word of the map at which the next frame
starts; the starts of the bursts after it count from that word, and are
compared with the bursts before it as if the frame ran on (the map rules
with RV-6).

--random draws the families of tests/legal_maps.py at the minimum gap.
--worst writes the maps built against each resource: short payloads of new
ONUs behind long ones, runs of 512k + 1 and 1536k + 1 symbols, and runs of
tiny payloads, each at every word offset of the first start.
"""

import argparse
import random
import sys

import legal_maps

GAP_MIN = 128
DELIMITER = 32
WINDOW = 512
FIRST_START = 960
SHIFT_MOST = 8

# A later frame's entries are offered from the cycle after its frame sync, so the
# lead rule (start - 8 > symbol count + 96) needs a start above 200.
FRAME_START_MIN = 240


def shifts(pick, count, extreme):
    """Alternately late and early, by up to 8 symbols, or by 8 throughout when extreme."""
    late = pick.random() < 0.5 if not extreme else True
    values = []
    for _ in range(count):
        size = SHIFT_MOST if extreme or pick.random() < 0.5 else pick.randint(0, SHIFT_MOST)
        values.append(size if late else -size)
        late = not late
    return values


def cross_frame(pick, bursts, split=None):
    """Moves the bursts from index SPLIT on into the next frame, at the gap that RV-6 asks.

    Returns the bursts with starts counted in their own frame, the frame's first word and the
    map's length in words.
    """
    count = len(bursts)
    if split is None:
        split = pick.randint(max(1, count // 4), max(1, 3 * count // 4))
    onu, start, length = bursts[split - 1]

    # the next frame begins after the last search window of the frame before it
    earliest_word = (start + SHIFT_MOST + DELIMITER) // 48 + 2
    gap = bursts[split][1] - start if split < count else length + GAP_MIN
    needed = (earliest_word + 1) * 48 + FRAME_START_MIN - start
    if gap < needed:
        bursts = bursts[:split] + [(o, s + needed - gap, n) for o, s, n in bursts[split:]]
    latest_word = (bursts[split][1] - FRAME_START_MIN) // 48 if split < count else earliest_word
    frame_word = pick.randint(earliest_word, max(earliest_word, latest_word))
    moved = bursts[:split] + [(o, s - 48 * frame_word, n) for o, s, n in bursts[split:]]
    last_onu, last_start, last_length = bursts[-1]
    words = (last_start + SHIFT_MOST + DELIMITER + last_length) // 48 + 40
    return moved, split, frame_word, words


def write_map(out, number, mode, bursts, moves, split, frame_word, words):
    out.write(f"map {number} mode {mode} words {words}\n")
    for index, ((onu, start, length), shift) in enumerate(zip(bursts, moves)):
        if index == split:
            out.write(f"frame {frame_word}\n")
        out.write(f"burst {onu} {start} {length} {shift}\n")
    out.write("end\n")


def at_gap(first, lengths, onus):
    bursts = []
    start = first
    for length, onu in zip(lengths, onus):
        bursts.append((onu, start, length))
        start += length + GAP_MIN
    return bursts


def random_maps(mode, count, payloads, seed):
    pick = random.Random(f"study-{mode}-{seed}")
    for number in range(count):
        if number % 4 == 0:
            bursts, _ = legal_maps.draw_map(pick, payloads)
        else:
            bursts, _ = legal_maps.draw_stress_map(pick, mode, payloads, False)
        moved, split, frame_word, words = cross_frame(pick, bursts)
        yield number, moved, shifts(pick, len(moved), False), split, frame_word, words


# the payload patterns of the built maps, each a list of (length, ONU kind) repeated
def worst_patterns():
    for long_length in (512, 513, 1024, 1025, 1536, 1537, 2048, 2049, 4096, 4097):
        for short in (3, 7, 8, 14, 15, 16, 31):
            yield f"behind{long_length}x{short}", [long_length] + [1] * short, "new", 48
    for k in range(1, 9):
        for onus in ("one", "three", "new"):
            yield f"run{512 * k + 1}_{onus}", [512 * k + 1], onus, max(12, 80 // (k + 1))
    for k in (2, 3):
        for onus in ("one", "three", "new"):
            yield f"run{1536 * k + 1}_{onus}", [1536 * k + 1], onus, max(12, 80 // (3 * k + 1))
    for length in (1, 16, 64, 512):
        for onus in ("one", "new"):
            yield f"run{length}_{onus}", [length], onus, 60


def onu_of(kind, index):
    return {"one": 1, "three": (3, 7, 131)[index % 3], "new": index % 256}[kind]


def worst_maps(mode, name_filter):
    number = 0
    for name, pattern, kind, payloads in worst_patterns():
        lengths = [pattern[i % len(pattern)] for i in range(payloads)]
        onus = [onu_of(kind, i) for i in range(payloads)]
        # the frame boundary follows the first payload of the pattern nearest the middle
        split = payloads // 2 // len(pattern) * len(pattern) + 1
        for offset in range(48):
            if not name_filter or name in name_filter:
                pick = random.Random(f"worst-{mode}-{name}-{offset}")
                bursts = at_gap(FIRST_START + offset, lengths, onus)
                moved, split, frame_word, words = cross_frame(pick, bursts, split)
                yield number, name, offset, moved, shifts(pick, len(moved), True), split, frame_word, words
            number += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", type=int, choices=(50, 25), required=True)
    parser.add_argument("--random", type=int, metavar="COUNT", help="COUNT random maps")
    parser.add_argument("--payloads", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--worst", action="store_true", help="the maps built against each resource")
    parser.add_argument("--only", help="with --worst, comma-separated pattern names")
    parser.add_argument("--pick", type=int, help="only the map of this number")
    parser.add_argument("--out", help="output file (default: standard output)")
    args = parser.parse_args()
    if bool(args.random) == args.worst:
        parser.error("give --random COUNT or --worst")

    out = open(args.out, "w") if args.out else sys.stdout
    command = " ".join(["tests/study_maps.py"] + sys.argv[1:])
    out.write(f"# generated by {command}\n")
    if args.random:
        for number, bursts, moves, split, frame_word, words in random_maps(args.mode, args.random, args.payloads,
                                                                           args.seed):
            if args.pick is None or number == args.pick:
                write_map(out, number, args.mode, bursts, moves, split, frame_word, words)
    else:
        names = set(args.only.split(",")) if args.only else None
        for number, name, offset, bursts, moves, split, frame_word, words in worst_maps(args.mode, names):
            if args.pick is None or number == args.pick:
                out.write(f"# {name} offset {offset}\n")
                write_map(out, number, args.mode, bursts, moves, split, frame_word, words)


if __name__ == "__main__":
    main()
