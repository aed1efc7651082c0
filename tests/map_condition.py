#!/usr/bin/env python3
"""Checks bandwidth maps against the map condition of release 1.0.

Window k of a payload starts at symbol START + 32 + 512k. Of any LANES + j
windows in order of start (j at least 1), the last must start at least
RATE * j symbols after the first, with LANES 8 in 50G and 4 in 25G.
"""

import argparse
import re
import sys

DELIMITER = 32
WINDOW = 512
RATE = 462
LANES = {50: 8, 25: 4}


def read_maps(path):
    maps = []
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "map" and current is None:
                current = (int(words[1]), int(words[3]), [])
            elif words[0] == "burst" and current is not None:
                current[2].append((int(words[1]), int(words[2]), int(words[3])))
            elif words[0] == "end" and current is not None:
                maps.append(current)
                current = None
            else:
                sys.exit(f"{path}:{number}: unexpected line: {line.strip()}")
    if current is not None:
        sys.exit(f"{path}: map {current[0]} without its end line")
    return maps


def window_starts(bursts):
    starts = []
    for onu, start, length in bursts:
        for k in range((length + WINDOW - 1) // WINDOW):
            starts.append(start + DELIMITER + WINDOW * k)
    return sorted(starts)


def worst_break(mode, starts):
    """The span of windows that exceeds the condition most, as (first, last, count, span, allowed), or None."""
    lanes = LANES[mode]
    best = None
    worst = None
    for last in range(lanes, len(starts)):
        # the first window of the tightest span that ends here
        candidate = last - lanes
        if best is None or starts[candidate] - RATE * candidate > starts[best] - RATE * best:
            best = candidate
        count = last - best + 1
        span = starts[last] - starts[best]
        allowed = lanes + span // RATE
        if count > allowed and (worst is None or count - allowed > worst[2] - worst[4]):
            worst = (best, last, count, span, allowed)
    return worst


def earliest_start(mode, starts, length, lowest):
    """The earliest delimiter start from LOWEST on at which a payload of LENGTH keeps the condition."""
    lanes = LANES[mode]
    held = len(starts)
    prefix = []
    for index, start in enumerate(starts):
        value = start - RATE * index
        prefix.append(value if not prefix else max(prefix[-1], value))
    first = lowest + DELIMITER
    for k in range((length + WINDOW - 1) // WINDOW):
        reach = min(held + k - lanes, held - 1)
        if reach >= 0:
            first = max(first, prefix[reach] + RATE * (held + k + 1 - lanes) - WINDOW * k)
    return first - DELIMITER


def verdict(mode, bursts):
    found = worst_break(mode, window_starts(bursts))
    if found is None:
        return "keeps", None
    first, last, count, span, allowed = found
    return "breaks", (f"windows {first} to {last}: {count} windows start within {span} symbols, "
                      f"at most {allowed} allowed")


def read_study(path):
    lost = {}
    pattern = re.compile(r"^STUDY map (\d+) mode \d+ .* lost (\d+) dropped (\d+)")
    with open(path) as text:
        for line in text:
            found = pattern.match(line)
            if found:
                lost[int(found.group(1))] = int(found.group(2)) + int(found.group(3))
    return lost


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("maps", nargs="+", help="map files written by tests/legal_maps.py or kept in tests/cases")
    parser.add_argument("--study", help="log of tests/map_study.sh on the same single map file: "
                        "fail if a map that keeps the condition loses a window")
    parser.add_argument("--quiet", action="store_true", help="print only maps that break the condition or lose")
    args = parser.parse_args()

    if args.study:
        if len(args.maps) != 1:
            sys.exit("--study takes one map file")
        lost = read_study(args.study)
        counts = {"keep": 0, "break": 0, "lost_and_keep": 0, "lost_and_break": 0}
        for number, mode, bursts in read_maps(args.maps[0]):
            if number not in lost:
                sys.exit(f"map {number} has no line in {args.study}")
            result, reason = verdict(mode, bursts)
            counts["keep" if result == "keeps" else "break"] += 1
            if lost[number]:
                counts["lost_and_keep" if result == "keeps" else "lost_and_break"] += 1
                print(f"CONDITION map {number} mode {mode} lost {lost[number]} {result}" +
                      (f", {reason}" if reason else ""))
        print(f"CONDITION maps {counts['keep'] + counts['break']} keep {counts['keep']} break {counts['break']} "
              f"lost_and_keep {counts['lost_and_keep']} lost_and_break {counts['lost_and_break']}")
        return 1 if counts["lost_and_keep"] else 0

    broken = 0
    for path in args.maps:
        for number, mode, bursts in read_maps(path):
            result, reason = verdict(mode, bursts)
            if result == "breaks":
                broken += 1
            if result == "breaks" or not args.quiet:
                print(f"CONDITION {path} map {number} mode {mode} {result}" + (f", {reason}" if reason else ""))
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
