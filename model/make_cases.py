#!/usr/bin/env python3
"""Write the model's test cases for the testbench into tests/cases/."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from power_table import LIN  # noqa: E402
from srp_model import (  # noqa: E402
    CANDIDATES, NEIGHBOURS, STATIONS, STREAMS, SUM_MAX, TONE_GROUPS,
    Block, Config, Memories, Trigger, pack_antennas, pack_candidate,
    power_search, stream_word,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
FULL_RANGE = (0, TONE_GROUPS - 1)
ALL_MINUS_128 = 0x8080808080808080


# Memory images

def random_row(rng, amplitude=128):
    return pack_antennas([(rng.randrange(-amplitude, amplitude),
                           rng.randrange(-amplitude, amplitude)) for _ in range(4)])


def random_candidate(rng, amplitude=128):
    return pack_candidate([random_row(rng, amplitude), random_row(rng, amplitude)])


def random_memories(rng, amplitudes=(128, 128, 128, 128)):
    snapshots = [[random_row(rng) for _ in range(TONE_GROUPS)] for _ in range(STATIONS)]
    candidates = [[random_candidate(rng, amplitudes[c]) for _ in range(TONE_GROUPS)]
                  for c in range(CANDIDATES)]
    return snapshots, candidates


def swap_streams(word):
    return pack_candidate([stream_word(word, 1), stream_word(word, 0)])


# Limits and thresholds

def limit_for_code(interference, code):
    """Smallest limit at which the code passes for this interference."""
    return -(-LIN[code] * interference >> 16)


def threshold_for_code(signal, code):
    """Largest threshold that the signal still meets at this code."""
    return LIN[code] * signal >> 16


def clamp32(value):
    return max(0, min(SUM_MAX, value))


def random_ranges(rng):
    ranges = []
    for _ in range(STATIONS):
        kind = rng.random()
        if kind < 0.3:
            ranges.append(FULL_RANGE)
        elif kind < 0.45:
            t = rng.randrange(TONE_GROUPS)
            ranges.append((t, t))
        else:
            ranges.append(tuple(sorted(rng.randrange(TONE_GROUPS) for _ in range(2))))
    return ranges


def sums_of(memories, trigger, ranges):
    """Signal and interference per active candidate, as the model will see them."""
    sums = {}
    for c in trigger.active_candidates():
        totals = [0] * STATIONS
        for k in trigger.stations():
            totals[k] = memories.station_sum(k, c, *ranges[k])
        sums[c] = totals
    return sums


def aim_limits(rng, trigger, sums, codes=None):
    """Pick each active neighbour's limit so that some candidate stops near a chosen code."""
    active = trigger.active_candidates()
    limits = []
    for k in range(1, STATIONS):
        if not trigger.neighbours >> (k - 1) & 1:
            limits.append(rng.getrandbits(32))
            continue
        c = rng.choice(active)
        code = rng.randrange(64) if codes is None else rng.choice(codes)
        nudge = rng.choice([0, 0, 0, -1, 1, rng.randrange(1 << 12)])
        limits.append(clamp32(limit_for_code(sums[c][k], code) + nudge))
    return limits


def aim_threshold(rng, trigger, sums, limits):
    """Put the SINR threshold on or next to one candidate's boundary."""
    c = rng.choice(trigger.active_candidates())
    code = power_search(sums[c][1:], limits, trigger.neighbours)
    nudge = rng.choice([0, 0, 1, -rng.randrange(1 << 16), rng.randrange(1 << 20)])
    return clamp32(threshold_for_code(sums[c][0], code) + nudge)


def random_decision(rng, memories, tag, neighbours=None, candidates=None, ranges=None):
    if neighbours is None:
        neighbours = rng.randrange(16)
    if candidates is None:
        candidates = rng.randrange(1, 16)
    if ranges is None:
        ranges = random_ranges(rng)
    trigger = Trigger(tag, neighbours, candidates)
    sums = sums_of(memories, trigger, ranges)
    limits = aim_limits(rng, trigger, sums)
    threshold = aim_threshold(rng, trigger, sums, limits)
    return trigger.word(), Config(limits, threshold, ranges)


# Cases

def case_all_min(rng):
    snapshots = [[ALL_MINUS_128] * TONE_GROUPS for _ in range(STATIONS)]
    candidates = [[ALL_MINUS_128 | ALL_MINUS_128 << 64] * TONE_GROUPS for _ in range(CANDIDATES)]
    memories = Memories(snapshots, candidates)

    full = [FULL_RANGE] * STATIONS
    decisions = [
        (Trigger(0x01, 0xF, 0xF).word(), Config([SUM_MAX] * NEIGHBOURS, 0, full)),
        (Trigger(0x02, 0xF, 0xA).word(), Config([SUM_MAX] * NEIGHBOURS, 0, full)),
        (Trigger(0x03, 0x0, 0x8).word(), Config([0] * NEIGHBOURS, SUM_MAX, full)),
    ]
    for tag in range(0x04, 0x12):
        decisions.append(random_decision(rng, memories, tag))
    return memories, decisions


def _partial_products(row_pairs, stream_pairs):
    re = sum(hr * wr - hi * wi for (hr, hi), (wr, wi) in zip(row_pairs, stream_pairs))
    im = sum(hr * wi + hi * wr for (hr, hi), (wr, wi) in zip(row_pairs, stream_pairs))
    return re, im


def _tie_byte(rng, partial):
    return rng.choice([b for b in range(-128, 128) if (partial + b) % 64 == 32])


def case_round_ties(rng):
    snapshots, candidates = random_memories(rng)

    # One station per tone group gets antenna 3 = (1, 0), so that antenna 3 of
    # each stream adds its own I to re and its own Q to im. We then pick those
    # bytes to land re, im or both exactly on 32 mod 64 for every stream. In
    # tone groups 0 to 3 every station is bare, giving re and im of +-32 and +-96.
    smallest = [(32, -32), (-32, 96), (96, -96), (-96, 32)]
    for t in range(TONE_GROUPS):
        if t < len(smallest):
            pairs = [(0, 0)] * 3
            targets = range(STATIONS)
        else:
            pairs = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(3)]
            targets = [t % STATIONS]
        for k in targets:
            snapshots[k][t] = pack_antennas(pairs + [(1, 0)])

        for c in range(CANDIDATES):
            streams = []
            for s in range(STREAMS):
                stream = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(3)]
                partial_re, partial_im = _partial_products(pairs, stream)
                mode = rng.choice(["both", "both", "re", "im"])
                real = _tie_byte(rng, partial_re) if mode != "im" else rng.randrange(-128, 128)
                imaginary = _tie_byte(rng, partial_im) if mode != "re" else rng.randrange(-128, 128)
                if t < len(smallest):
                    real, imaginary = smallest[t]
                streams.append(pack_antennas(stream + [(real, imaginary)]))
            candidates[c][t] = pack_candidate(streams)
    memories = Memories(snapshots, candidates)

    decisions = []
    for t in range(len(smallest)):
        ranges = [(t, t)] * STATIONS
        decisions.append(random_decision(rng, memories, 0x20 + t, ranges=ranges))
    for tag in range(0x24, 0x34):
        decisions.append(random_decision(rng, memories, tag))
    return memories, decisions


def case_select_ties(rng):
    snapshots, candidates = random_memories(rng)

    # Candidate 2 is candidate 0 with its streams swapped and candidate 3 is a
    # copy of candidate 1, so both pairs give equal sums and equal scores.
    candidates[2] = [swap_streams(word) for word in candidates[0]]
    candidates[3] = list(candidates[1])
    memories = Memories(snapshots, candidates)

    masks = [0x5, 0xA, 0xF, 0xC, 0x6, 0x9, 0xE, 0xD, 0xB, 0x7]
    decisions = []
    for tag, mask in enumerate(masks * 2):
        decisions.append(random_decision(rng, memories, 0x40 + tag, candidates=mask))
    return memories, decisions


def case_code_edges(rng):
    snapshots, candidates = random_memories(rng, amplitudes=(128, 64, 16, 2))

    # At tone group 77 every row and every stream is antenna 0 = (-128, 0), so
    # re = 16384, I = 256 and each station sum is exactly 2^17. Limits and
    # thresholds of 2 * LIN[p] then meet the compares with equality.
    edge_tone = 77
    edge_row = pack_antennas([(-128, 0), (0, 0), (0, 0), (0, 0)])
    for k in range(STATIONS):
        snapshots[k][edge_tone] = edge_row
    for c in range(CANDIDATES):
        candidates[c][edge_tone] = pack_candidate([edge_row, edge_row])
    memories = Memories(snapshots, candidates)

    edge = [(edge_tone, edge_tone)] * STATIONS
    full = [FULL_RANGE] * STATIONS
    decisions = [
        (Trigger(0x60, 0x0, 0xF).word(), Config([0] * NEIGHBOURS, 0, full)),
        (Trigger(0x61, 0x1, 0x1).word(), Config([2 * LIN[63], 0, 0, 0], 2 * LIN[63], edge)),
        (Trigger(0x62, 0x3, 0x3).word(), Config([2 * LIN[0]] * NEIGHBOURS, 2 * LIN[0], edge)),
        (Trigger(0x63, 0x3, 0x3).word(), Config([2 * LIN[0] - 1] * NEIGHBOURS, 0, edge)),
        (Trigger(0x64, 0x8, 0x4).word(), Config([SUM_MAX] * 3 + [2 * LIN[0]], 2 * LIN[0] + 1, edge)),
        (Trigger(0x65, 0xF, 0xF).word(), Config([2 * LIN[31]] * NEIGHBOURS, 2 * LIN[31], edge)),
    ]

    # Full-range decisions aimed at codes 0 and 63 for one candidate while the
    # scaled candidates land elsewhere.
    for tag in range(0x66, 0x74):
        trigger = Trigger(tag, rng.randrange(1, 16), rng.randrange(1, 16))
        ranges = []
        for _ in range(STATIONS):
            if rng.random() < 0.6:
                ranges.append(FULL_RANGE)
            else:
                ranges.append(tuple(sorted(rng.randrange(TONE_GROUPS) for _ in range(2))))
        sums = sums_of(memories, trigger, ranges)
        limits = aim_limits(rng, trigger, sums, codes=[0, 0, 63, 63, 1, 62])
        if tag % 4 == 0:
            c = rng.choice(trigger.active_candidates())
            k = rng.choice([k for k in range(1, STATIONS) if trigger.neighbours >> (k - 1) & 1])
            limits[k - 1] = limit_for_code(sums[c][k], 0) - rng.choice([0, 1])
        threshold = aim_threshold(rng, trigger, sums, limits)
        decisions.append((trigger.word(), Config(limits, threshold, ranges)))
    return memories, decisions


def case_none_feasible(rng):
    snapshots, candidates = random_memories(rng)
    memories = Memories(snapshots, candidates)

    full = [FULL_RANGE] * STATIONS
    decisions = [
        (Trigger(0x80, 0xF, 0xF).word(), Config([SUM_MAX] * NEIGHBOURS, SUM_MAX, full)),
        (Trigger(0x81, 0x0, 0xF).word(), Config([SUM_MAX] * NEIGHBOURS, SUM_MAX, full)),
        (Trigger(0x82, 0xF, 0xF).word(), Config([0] * NEIGHBOURS, 0, full)),
    ]
    for tag in range(0x83, 0x93):
        if tag % 5 == 0:
            decisions.append(random_decision(rng, memories, tag))
            continue
        trigger = Trigger(tag, rng.randrange(1, 16), rng.randrange(1, 16))
        ranges = random_ranges(rng)
        sums = sums_of(memories, trigger, ranges)
        limits = aim_limits(rng, trigger, sums)

        # Candidates that clear their limits miss the threshold by one.
        threshold = 0
        for c in trigger.active_candidates():
            code = power_search(sums[c][1:], limits, trigger.neighbours)
            threshold = max(threshold, threshold_for_code(sums[c][0], code) + 1)
        decisions.append((trigger.word(), Config(limits, clamp32(threshold), ranges)))
    return memories, decisions


def case_range_edges(rng):
    snapshots, candidates = random_memories(rng)

    # Full-scale rows at both ends so that an off-by-one range shows clearly.
    for t in (0, TONE_GROUPS - 1):
        for k in range(STATIONS):
            snapshots[k][t] = random_row(rng) | 0x8080808080808080
    memories = Memories(snapshots, candidates)

    first = (0, 0)
    last = (TONE_GROUPS - 1, TONE_GROUPS - 1)
    shapes = [
        [first] * STATIONS,
        [last] * STATIONS,
        [first, last, first, last, first],
        [last, first, last, first, last],
        [(0, 1), (254, 255), first, last, FULL_RANGE],
        [FULL_RANGE, first, last, (1, 254), (0, 254)],
        [(1, 255), last, first, last, first],
    ]
    decisions = []
    for tag in range(0xA0, 0xB2):
        ranges = shapes[(tag - 0xA0) % len(shapes)]
        decisions.append(random_decision(rng, memories, tag, ranges=list(ranges)))
    return memories, decisions


def case_random(rng, junk_bits):
    snapshots, candidates = random_memories(rng)
    memories = Memories(snapshots, candidates)

    decisions = []
    for d in range(18):
        trigger_word, config = random_decision(rng, memories, rng.randrange(256))
        if junk_bits:
            trigger_word |= rng.getrandbits(16) << 16
        decisions.append((trigger_word, config))
    return memories, decisions


def case_random_a(rng):
    return case_random(rng, junk_bits=False)


def case_random_b(rng):
    return case_random(rng, junk_bits=True)


def case_rejected(rng):
    snapshots, candidates = random_memories(rng)
    memories = Memories(snapshots, candidates)

    def accepted(tag, neighbours=None, candidates=None, ranges=None):
        return random_decision(rng, memories, tag, neighbours, candidates, ranges)

    def reversed_range(k):
        ranges = [FULL_RANGE] * STATIONS
        ranges[k] = (200, 100)
        return ranges

    full = [FULL_RANGE] * STATIONS
    decisions = [
        (Trigger(0xC0, 0xF, 0x0).word(), Config([1] * NEIGHBOURS, 0, full)),
        accepted(0xC1, 0xF, 0xF),
        (Trigger(0xC2, 0x0, 0x0).word(), Config([0] * NEIGHBOURS, 0, full)),
        (Trigger(0xC3, 0xF, 0xF).word(), Config([SUM_MAX] * NEIGHBOURS, 0, reversed_range(0))),
        accepted(0xC4, 0x5, 0x2),
        (Trigger(0xC5, 0x5, 0x2).word(), Config([SUM_MAX] * NEIGHBOURS, 0, reversed_range(3))),
        (Trigger(0xC6, 0xF, 0x3).word(), Config([SUM_MAX] * NEIGHBOURS, 0, [(1, 0)] * STATIONS)),
        accepted(0xC7, 0x5, 0x3, reversed_range(2)),
        accepted(0xC8, 0x7, 0xC, reversed_range(4)),
        (Trigger(0xC9, 0x8, 0xF).word(), Config([SUM_MAX] * NEIGHBOURS, 0, reversed_range(4))),
        (Trigger(0xCA, 0x1, 0x0).word() | 0xFFFF0000, Config([SUM_MAX] * NEIGHBOURS, 0, full)),
        accepted(0xCB),
        (Trigger(0xCC, 0x2, 0x1).word(), Config([SUM_MAX] * NEIGHBOURS, 0, reversed_range(2))),
        (Trigger(0xCD, 0x0, 0x8).word(), Config([SUM_MAX] * NEIGHBOURS, 0, [(255, 254)] + full[1:])),
        accepted(0xCE, 0x0, 0x1, [(255, 255)] + [(255, 0)] * NEIGHBOURS),
        (Trigger(0xCF, 0xF, 0x0).word(), Config([SUM_MAX] * NEIGHBOURS, 0, full)),
    ]
    return memories, decisions


CASES = {
    "all_min": (case_all_min, 1),
    "round_ties": (case_round_ties, 2),
    "select_ties": (case_select_ties, 3),
    "code_edges": (case_code_edges, 4),
    "none_feasible": (case_none_feasible, 5),
    "range_edges": (case_range_edges, 6),
    "random_a": (case_random_a, 7),
    "random_b": (case_random_b, 8),
    "rejected": (case_rejected, 9),
}


# File image

def case_words(memories, decisions):
    words = [len(decisions)]
    for k in range(STATIONS):
        for row in memories.snapshots[k]:
            words += [row & SUM_MAX, row >> 32]
    for c in range(CANDIDATES):
        for row in memories.candidates[c]:
            words += [row >> (32 * i) & SUM_MAX for i in range(4)]

    block = Block(memories)
    for trigger_word, config in decisions:
        decision = block.decide(trigger_word, config)
        words.append(trigger_word)
        words += config.limits
        words.append(config.threshold)
        words += config.range_words()
        words.append(decision.result)
        words += block.record_words()
    return words


def case_text(name, words):
    lines = [f"// generated by model/make_cases.py, case {name}; do not edit by hand"]
    lines += [f"{word:08x}" for word in words]
    return "\n".join(lines) + "\n"


def build_case(name):
    builder, seed = CASES[name]
    memories, decisions = builder(random.Random(seed))
    return memories, decisions


def write_case(name, out_dir):
    memories, decisions = build_case(name)
    path = pathlib.Path(out_dir) / f"{name}.hex"
    path.write_text(case_text(name, case_words(memories, decisions)))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out-dir", default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=", ".join(CASES))
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    pathlib.Path(arguments.out_dir).mkdir(parents=True, exist_ok=True)
    for name in arguments.cases or CASES:
        print(f"wrote {write_case(name, arguments.out_dir)}")


if __name__ == "__main__":
    main()
