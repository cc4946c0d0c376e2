import pathlib
import random
import sys
from decimal import ROUND_FLOOR, Decimal, localcontext

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import make_power_table  # noqa: E402
from power_table import LIN  # noqa: E402
from srp_model import (  # noqa: E402
    ALL_LOADED, CANDIDATES, NEIGHBOURS, STATIONS, STATUS_CHOSEN, STATUS_NONE_FEASIBLE,
    STATUS_REJECTED, STREAMS, SUM_MAX, TONE_GROUPS, CORE_RESET_CYCLES, CSR_RESET_CYCLES, Block,
    Config, Memories, Trigger, accumulate, add_sat32, core_reset, csr_reset, decide,
    decision_cycle_bound, edges_where, energy, final_check, pack_antennas,
    power_search, project_row, project_sample, reduce_sample, result_word,
    round_shift, select, stream_sum, stream_word, trial_passes,
)

CASE_DIR = ROOT / "tests" / "cases"
SNAPSHOT_BASE = 1
CANDIDATE_BASE = SNAPSHOT_BASE + STATIONS * TONE_GROUPS * 2
RECORD_BASE = CANDIDATE_BASE + CANDIDATES * TONE_GROUPS * 4
RECORD_WORDS = 36
MINUS_128 = 0x8080808080808080


def random_row(rng):
    return rng.getrandbits(64)


def random_memories(rng):
    snapshots = [[random_row(rng) for _ in range(TONE_GROUPS)] for _ in range(STATIONS)]
    candidates = [[rng.getrandbits(128) for _ in range(TONE_GROUPS)] for _ in range(CANDIDATES)]
    return Memories(snapshots, candidates)


@pytest.fixture(scope="module")
def memories():
    return random_memories(random.Random(11))


# Projection and its bounds

def test_projection_is_plain_complex_product():
    rng = random.Random(1)
    for _ in range(2000):
        row = random_row(rng)
        stream = random_row(rng)
        expected = 0
        for a in range(4):
            h = complex(_byte(row, 2 * a), _byte(row, 2 * a + 1))
            w = complex(_byte(stream, 2 * a), _byte(stream, 2 * a + 1))
            expected += h * w
        assert project_row(row, stream) == (int(expected.real), int(expected.imag))


def _byte(word, index):
    value = word >> (8 * index) & 0xFF
    return value - 256 if value >= 128 else value


def test_dot_product_bounds():
    # re and im are linear in each byte on its own, so their extremes over all
    # inputs lie at corners where every byte is -128 or 127.
    re_values = set()
    im_values = set()
    for pattern in range(1 << 16):
        row = 0
        stream = 0
        for i in range(8):
            row |= (0x80 if pattern >> i & 1 else 0x7F) << (8 * i)
            stream |= (0x80 if pattern >> (8 + i) & 1 else 0x7F) << (8 * i)
        re, im = project_row(row, stream)
        re_values.add(re)
        im_values.add(im)
    assert (min(re_values), max(re_values)) == (-130560, 130560)
    assert (min(im_values), max(im_values)) == (-130048, 131072)


def test_sample_bounds():
    assert (reduce_sample(-130560), reduce_sample(130560)) == (-2040, 2040)
    assert reduce_sample(-130048) == -2032
    assert round_shift(131072) == 2048
    assert reduce_sample(131072) == 2047


def test_q_saturates_only_for_all_minus_128():
    # im is a sum of eight byte products, so reaching the first saturating
    # value needs every product within 32 of the largest one.
    products = sorted({a * b for a in range(-128, 128) for b in range(-128, 128)}, reverse=True)
    first_saturating = 2048 * 64 - 32
    assert products[0] == 16384
    assert 7 * products[0] + products[1] < first_saturating
    needed = first_saturating - 7 * products[0]
    assert [(a, b) for a in range(-128, 128) for b in range(-128, 128) if a * b >= needed] == [(-128, -128)]

    assert project_row(MINUS_128, MINUS_128) == (0, 131072)
    assert project_sample(MINUS_128, MINUS_128) == (0, 2047)
    for i in range(16):
        row = MINUS_128 ^ (1 << (8 * i) if i < 8 else 0)
        stream = MINUS_128 ^ (1 << (8 * i - 64) if i >= 8 else 0)
        _, q = project_sample(row, stream)
        assert q == round_shift(project_row(row, stream)[1]) < 2047


def test_stream_sum_bound():
    bound = 256 * (2040 ** 2 + 2047 ** 2)
    assert bound == 2138063104 < 1 << 31

    rows = [MINUS_128] * TONE_GROUPS
    assert stream_sum(rows, rows, 0, TONE_GROUPS - 1) == 256 * 2047 ** 2
    peak_row = 0x7F807F807F807F80
    assert project_row(peak_row, MINUS_128)[0] == 130560
    assert project_sample(peak_row, MINUS_128)[0] == 2040
    assert stream_sum([peak_row] * 256, rows, 0, 255) < bound


def test_saturating_adds():
    assert add_sat32(SUM_MAX - 1, 1) == SUM_MAX
    assert add_sat32(SUM_MAX, SUM_MAX) == SUM_MAX
    assert accumulate([1 << 31, 1 << 31, 5]) == SUM_MAX
    assert accumulate([3, 4]) == 7


def test_rounding_ties_go_up():
    assert [reduce_sample(v) for v in (32, -32, 96, -96, 31, -33, 95, -97)] == [1, 0, 2, -1, 0, -1, 1, -2]
    assert reduce_sample(2047 * 64 + 31) == 2047
    assert reduce_sample(2047 * 64 + 32) == 2047
    assert reduce_sample(-2048 * 64 - 32) == -2048
    assert reduce_sample(-2048 * 64 - 33) == -2048

    row = pack_antennas([(1, 0), (0, 0), (0, 0), (0, 0)])
    assert project_sample(row, pack_antennas([(32, -32), (0, 0), (0, 0), (0, 0)])) == (1, 0)
    assert project_sample(row, pack_antennas([(-96, 96), (0, 0), (0, 0), (0, 0)])) == (-1, 2)
    assert energy(row, pack_antennas([(-96, 96), (0, 0), (0, 0), (0, 0)])) == 5


def test_prefix_sums_match_direct_sum(memories):
    rng = random.Random(2)
    for _ in range(20):
        k, c, s = rng.randrange(STATIONS), rng.randrange(CANDIDATES), rng.randrange(STREAMS)
        first, last = sorted(rng.randrange(TONE_GROUPS) for _ in range(2))
        streams = [stream_word(word, s) for word in memories.candidates[c]]
        assert memories.stream_sum(k, c, s, first, last) == stream_sum(
            memories.snapshots[k], streams, first, last)


# Power table

def test_power_table_values():
    with localcontext() as context:
        context.prec = 60
        expected = [int((Decimal(65535) * Decimal(10) ** (Decimal(p - 63) / 20) + Decimal("0.5"))
                        .to_integral_value(rounding=ROUND_FLOOR)) for p in range(64)]
    assert list(LIN) == expected
    assert (LIN[0], LIN[31], LIN[43], LIN[62], LIN[63]) == (46, 1646, 6554, 58408, 65535)
    assert all(a < b for a, b in zip(LIN, LIN[1:]))


def test_generated_files_are_current(tmp_path):
    make_power_table.write_outputs(tmp_path)
    for relative in ("rtl/srp_power_table.sv", "model/power_table.py"):
        generated = (tmp_path / relative).read_text()
        assert generated.splitlines()[0].lower().startswith(
            ("// generated by model/make_power_table.py", "# generated by model/make_power_table.py"))
        assert (ROOT / relative).read_text() == generated, relative


# Power search, final check and selection

def test_no_neighbour_gives_full_power():
    assert power_search([SUM_MAX] * 4, [0] * 4, 0) == 63
    assert final_check(63, 0, [SUM_MAX] * 4, [0] * 4, 0, 0)
    assert not final_check(63, 1, [SUM_MAX] * 4, [0] * 4, 1, 0)


def test_search_with_no_pass_ends_at_zero_untested():
    interference = [1 << 16, 0, 0, 0]
    for limit, feasible in ((46, True), (45, False), (51, True), (0, False)):
        assert power_search(interference, [limit, 0, 0, 0], 0x1) == 0
        assert final_check(0, 0, interference, [limit, 0, 0, 0], 0, 0x1) is feasible


def test_search_meets_limit_with_equality():
    for p in range(64):
        interference = [SUM_MAX, 1 << 16, SUM_MAX, SUM_MAX]
        limits = [0, LIN[p], 0, 0]
        assert power_search(interference, limits, 0x2) == p
        assert final_check(p, 1 << 16, interference, limits, LIN[p], 0x2)
        assert not final_check(p, 1 << 16, interference, limits, LIN[p] + 1, 0x2)
        limits[1] -= 1
        assert not final_check(p, 1 << 16, interference, limits, 0, 0x2)


def test_search_finds_highest_passing_code():
    rng = random.Random(3)
    for _ in range(3000):
        neighbours = rng.randrange(16)
        interference = [rng.getrandbits(rng.randrange(1, 33)) for _ in range(NEIGHBOURS)]
        limits = [rng.getrandbits(rng.randrange(1, 33)) for _ in range(NEIGHBOURS)]
        passing = [p for p in range(1, 64) if trial_passes(p, interference, limits, neighbours)]
        assert power_search(interference, limits, neighbours) == max(passing, default=0)


def test_threshold_meets_with_equality():
    signal = 3 << 16
    for p in (0, 31, 63):
        threshold = 3 * LIN[p]
        assert final_check(p, signal, [0] * 4, [0] * 4, threshold, 0)
        assert not final_check(p, signal, [0] * 4, [0] * 4, threshold + 1, 0)


def test_selection_tie_goes_to_lower_index():
    assert select([(0, 5, True, 100), (1, 9, True, 100)]) == (0, 5, 100)
    assert select([(1, 5, True, 100), (3, 9, True, 100)]) == (1, 5, 100)
    assert select([(0, 5, False, 900), (2, 9, True, 100), (3, 9, True, 101)]) == (3, 9, 101)
    assert select([(0, 5, False, 900)]) is None


def test_decision_tie_between_equal_candidates():
    rng = random.Random(4)
    base = random_memories(rng)
    candidates = [list(rows) for rows in base.candidates]
    candidates[3] = list(candidates[1])
    memories = Memories(base.snapshots, candidates)
    decision = decide(memories, Trigger(7, 0x0, 0xA).word(), Config())
    assert decision.records[1] == decision.records[3]
    assert decision.result == result_word(7, STATUS_CHOSEN, 1, 63, 0xA)


# Result words and records

def test_result_word_fields():
    assert result_word(0xAB, STATUS_CHOSEN, 3, 63) == 0xAB | 3 << 8 | 63 << 10
    assert result_word(0xAB, STATUS_NONE_FEASIBLE, 3, 63) == 0xAB | 1 << 16
    assert result_word(0x01, STATUS_REJECTED, 2, 5) == 0x01 | 2 << 16
    assert Trigger.from_word(0xFFFF_A5C3) == Trigger(0xC3, 0x5, 0xA)


def test_result_word_feasible_mask():
    assert result_word(0x5A, STATUS_CHOSEN, 2, 49, 0x5) == 0x0014C65A
    assert result_word(0x5A, STATUS_CHOSEN, 2, 49) == 0x0000C65A
    assert result_word(0x00, STATUS_CHOSEN, 0, 0, 0xF) == 0xF << 18
    assert result_word(0x01, STATUS_REJECTED, 2, 5, 0xF) == 0x01 | 2 << 16
    for mask in range(16):
        assert result_word(0xFF, STATUS_CHOSEN, 3, 63, mask) >> 22 == 0
        assert result_word(0xFF, STATUS_CHOSEN, 3, 63, mask) >> 18 & 0xF == mask


def test_decision_cycle_bound():
    assert [decision_cycle_bound(lanes) for lanes in (1, 2, 4)] == [10540, 5420, 2860]
    with pytest.raises(ValueError):
        decision_cycle_bound(3)


def test_records_of_an_accepted_decision(memories):
    config = Config([SUM_MAX, 0, SUM_MAX, SUM_MAX], 0, [(0, 255), (3, 9), (0, 0), (255, 255), (1, 0)])
    block = Block(memories)
    decision = block.decide(Trigger(9, 0x5, 0x5).word(), config)
    assert decision.status in (STATUS_CHOSEN, STATUS_NONE_FEASIBLE)
    for c in range(CANDIDATES):
        record = block.records[c]
        if c in (0, 2):
            assert record.signal == memories.station_sum(0, c, 0, 255)
            assert record.interference == [memories.station_sum(1, c, 3, 9), 0,
                                           memories.station_sum(3, c, 255, 255), 0]
        else:
            assert record.words() == [0] * 6


def test_mask_is_the_final_feasible_bits(memories):
    rng = random.Random(5)
    seen = set()
    for tag in range(300):
        trigger = Trigger(tag & 0xFF, rng.randrange(16), rng.randrange(1, 16))
        ranges = [tuple(sorted(rng.randrange(TONE_GROUPS) for _ in range(2))) for _ in range(STATIONS)]
        sums = make_cases.sums_of(memories, trigger, ranges)
        limits = make_cases.aim_limits(rng, trigger, sums)
        threshold = make_cases.aim_threshold(rng, trigger, sums, limits)
        decision = decide(memories, trigger.word(), Config(limits, threshold, ranges))
        mask = decision.result >> 18 & 0xF
        assert decision.result >> 22 == 0
        assert mask == sum(int(record.feasible) << c for c, record in enumerate(decision.records))
        assert mask & ~trigger.candidates == 0
        if decision.status == STATUS_CHOSEN:
            assert mask >> (decision.result >> 8 & 3) & 1
        else:
            assert mask == 0
        seen.add((decision.status, mask == trigger.candidates, mask == 0))
    assert {(STATUS_CHOSEN, True, False), (STATUS_CHOSEN, False, False), (STATUS_NONE_FEASIBLE, False, True)} <= seen


def test_rejection_after_a_feasible_decision_has_no_mask(memories):
    block = Block(memories)
    first = block.decide(Trigger(1, 0x0, 0xF).word(), Config())
    assert first.result >> 18 & 0xF == 0xF
    for word, config in ((Trigger(2, 0x0, 0x0).word(), Config()),
                         (Trigger(3, 0x1, 0xF).word(), Config(ranges=[(0, 255), (9, 8)] + [(0, 255)] * 3))):
        decision = block.decide(word, config)
        assert decision.status == STATUS_REJECTED
        assert decision.result >> 18 & 0xF == 0 and decision.result >> 16 == STATUS_REJECTED
        assert all(record.feasible for record in block.records)
        assert block.last_result == decision.result


# Rejection

@pytest.mark.parametrize("trigger, ranges, loaded, rejected", [
    (Trigger(1, 0xF, 0x0), None, ALL_LOADED, True),
    (Trigger(1, 0x0, 0x1), None, ALL_LOADED & ~0x001, True),
    (Trigger(1, 0x4, 0x1), None, ALL_LOADED & ~0x008, True),
    (Trigger(1, 0x4, 0x1), None, ALL_LOADED & ~0x004, False),
    (Trigger(1, 0x0, 0x4), None, ALL_LOADED & ~0x080, True),
    (Trigger(1, 0x0, 0x4), None, ALL_LOADED & ~0x100, False),
    (Trigger(1, 0x0, 0x1), [(9, 8)] + [(0, 255)] * 4, ALL_LOADED, True),
    (Trigger(1, 0x8, 0x1), [(0, 255)] * 4 + [(255, 0)], ALL_LOADED, True),
    (Trigger(1, 0x7, 0x1), [(0, 255)] * 4 + [(255, 0)], ALL_LOADED, False),
    (Trigger(1, 0x0, 0x1), [(7, 7)] * 5, ALL_LOADED, False),
])
def test_rejection_rules(memories, trigger, ranges, loaded, rejected):
    config = Config(ranges=ranges) if ranges else Config()
    decision = decide(memories, trigger.word(), config, loaded)
    assert (decision.status == STATUS_REJECTED) is rejected
    assert (decision.records is None) is rejected


def test_rejection_keeps_records(memories):
    block = Block(memories)
    block.decide(Trigger(1, 0x3, 0xF).word(), Config())
    kept = block.record_words()
    assert any(kept)

    decision = block.decide(Trigger(2, 0x3, 0x0).word(), Config())
    assert decision.result == result_word(2, STATUS_REJECTED)
    assert block.record_words() == kept

    block.decide(Trigger(3, 0x0, 0x2).word(), Config())
    words = block.record_words()
    assert words[0:6] == [0] * 6 and words[12:24] == [0] * 12
    assert words[7] and words[8:12] == [0] * 4


# Resets

def test_core_reset_example():
    timeline = core_reset(10, 10 + CORE_RESET_CYCLES, 40)
    assert edges_where(timeline, "reset") == list(range(11, 27))
    blocked = [step["edge"] for step in timeline if not step["transfer"]]
    assert blocked == list(range(11, 27))


def test_core_reset_has_no_transfer_into_reset():
    for low_from in range(1, 6):
        for length in range(1, 20):
            timeline = core_reset(low_from, low_from + length, 40)
            assert not any(step["transfer"] and step["reset"] for step in timeline)
            assert timeline[low_from]["transfer"] and not timeline[low_from]["reset"]
            assert timeline[low_from + length + 1]["transfer"]
            assert len(edges_where(timeline, "reset")) == length


def test_csr_reset_example():
    timeline = csr_reset(40, 40 + 2 * CSR_RESET_CYCLES, 60)
    assert edges_where(timeline, "reset") == [42, 44, 46, 48]
    register_edges = [step["edge"] for step in timeline if step["edge"] % 2 == 0]
    blocked = [edge for edge in register_edges if not timeline[edge]["register_transfer"]]
    assert blocked == [42, 44, 46, 48]
    assert [step["edge"] for step in timeline if not step["trigger"]] == list(range(42, 50))
    assert timeline[40]["register_transfer"] and timeline[41]["trigger"]


def test_csr_reset_keeps_triggers_off_the_reset_configuration():
    for low_from in range(2, 10, 2):
        for length in range(1, 6):
            timeline = csr_reset(low_from, low_from + 2 * length, 40)
            reset_edges = edges_where(timeline, "reset")
            assert len(reset_edges) == length
            for step in timeline:
                if step["reset"]:
                    assert not step["register_transfer"] and not step["trigger"]
            # A trigger at the edge after the last reset edge would be safe, but the
            # registered ready costs that edge.
            assert not timeline[reset_edges[-1] + 1]["trigger"]
            assert timeline[reset_edges[-1] + 2]["trigger"]


def test_core_reset_clears_decision_state(memories):
    block = Block(memories)
    block.decide(Trigger(1, 0x3, 0xF).word(), Config())
    assert any(block.record_words()) and block.decision_count == 1
    block.reset_core()
    assert block.record_words() == [0] * 24
    assert (block.last_result, block.decision_count, block.loaded) == (0, 0, 0)
    assert block.memories is memories
    decision = block.decide(Trigger(2, 0x0, 0x1).word(), Config())
    assert decision.status == STATUS_REJECTED


# Committed test cases

def read_case(path):
    lines = path.read_text().splitlines()
    words = [int(line, 16) for line in lines[1:]]
    count = words[0]
    snapshots = [[words[SNAPSHOT_BASE + (k * 256 + t) * 2 + i] << (32 * i) for i in range(2)]
                 for k in range(STATIONS) for t in range(TONE_GROUPS)]
    snapshots = [[sum(snapshots[k * 256 + t]) for t in range(TONE_GROUPS)] for k in range(STATIONS)]
    candidates = [[sum(words[CANDIDATE_BASE + (c * 256 + t) * 4 + i] << (32 * i) for i in range(4))
                   for t in range(TONE_GROUPS)] for c in range(CANDIDATES)]
    decisions = []
    for d in range(count):
        record = words[RECORD_BASE + RECORD_WORDS * d:RECORD_BASE + RECORD_WORDS * (d + 1)]
        config = Config.from_words(record[1:5], record[5], record[6:11])
        decisions.append((record[0], config, record[11], record[12:36]))
    return lines, words, Memories(snapshots, candidates), decisions


@pytest.fixture(scope="module")
def cases():
    return {name: read_case(CASE_DIR / f"{name}.hex") for name in make_cases.CASES}


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_layout(cases, name):
    lines, words, _, decisions = cases[name]
    assert lines[0].startswith("// generated by model/make_cases.py")
    assert all(len(line) == 8 for line in lines[1:])
    assert len(words) == RECORD_BASE + RECORD_WORDS * len(decisions)
    assert 7000 <= len(lines) <= 7500


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_matches_model(cases, name):
    _, _, memories, decisions = cases[name]
    block = Block(memories)
    for trigger_word, config, expected_result, expected_records in decisions:
        decision = block.decide(trigger_word, config)
        assert f"{decision.result:08x}" == f"{expected_result:08x}"
        assert block.record_words() == expected_records


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_generator_reproduces_file(tmp_path, name):
    path = make_cases.write_case(name, tmp_path)
    assert path.read_bytes() == (CASE_DIR / f"{name}.hex").read_bytes()


# What each case must exercise

def replay(case):
    _, _, memories, decisions = case
    block = Block(memories)
    for trigger_word, config, _, _ in decisions:
        decision = block.decide(trigger_word, config)
        yield Trigger.from_word(trigger_word), config, decision, block.records


def test_all_min_saturates_q(cases):
    _, _, memories, decisions = cases["all_min"]
    assert all(row == MINUS_128 for rows in memories.snapshots for row in rows)
    assert all(word == MINUS_128 | MINUS_128 << 64 for rows in memories.candidates for word in rows)
    full = [record for trigger, config, decision, records in replay(cases["all_min"])
            if decision.records and config.ranges[0] == (0, 255)
            for c, record in enumerate(records) if trigger.candidates >> c & 1]
    assert full and all(record.signal == 2 * 256 * 2047 ** 2 for record in full)


def test_round_ties_hit_half_lsb(cases):
    # Random data lands on a tie once in 64 products. The case builds ties into
    # one station in five, so we ask for several times that rate.
    _, _, memories, decisions = cases["round_ties"]
    ties = {("re", True): 0, ("re", False): 0, ("im", True): 0, ("im", False): 0}
    products = 0
    for trigger, config, decision, _ in replay(cases["round_ties"]):
        if decision.records is None:
            continue
        for k in trigger.stations():
            first, last = config.ranges[k]
            for c in trigger.active_candidates():
                for t in range(first, last + 1):
                    for s in range(STREAMS):
                        stream = stream_word(memories.candidates[c][t], s)
                        re, im = project_row(memories.snapshots[k][t], stream)
                        products += 1
                        for part, value in (("re", re), ("im", im)):
                            if value % 64 == 32:
                                ties[(part, value > 0)] += 1
    assert min(ties.values()) >= products // 40, (ties, products)
    smallest = {project_row(memories.snapshots[0][t], stream_word(memories.candidates[0][t], 0))
                for t in range(4)}
    assert smallest == {(32, -32), (-32, 96), (96, -96), (-96, 32)}


def test_select_ties_choose_lower_index(cases):
    chosen = set()
    for trigger, _, decision, records in replay(cases["select_ties"]):
        if decision.status != STATUS_CHOSEN:
            continue
        winner = decision.result >> 8 & 3
        best = LIN[records[winner].code] * records[winner].signal
        for c in trigger.active_candidates():
            if c > winner and records[c].feasible and LIN[records[c].code] * records[c].signal == best:
                chosen.add(winner)
    assert {0, 1} <= chosen


def test_code_edges_reach_both_ends(cases):
    seen = set()
    for trigger, config, decision, records in replay(cases["code_edges"]):
        for c in trigger.active_candidates():
            record = records[c]
            if record.code in (0, 63):
                seen.add((record.code, record.feasible, trigger.neighbours != 0))
            for k in range(NEIGHBOURS):
                product = LIN[record.code] * record.interference[k]
                if trigger.neighbours >> k & 1 and product == config.limits[k] << 16:
                    seen.add(("limit equality", record.code))
            if LIN[record.code] * record.signal == config.threshold << 16:
                seen.add(("threshold equality", record.code))
    assert {(0, True, True), (0, False, True), (63, True, True), (63, True, False)} <= seen
    assert {("limit equality", 0), ("limit equality", 63), ("threshold equality", 0),
            ("threshold equality", 63)} <= seen


def test_none_feasible_fails_both_ways(cases):
    causes = set()
    for trigger, config, decision, records in replay(cases["none_feasible"]):
        if decision.status != STATUS_NONE_FEASIBLE:
            continue
        for c in trigger.active_candidates():
            record = records[c]
            passes = trial_passes(record.code, record.interference, config.limits, trigger.neighbours)
            causes.add("threshold" if passes else "limit")
    statuses = [decision.status for _, _, decision, _ in replay(cases["none_feasible"])]
    assert statuses.count(STATUS_NONE_FEASIBLE) >= 15
    assert causes == {"threshold", "limit"}


def test_range_edges_use_end_tone_groups(cases):
    seen = set()
    for trigger, config, decision, _ in replay(cases["range_edges"]):
        if decision.records is not None:
            seen.update((k == 0, config.ranges[k]) for k in trigger.stations())
    for own in (True, False):
        assert {(own, (0, 0)), (own, (255, 255))} <= seen


def test_rejected_case_covers_each_rule(cases):
    reasons = []
    accepted_with_reversed_range = 0
    for trigger, config, decision, _ in replay(cases["rejected"]):
        if decision.reason:
            reasons.append(decision.reason.split(" ")[0])
        elif any(first > last for first, last in config.ranges):
            accepted_with_reversed_range += 1
    assert {"empty", "station"} == set(reasons)
    assert accepted_with_reversed_range >= 2
    assert cases["rejected"][3][0][2] >> 16 == STATUS_REJECTED


def test_random_b_sets_ignored_trigger_bits(cases):
    assert sum(trigger_word >> 16 != 0 for trigger_word, _, _, _ in cases["random_b"][3]) >= 10
