"""Bit-exact reference model of one Cloister-SRP decision."""

from dataclasses import dataclass, field

from power_table import LIN

STATIONS = 5
NEIGHBOURS = 4
CANDIDATES = 4
STREAMS = 2
ANTENNAS = 4
TONE_GROUPS = 256
LANE_COUNTS = (1, 2, 4)

SUM_MAX = (1 << 32) - 1
SAMPLE_MIN = -(1 << 11)
SAMPLE_MAX = (1 << 11) - 1
ALL_LOADED = (1 << (STATIONS + CANDIDATES)) - 1

STATUS_CHOSEN = 0
STATUS_NONE_FEASIBLE = 1
STATUS_REJECTED = 2


# Field helpers

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def antennas(word):
    """Split a 64-bit station row or stream word into (I, Q) per antenna."""
    return [(signed8(word >> (16 * a)), signed8(word >> (16 * a + 8)))
            for a in range(ANTENNAS)]


def pack_antennas(pairs):
    word = 0
    for a, (real, imaginary) in enumerate(pairs):
        word |= (real & 0xFF) << (16 * a)
        word |= (imaginary & 0xFF) << (16 * a + 8)
    return word


def stream_word(candidate_word, stream):
    return (candidate_word >> (64 * stream)) & ((1 << 64) - 1)


def pack_candidate(stream_words):
    return stream_words[0] | (stream_words[1] << 64)


def saturate(value, low, high):
    return max(low, min(high, value))


def add_sat32(a, b):
    return min(a + b, SUM_MAX)


# Projection

def project_row(row, stream):
    """Exact complex dot product of a station row with one stream, as (re, im)."""
    re = 0
    im = 0
    for (h_real, h_imag), (w_real, w_imag) in zip(antennas(row), antennas(stream)):
        re += h_real * w_real - h_imag * w_imag
        im += h_real * w_imag + h_imag * w_real
    return re, im


def round_shift(value):
    # Python's >> floors, so adding half an LSB first rounds ties toward +inf.
    return (value + 32) >> 6


def reduce_sample(value):
    return saturate(round_shift(value), SAMPLE_MIN, SAMPLE_MAX)


def project_sample(row, stream):
    re, im = project_row(row, stream)
    return reduce_sample(re), reduce_sample(im)


def energy(row, stream):
    i, q = project_sample(row, stream)
    return i * i + q * q


def accumulate(energies):
    total = 0
    for value in energies:
        total = add_sat32(total, value)
    return total


def stream_sum(rows, streams, first, last):
    """Saturating sum of one stream's energy over tone groups first..last."""
    return accumulate(energy(rows[t], streams[t]) for t in range(first, last + 1))


def station_sum(stream_sums):
    return add_sat32(stream_sums[0], stream_sums[1])


# Power control

def trial_passes(code, interference, limits, neighbours):
    for k in range(NEIGHBOURS):
        if neighbours >> k & 1 and LIN[code] * interference[k] > limits[k] << 16:
            return False
    return True


def power_search(interference, limits, neighbours):
    """Six-step bisection from the top bit down; a search with no pass ends at 0."""
    code = 0
    for bit in range(5, -1, -1):
        trial = code | 1 << bit
        if trial_passes(trial, interference, limits, neighbours):
            code = trial
    return code


def final_check(code, signal, interference, limits, threshold, neighbours):
    return (trial_passes(code, interference, limits, neighbours)
            and LIN[code] * signal >= threshold << 16)


def score(code, signal):
    return LIN[code] * signal


def select(outcomes):
    """Pick the feasible candidate with the largest score, lower index on a tie.

    outcomes holds (candidate, code, feasible, score) for the active candidates.
    """
    best = None
    for candidate, code, feasible, value in sorted(outcomes):
        if feasible and (best is None or value > best[2]):
            best = (candidate, code, value)
    return best


# Trigger, configuration and records

@dataclass(frozen=True)
class Trigger:
    tag: int
    neighbours: int
    candidates: int

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFF, word >> 8 & 0xF, word >> 12 & 0xF)

    def word(self):
        return self.tag | self.neighbours << 8 | self.candidates << 12

    def stations(self):
        return [0] + [k for k in range(1, STATIONS) if self.neighbours >> (k - 1) & 1]

    def active_candidates(self):
        return [c for c in range(CANDIDATES) if self.candidates >> c & 1]


@dataclass
class Config:
    limits: list = field(default_factory=lambda: [SUM_MAX] * NEIGHBOURS)
    threshold: int = 0
    ranges: list = field(default_factory=lambda: [(0, TONE_GROUPS - 1)] * STATIONS)

    @classmethod
    def from_words(cls, limit_words, threshold_word, range_words):
        ranges = [(word & 0xFF, word >> 8 & 0xFF) for word in range_words]
        return cls(list(limit_words), threshold_word, ranges)

    def range_words(self):
        return [first | last << 8 for first, last in self.ranges]


@dataclass
class Record:
    code: int = 0
    feasible: bool = False
    signal: int = 0
    interference: list = field(default_factory=lambda: [0] * NEIGHBOURS)

    def result_register(self):
        return self.code | int(self.feasible) << 8

    def words(self):
        return [self.result_register(), self.signal] + list(self.interference)


def result_word(tag, status, candidate=0, code=0, feasible=0):
    if status != STATUS_CHOSEN:
        candidate = 0
        code = 0
    # A rejected trigger leaves the previous records in place, so its mask is 0.
    if status == STATUS_REJECTED:
        feasible = 0
    return tag | candidate << 8 | code << 10 | status << 16 | (feasible & 0xF) << 18


def feasible_mask(records):
    return sum(1 << c for c, record in enumerate(records) if record.feasible)


def rejection(trigger, config, loaded=ALL_LOADED):
    """Return why a trigger is rejected, or None when it runs."""
    if trigger.candidates == 0:
        return "empty candidate mask"
    for k in trigger.stations():
        if not loaded >> k & 1:
            return f"station {k} not loaded"
    for c in trigger.active_candidates():
        if not loaded >> (STATIONS + c) & 1:
            return f"candidate {c} not loaded"
    for k in trigger.stations():
        first, last = config.ranges[k]
        if first > last:
            return f"station {k} range {first} > {last}"
    return None


def decision_cycle_bound(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"unsupported lane count {lanes}")
    return STATIONS * TONE_GROUPS * CANDIDATES * STREAMS // lanes + 300


# Memories

class Memories:
    """Snapshot and candidate images with energies cached per station and stream."""

    def __init__(self, snapshots, candidates):
        self.snapshots = [list(rows) for rows in snapshots]
        self.candidates = [list(rows) for rows in candidates]
        self._prefix = {}

    def _prefix_sums(self, k, c, s):
        key = (k, c, s)
        if key not in self._prefix:
            rows = self.snapshots[k]
            streams = [stream_word(word, s) for word in self.candidates[c]]
            running = [0]
            for t in range(TONE_GROUPS):
                running.append(running[-1] + energy(rows[t], streams[t]))
            self._prefix[key] = running
        return self._prefix[key]

    def stream_sum(self, k, c, s, first, last):
        # Energies are never negative, so one clamp at the end gives the same
        # total as saturating on every add.
        running = self._prefix_sums(k, c, s)
        return min(running[last + 1] - running[first], SUM_MAX)

    def station_sum(self, k, c, first, last):
        return station_sum([self.stream_sum(k, c, s, first, last) for s in range(STREAMS)])


# Decision

@dataclass
class Decision:
    status: int
    result: int
    records: list = None
    reason: str = None


def decide(memories, trigger_word, config, loaded=ALL_LOADED):
    """Run one decision; records is None when the trigger is rejected."""
    trigger = Trigger.from_word(trigger_word)
    reason = rejection(trigger, config, loaded)
    if reason is not None:
        return Decision(STATUS_REJECTED, result_word(trigger.tag, STATUS_REJECTED), None, reason)

    records = [Record() for _ in range(CANDIDATES)]
    outcomes = []
    for c in trigger.active_candidates():
        record = records[c]
        for k in trigger.stations():
            first, last = config.ranges[k]
            total = memories.station_sum(k, c, first, last)
            if k == 0:
                record.signal = total
            else:
                record.interference[k - 1] = total

        record.code = power_search(record.interference, config.limits, trigger.neighbours)
        record.feasible = final_check(record.code, record.signal, record.interference,
                                      config.limits, config.threshold, trigger.neighbours)
        outcomes.append((c, record.code, record.feasible, score(record.code, record.signal)))

    best = select(outcomes)
    mask = feasible_mask(records)
    if best is None:
        return Decision(STATUS_NONE_FEASIBLE,
                        result_word(trigger.tag, STATUS_NONE_FEASIBLE, feasible=mask), records)
    candidate, code, _ = best
    return Decision(STATUS_CHOSEN,
                    result_word(trigger.tag, STATUS_CHOSEN, candidate, code, mask), records)


class Block:
    """Decision state seen at the registers: records and the last result word."""

    def __init__(self, memories, loaded=ALL_LOADED):
        self.memories = memories
        self.loaded = loaded
        self.records = [Record() for _ in range(CANDIDATES)]
        self.last_result = 0
        self.decision_count = 0

    def decide(self, trigger_word, config):
        decision = decide(self.memories, trigger_word, config, self.loaded)
        if decision.records is not None:
            self.records = decision.records
        self.last_result = decision.result
        self.decision_count = (self.decision_count + 1) & 0xFF
        return decision

    def record_words(self):
        return [word for record in self.records for word in record.words()]

    def reset_core(self):
        """rst_n: SRAM contents stay, and no memory is loaded."""
        self.loaded = 0
        self.records = [Record() for _ in range(CANDIDATES)]
        self.last_result = 0
        self.decision_count = 0


# Resets

CORE_RESET_CYCLES = 16
CSR_RESET_CYCLES = 4


def core_reset(low_from, high_from, edges):
    """Edge by edge view of rst_n sampled low at edges low_from to high_from - 1.

    Returns, for each edge, whether a trigger, beat or result can complete there
    and whether the clk logic takes its reset there. The ready registers sample the
    port, and the logic takes a copy registered at the port.
    """
    copy = 1
    ready = 1
    timeline = []
    for edge in range(edges):
        port = 0 if low_from <= edge < high_from else 1
        timeline.append({"edge": edge, "transfer": bool(ready), "reset": not copy})
        copy = port
        ready = port
    return timeline


def csr_reset(low_from, high_from, edges):
    """Edge by edge view of rst_csr_n sampled low at the clk_csr edges low_from to
    high_from - 2, counted in clk edges with clk_csr edges on the even ones.

    Returns, for each clk edge, whether an AXI4-Lite transfer or a trigger can
    complete there and whether the configuration takes its reset there.
    """
    copy = 1
    handshake_ready = 1
    trigger_ready = 1
    timeline = []
    for edge in range(edges):
        csr_edge = edge % 2 == 0
        port = 0 if low_from <= edge < high_from else 1
        timeline.append({"edge": edge, "register_transfer": csr_edge and bool(handshake_ready),
                         "trigger": bool(trigger_ready), "reset": csr_edge and not copy})
        trigger_ready = copy
        if csr_edge:
            copy = port
            handshake_ready = port
    return timeline


def edges_where(timeline, key):
    return [step["edge"] for step in timeline if step[key]]
