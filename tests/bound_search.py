#!/usr/bin/env python3
"""Directed search for a legal map that loses or drops a window in the reference model.

Each map is a genome of payloads (length, gap above the minimum, new or held ONU,
delimiter shift), a word offset of the first start and a frame boundary. Every
candidate runs in tests/bound_study.sv with the faster and the slower merge, which
asks every lane of the mode before each window is distributed. Four populations
climb side by side on the same candidates: one toward every lane refusing a window
(the mean over lanes of 1 - slack/16, where a lane that refuses counts 1 and one
that accepts counts by how many cycles earlier it would have refused), one toward
a full order queue with the faster merge, and one each toward the most windows in
flight and the most decision entries that the emptiest lane would hold with the
window. The search stops at the first map that
loses a window with either merge or drops one with the faster merge, and writes it
to OUT/loss.map. Drops with the slower merge are counted and kept in OUT, since the
slower merge drops on the top bench's capacity run already.
"""

import argparse
import collections
import hashlib
import os
import random
import subprocess
import sys
import time

import study_maps

GAP_MIN = 128
DELIMITER = 32
FIRST_START = 960
SHIFT_MOST = 8
FRAME_START_MIN = study_maps.FRAME_START_MIN
LANES = {50: 8, 25: 4}
CHOSEN = {"windows": 5, "sets": 6, "slots": 28, "entries": 26, "places": 100}

LENGTHS = [1, 1, 1, 1, 2, 3, 4, 8, 9, 16, 17, 32, 33, 64, 65, 128, 129, 192, 256, 257, 384, 511, 512, 512, 513,
           513, 1024, 1025, 1536, 1537, 2048, 2049, 2560, 2561, 3072, 3073, 4096, 4097, 4608, 4609]
LENGTH_MOST = 4609
PAYLOADS_MOST = 120
SYMBOLS_MOST = 60000


class Genome:
    def __init__(self, mode, offset, payloads, split=None, frame_extra=0):
        self.mode = mode
        self.offset = offset
        # each payload: [length, gap above the minimum, ONU (0 new, k the ONU of the payload k before), shift]
        self.payloads = payloads
        self.split = split if split is not None else len(payloads)
        self.frame_extra = frame_extra

    def copy(self):
        return Genome(self.mode, self.offset, [list(p) for p in self.payloads], self.split, self.frame_extra)

    def onus(self):
        values = []
        fresh = 0
        for index, payload in enumerate(self.payloads):
            back = payload[2]
            if back > 0 and index - back >= 0:
                values.append(values[index - back])
            else:
                values.append(fresh % 256)
                fresh += 1
        return values

    def bursts(self):
        """Starts in the stream, then the frame boundary: (bursts with starts in their frame, split, frame word)."""
        starts = []
        start = FIRST_START + self.offset
        for length, gap, _, _ in self.payloads:
            starts.append(start)
            start += length + GAP_MIN + gap
        count = len(self.payloads)
        split = min(max(self.split, 1), count)
        frame_word = None
        if split < count:
            # the next frame begins after the last search window of the frame before, and its first
            # entry keeps the lead rule from the cycle after the frame sync
            earliest = (starts[split - 1] + SHIFT_MOST + DELIMITER) // 48 + 2
            short = FRAME_START_MIN - (starts[split] - 48 * earliest)
            if short > 0:
                starts = starts[:split] + [s + short for s in starts[split:]]
            latest = (starts[split] - FRAME_START_MIN) // 48
            frame_word = earliest + min(self.frame_extra, latest - earliest)
        onus = self.onus()
        bursts = []
        for index, (payload, start) in enumerate(zip(self.payloads, starts)):
            framed = start - 48 * frame_word if frame_word is not None and index >= split else start
            bursts.append((onus[index], framed, payload[0], payload[3], start))
        return bursts, split, frame_word

    def text(self, number, note=""):
        bursts, split, frame_word = self.bursts()
        last = bursts[-1]
        words = (last[4] + SHIFT_MOST + DELIMITER + last[2]) // 48 + 40
        lines = [f"# {note}"] if note else []
        lines.append(f"map {number} mode {self.mode} words {words}")
        for index, (onu, start, length, shift, _) in enumerate(bursts):
            if index == split and frame_word is not None:
                lines.append(f"frame {frame_word}")
            lines.append(f"burst {onu} {start} {length} {shift}")
        lines.append("end")
        return "\n".join(lines) + "\n"

    def legal(self):
        if not 1 <= len(self.payloads) <= PAYLOADS_MOST:
            return False
        bursts, split, frame_word = self.bursts()
        previous_end = None
        for onu, start, length, shift, absolute in bursts:
            if not 1 <= length <= LENGTH_MOST or abs(shift) > SHIFT_MOST:
                return False
            if previous_end is not None and absolute < previous_end:
                return False
            previous_end = absolute + length + GAP_MIN
        if frame_word is not None and bursts[split][1] < FRAME_START_MIN:
            return False
        return bursts[-1][4] + bursts[-1][2] < SYMBOLS_MOST

    def key(self):
        return hashlib.sha1(self.text(0).encode()).hexdigest()


def read_map_file(path, mode=None):
    """Genomes of the maps of a map file, gaps and ONUs taken from the stream positions."""
    genomes = []
    with open(path) as handle:
        rows = []
        frame_word = None
        map_mode = None
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "map":
                rows, frame_word, map_mode = [], None, int(fields[3])
            elif fields[0] == "frame":
                frame_word = int(fields[1])
                split = len(rows)
            elif fields[0] == "burst":
                onu, start, length = (int(x) for x in fields[1:4])
                shift = int(fields[4]) if len(fields) > 4 else 0
                absolute = start + (48 * frame_word if frame_word is not None else 0)
                rows.append((onu, absolute, length, shift))
            elif fields[0] == "end":
                if mode is not None and map_mode != mode:
                    continue
                payloads = []
                seen = {}
                for index, (onu, absolute, length, shift) in enumerate(rows):
                    following = rows[index + 1][1] if index + 1 < len(rows) else absolute + length + GAP_MIN
                    back = index - seen[onu] if onu in seen else 0
                    seen[onu] = index
                    payloads.append([min(length, LENGTH_MOST), max(following - absolute - length - GAP_MIN, 0), back,
                                     max(-8, min(8, shift))])
                offset = (rows[0][1] - FIRST_START) % 48
                if frame_word is not None:
                    # the frame boundary asks its own gap again
                    payloads[split - 1][1] = 0
                genome = Genome(map_mode, offset, payloads, split if frame_word is not None else None)
                genomes.append(genome)
    return genomes


def built_seeds(mode, pick, count):
    """The study's built patterns and the derivation's cases, at random offsets and shifts."""
    patterns = list(study_maps.worst_patterns())
    seeds = []
    for _ in range(count):
        name, pattern, kind, payloads = pick.choice(patterns)
        payloads = min(payloads, 64)
        genome = []
        for index in range(payloads):
            back = {"one": 1, "three": 3, "new": 0}[kind] if index > 0 else 0
            shift = SHIFT_MOST if index % 2 == 0 else -SHIFT_MOST
            genome.append([pattern[index % len(pattern)], 0, back, shift])
        seeds.append(Genome(mode, pick.randrange(48), genome, payloads // 2 + 1 if pick.random() < 0.5 else None))
    return seeds


def mutate(genome, pick):
    g = genome.copy()
    payloads = g.payloads
    count = len(payloads)
    for _ in range(pick.choice([1, 1, 1, 2, 2, 3, 5])):
        count = len(payloads)
        i = pick.randrange(count)
        kind = pick.random()
        if kind < 0.20:
            if pick.random() < 0.6:
                payloads[i][0] = pick.choice(LENGTHS)
            else:
                payloads[i][0] = max(1, min(LENGTH_MOST, payloads[i][0] + pick.choice([-1, 1]) * pick.choice(
                    [1, 1, 2, 4, 8, 16, 47, 48, 64, 128, 512])))
        elif kind < 0.34:
            payloads[i][1] = pick.choice([0, 0, 0, 0, pick.randint(1, 8), pick.randint(1, 48), pick.randint(1, 400)])
        elif kind < 0.44:
            payloads[i][3] = pick.choice([-8, 8, pick.randint(-8, 8), -payloads[i][3]])
        elif kind < 0.54:
            payloads[i][2] = pick.choice([0, 0, 1, 2, 3, pick.randint(1, 9)])
        elif kind < 0.60:
            g.offset = pick.randrange(48) if pick.random() < 0.5 else (g.offset + pick.choice([-1, 1])) % 48
        elif kind < 0.66:
            g.split = pick.choice([count, pick.randint(1, count), g.split + pick.randint(-4, 4)])
            g.frame_extra = pick.choice([0, 0, 0, 1, 2, 5])
        elif kind < 0.74:
            # the same change on every p-th payload
            period = pick.randint(2, 16)
            phase = pick.randrange(period)
            field = pick.randrange(4)
            value = {0: pick.choice(LENGTHS), 1: pick.choice([0, 0, pick.randint(1, 16)]),
                     2: pick.choice([0, 1, 2, 3, period]), 3: pick.choice([-8, 8, 0])}[field]
            for j in range(phase, count, period):
                payloads[j][field] = value
        elif kind < 0.82:
            if count < PAYLOADS_MOST:
                payloads.insert(i, [pick.choice(LENGTHS), 0, pick.choice([0, 0, 1, 3]), pick.choice([-8, 8])])
        elif kind < 0.88:
            if count > 4:
                del payloads[i]
        elif kind < 0.96:
            # a segment copied over another place, for repeated patterns
            length = pick.randint(2, max(2, min(16, count // 2)))
            source = pick.randrange(max(1, count - length))
            target = pick.randrange(max(1, count - length))
            segment = [list(p) for p in payloads[source:source + length]]
            payloads[target:target + length] = segment
        else:
            # the shifts alternately late and early, or all zero
            late = pick.random() < 0.5
            for j in range(count):
                payloads[j][3] = (8 if late else -8) if pick.random() < 0.9 else 0
                late = not late
    g.split = max(1, min(g.split, len(payloads)))
    return g


def cross(first, second, pick):
    a = pick.randint(1, len(first.payloads))
    b = pick.randint(0, len(second.payloads) - 1)
    payloads = [list(p) for p in first.payloads[:a]] + [list(p) for p in second.payloads[b:]]
    payloads = payloads[:PAYLOADS_MOST]
    return Genome(first.mode, first.offset, payloads, pick.choice([first.split, len(payloads)]), first.frame_extra)


def evaluate(binary, genomes, folder, options, slow):
    path = os.path.join(folder, "batch.slow.map" if slow else "batch.fast.map")
    with open(path, "w") as handle:
        for number, genome in enumerate(genomes):
            handle.write(genome.text(number))
    command = [binary, f"+maps={path}"] + options + (["+slow_merge"] if slow else [])
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    results = {}
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("BOUND FAIL"):
            raise RuntimeError(line)
        if len(fields) > 2 and fields[0] == "BOUND" and fields[1] == "map":
            number = int(fields[2])
            named = fields[1:]
            # field pairs after the map number, with the two record counts and the refusals by resource
            results[number] = {
                "windows": int(named[named.index("windows") + 1]),
                "lost": int(named[named.index("lost") + 1]),
                "dropped": int(named[named.index("dropped") + 1]),
                "undecoded": int(named[named.index("undecoded") + 1]),
                "moved": int(named[named.index("moved") + 1]),
                "records": int(named[named.index("records") + 1 + int(slow)]),
                "in_flight": int(named[named.index("in_flight") + 1]),
                "sets": int(named[named.index("sets") + 1]),
                "entries": int(named[named.index("entries") + 1]),
                "refused": int(named[named.index("refused") + 1]),
                "by_flight": int(named[named.index("flight") + 1]),
                "by_sets": int(named[named.index("sets", named.index("refused")) + 1]),
                "by_entries": int(named[named.index("entries", named.index("refused")) + 1]),
                "by_slots": int(named[named.index("slots") + 1]),
                "by_spacing": int(named[named.index("spacing") + 1]),
                "closeness": float(named[named.index("closeness") + 1]),
                "top": float(named[named.index("top") + 1]),
                "flight_most": int(named[named.index("asked") + 2]),
                "flight_least": int(named[named.index("asked") + 3]),
                "entries_most": int(named[named.index("asked") + 5]),
                "entries_least": int(named[named.index("asked") + 6]),
            }
    missing = [n for n in range(len(genomes)) if n not in results]
    if missing:
        raise RuntimeError(f"no result for maps {missing[:5]} of {path}")
    return [results[n] for n in range(len(genomes))]


def lane_score(result):
    return 0.8 * result["closeness"] + 0.2 * result["top"] / 5


def reduce(binary, genome, folder, options, faster_only, relaxed=None):
    """Drops payloads, then zeroes shifts, as long as the map still loses a window with either merge or drops
    one with the faster merge."""
    def losing(fast, slow):
        return [f["lost"] + f["dropped"] + (0 if faster_only else s["lost"]) > 0 for f, s in zip(fast, slow)]

    def loses(genomes):
        lose = losing(evaluate(binary, genomes, folder, options, False), evaluate(binary, genomes, folder, options, True))
        kept = [g for g, lost in zip(genomes, lose) if lost]
        if relaxed and kept:
            # and none with one more of the named resource
            still = iter(losing(evaluate(binary, kept, folder, relaxed, False),
                                evaluate(binary, kept, folder, relaxed, True)))
            lose = [lost and not next(still) for lost in lose]
        return lose

    changed = True
    while changed:
        changed = False
        shorter = []
        for index in range(len(genome.payloads)):
            candidate = genome.copy()
            del candidate.payloads[index]
            candidate.split = len(candidate.payloads) if genome.split >= len(genome.payloads) else min(
                genome.split, len(candidate.payloads))
            if candidate.payloads and candidate.legal():
                shorter.append(candidate)
        for candidate, lost in zip(shorter, loses(shorter)):
            if lost:
                genome, changed = candidate, True
                break
    for index in range(len(genome.payloads)):
        candidate = genome.copy()
        candidate.payloads[index][3] = 0
        if loses([candidate])[0]:
            genome = candidate
    return genome


def build(folder):
    binary = os.path.join(folder, "model", "mlse_bound_study")
    command = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--top-module", "mlse_bound_study", "--Mdir", os.path.join(folder, "model"), "-o", "mlse_bound_study",
               "tb/mlse_top_if.sv", "tb/mlse_model_pkg.sv", "tb/mlse_tb_pkg.sv", "tests/bound_study.sv"]
    with open(os.path.join(folder, "build.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
    return binary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", type=int, choices=(50, 25), required=True)
    parser.add_argument("--minutes", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the log, the best maps and a losing map")
    parser.add_argument("--binary", help="a model built before (default: build it in OUT)")
    parser.add_argument("--seeds", nargs="*", default=[], help="map files whose maps of the mode start the search")
    parser.add_argument("--faster-only", action="store_true", help="go on past maps that lose a window only with "
                        "the slower merge, and keep the first three in OUT")
    parser.add_argument("--attribute", choices=list(CHOSEN), help="stop only at a loss that one more of this "
                        "resource removes, and go on past the others")
    parser.add_argument("--go-on", action="store_true", help="count losing maps, keep the first five in OUT and go "
                        "on without them")
    parser.add_argument("--children", type=int, default=80)
    parser.add_argument("--keep", type=int, default=30)
    parser.add_argument("--reduce", metavar="MAP", help="instead of searching, shorten the losing map MAP and write "
                        "it to OUT/reduced.map")
    for name, value in CHOSEN.items():
        parser.add_argument(f"--{name}", type=int, default=value)
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(args.out, exist_ok=True)
    binary = args.binary or build(args.out)
    options = [f"+{name}={getattr(args, name)}" for name in CHOSEN]
    # one more of the named resource
    relaxed = [f"+{name}={getattr(args, name) + (name == args.attribute)}" for name in CHOSEN] \
        if args.attribute else None
    pick = random.Random(f"bound-{args.mode}-{args.seed}")
    log = open(os.path.join(args.out, "search.log"), "a")
    command = " ".join(["tests/bound_search.py"] + sys.argv[1:])

    def say(text):
        print(text, flush=True)
        log.write(text + "\n")
        log.flush()

    say(f"# {command}")
    say(f"# resources {' '.join(options)}")

    if args.reduce:
        genome = reduce(binary, read_map_file(args.reduce, args.mode)[0], args.out, options, args.faster_only,
                        relaxed)
        fast, slow = (evaluate(binary, [genome], args.out, options, merge)[0] for merge in (False, True))
        with open(os.path.join(args.out, "reduced.map"), "w") as handle:
            handle.write(genome.text(0, f"generated by {command}, lost {fast['lost']} and {slow['lost']}, dropped "
                                        f"{fast['dropped']} and {slow['dropped']} (faster and slower merge)"))
        say(f"reduced to {len(genome.payloads)} payloads: lost {fast['lost']} and {slow['lost']}, dropped "
            f"{fast['dropped']} and {slow['dropped']}, records {fast['records']} and {slow['records']}")
        return 0 if fast["lost"] + fast["dropped"] + slow["lost"] else 1

    # first candidates: the given maps, the study's built patterns and mutants of both
    start = []
    for path in args.seeds:
        start += read_map_file(path, args.mode)
    start += built_seeds(args.mode, pick, max(0, 2 * args.keep - len(start)))
    start = [g for g in start if g.legal()]

    lanes = []       # (score, genome, fast, slow)
    queues = []      # (records with the faster merge, tie-break, genome, fast, slow)
    flights = []     # (windows in flight on the emptiest lane, with closeness as tie-break, ...)
    holds = []       # (entries held on the emptiest lane, ...)
    best = {}
    seen = set()
    evaluated = 0
    slow_drops = 0
    slow_losses = 0
    other_losses = 0
    losses = 0
    kinds = collections.Counter()
    began = time.time()
    generation = 0
    candidates = start

    while True:
        candidates = [g for g in candidates if g.legal() and g.key() not in seen]
        for g in candidates:
            seen.add(g.key())
        if candidates:
            fast = evaluate(binary, candidates, args.out, options, False)
            slow = evaluate(binary, candidates, args.out, options, True)
            evaluated += len(candidates)
            for g, f, s in zip(candidates, fast, slow):
                if f["undecoded"] or f["moved"]:
                    say(f"gen {generation}: a candidate left a payload undecoded or its delimiter moved, skipped")
                    continue
                for merge, r in (("fast", f), ("slow", s)):
                    for name in ("refused", "by_flight", "by_sets", "by_entries", "by_slots", "in_flight", "sets",
                                 "entries", "records", "flight_most", "flight_least", "entries_most",
                                 "entries_least"):
                        if r[name] > best.get((merge, name), -1):
                            best[(merge, name)] = r[name]
                    if r["closeness"] > best.get((merge, "closeness"), -1):
                        best[(merge, "closeness")] = r["closeness"]
                        with open(os.path.join(args.out, f"closest_{merge}.map"), "w") as handle:
                            handle.write(g.text(0, f"generated by {command}, closeness {r['closeness']:.4f}, "
                                                   f"{r['refused']} lanes refused"))
                loss = f["lost"] or f["dropped"] or (s["lost"] and not args.faster_only)
                if s["lost"] and not loss:
                    slow_losses += 1
                    if slow_losses <= 3:
                        with open(os.path.join(args.out, f"slow_loss_{slow_losses}.map"), "w") as handle:
                            handle.write(g.text(0, f"generated by {command}, loses {s['lost']} with the slower "
                                                   f"merge"))
                if s["dropped"]:
                    slow_drops += 1
                    if slow_drops <= 3:
                        with open(os.path.join(args.out, f"slow_drop_{slow_drops}.map"), "w") as handle:
                            handle.write(g.text(0, f"generated by {command}, drops {s['dropped']} with the slower "
                                                   f"merge, records {f['records']} and {s['records']}"))
                if loss and args.attribute:
                    # a loss counts only where one more of the named resource removes it
                    f_more, s_more = (evaluate(binary, [g], args.out, relaxed, merge)[0] for merge in (False, True))
                    if f_more["lost"] or f_more["dropped"] or (s_more["lost"] and not args.faster_only):
                        other_losses += 1
                        if other_losses <= 3:
                            with open(os.path.join(args.out, f"other_loss_{other_losses}.map"), "w") as handle:
                                handle.write(g.text(0, f"generated by {command}, loses also with one more "
                                                       f"{args.attribute}"))
                        continue
                if loss and args.go_on:
                    losses += 1
                    # by kind: dropped with the faster merge, else the resources by which some window had
                    # every lane refusing, else lanes refusing for mixed reasons
                    if f["dropped"]:
                        kinds[("fast", "dropped")] += 1
                    for merge, r in (("fast", f), ("slow", s)):
                        if r["lost"]:
                            named = [name for name in ("by_flight", "by_entries", "by_slots", "by_sets")
                                     if r[name] >= LANES[args.mode]] or ["mixed"]
                            for name in named:
                                kinds[(merge, name)] += 1
                    if losses <= 5:
                        with open(os.path.join(args.out, f"loss_{losses}.map"), "w") as handle:
                            handle.write(g.text(0, f"generated by {command}, lost {f['lost']} and {s['lost']}, "
                                                   f"dropped {f['dropped']} and {s['dropped']}"))
                    continue
                if loss:
                    with open(os.path.join(args.out, "loss.map"), "w") as handle:
                        handle.write(g.text(0, f"generated by {command}, lost {f['lost']} and {s['lost']}, "
                                               f"dropped {f['dropped']} and {s['dropped']} (faster and slower merge)"))
                    say(f"LOSS gen {generation} evaluated {evaluated}: fast {f} slow {s}")
                    say("best before it | " + " ".join(f"{merge}.{name} {value:.4g}" if isinstance(value, float) else
                                                      f"{merge}.{name} {value}"
                                                      for (merge, name), value in sorted(best.items())))
                    say(f"map in {os.path.join(args.out, 'loss.map')}")
                    return 2
                scored = (f,) if args.faster_only else (f, s)
                pushed = {"windows": "by_flight", "sets": "by_sets", "slots": "by_slots", "entries": "by_entries"}.get(
                    args.attribute)
                lanes.append((max(lane_score(r) + (0.25 * r[pushed] / LANES[args.mode] if pushed else 0.0)
                                  for r in scored), g, f, s))
                queues.append((f["records"] + 0.001 * s["records"] + 0.0001 * pick.random(), g, f, s))
                flights.append((max(r["flight_least"] + r["closeness"] for r in scored), g, f, s))
                holds.append((max(r["entries_least"] + r["closeness"] for r in scored), g, f, s))
            for pool in (lanes, queues, flights, holds):
                pool.sort(key=lambda item: -item[0])
                del pool[args.keep:]

        elapsed = time.time() - began
        if generation % 10 == 0 or elapsed > 60 * args.minutes:
            say(f"gen {generation} evaluated {evaluated} minutes {elapsed / 60:.1f} best lanes {lanes[0][0]:.4f} "
                f"records {queues[0][2]['records']} slow drops {slow_drops} slow losses {slow_losses} other losses {other_losses} losses {losses} | " +
                " ".join(f"{merge}.{name} {value:.4g}" if isinstance(value, float) else f"{merge}.{name} {value}"
                         for (merge, name), value in sorted(best.items())))
        if elapsed > 60 * args.minutes:
            break

        # children: mutants of either population, a few crossings and fresh built seeds
        generation += 1
        candidates = []
        for index in range(args.children):
            pool = [lanes, lanes, queues, lanes, flights, holds][index % 6]
            parent = min(pick.sample(range(len(pool)), min(3, len(pool))))
            if pick.random() < 0.15:
                other = pick.choice(lanes + queues + flights + holds)[1]
                child = cross(pool[parent][1], other, pick)
                candidates.append(mutate(child, pick) if pick.random() < 0.5 else child)
            else:
                candidates.append(mutate(pool[parent][1], pick))
        candidates += built_seeds(args.mode, pick, 2)
        candidates = [mutate(g, pick) for g in candidates[-2:]] + candidates[:-2]

    if losses:
        say(f"end: evaluated {evaluated}, {losses} maps lost a window with either merge or dropped one with the faster "
            f"merge | " + " ".join(f"{merge}.{name} {count}" for (merge, name), count in sorted(kinds.items())))
    else:
        say(f"end: evaluated {evaluated}, no map lost a window with either merge or dropped one with the faster merge")
    with open(os.path.join(args.out, "best_lanes.map"), "w") as handle:
        for number, (score, g, f, s) in enumerate(lanes[:5]):
            handle.write(g.text(number, f"generated by {command}, score {score:.4f}, closeness {f['closeness']:.4f} "
                                        f"and {s['closeness']:.4f}"))
    with open(os.path.join(args.out, "best_records.map"), "w") as handle:
        for number, (score, g, f, s) in enumerate(queues[:5]):
            handle.write(g.text(number, f"generated by {command}, records {f['records']} and {s['records']}"))
    for name, pool, field in (("flight", flights, "flight_least"), ("entries", holds, "entries_least")):
        with open(os.path.join(args.out, f"best_{name}.map"), "w") as handle:
            for number, (score, g, f, s) in enumerate(pool[:5]):
                handle.write(g.text(number, f"generated by {command}, {field} {f[field]} and {s[field]}"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
