import os
import re
from dataclasses import dataclass, field

import numpy as np

# SIZES
CELLS = 1024
WORDS = 512
CODE_LENGTH = 32
MAX_INTERVALS = 8
ACC_WIDTH = 22


def package_accumulators():
    # The RTL package holds the one value of P that the design is built with.
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ixr_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+ACCUMULATORS\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise RuntimeError("ACCUMULATORS not found in " + path)
    return int(match.group(1))


DEFAULT_ACCUMULATORS = package_accumulators()


def iterations_for(accumulators):
    return 2 * accumulators


def cap_blocks_for(accumulators):
    return -(-WORDS // accumulators)


# NUMBER FORMATS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(values):
    return np.clip(values, -32768, 32767)


def code_chips(code):
    return [(code >> (2 * k)) & 3 for k in range(CODE_LENGTH)]


def code_from_words(code_lo, code_hi):
    return (code_lo & 0xFFFFFFFF) | ((code_hi & 0xFFFFFFFF) << 32)


def code_from_chips(chips):
    code = 0
    for k, chip in enumerate(chips):
        code |= (chip & 3) << (2 * k)
    return code


def unpack_samples(words):
    """32-bit words {Q, I} to a (2, n) int64 array of I and Q."""
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    i = words & 0xFFFF
    q = (words >> 16) & 0xFFFF
    i = np.where(i >= 0x8000, i - 0x10000, i)
    q = np.where(q >= 0x8000, q - 0x10000, q)
    return np.stack([i, q]).astype(np.int64)


def pack_samples(samples):
    i = samples[0].astype(np.int64) & 0xFFFF
    q = samples[1].astype(np.int64) & 0xFFFF
    return [int(word) for word in (q << 16) | i]


def rotate(samples, r):
    """Multiply by j**r, component-wise on a (2, n) array."""
    i, q = samples[0], samples[1]
    r &= 3
    if r == 0:
        return np.stack([i, q])
    if r == 1:
        return np.stack([-q, i])
    if r == 2:
        return np.stack([-i, -q])
    return np.stack([q, -i])


def check_accumulator(values):
    limit = 1 << (ACC_WIDTH - 1)
    assert values.min() >= -limit and values.max() < limit, "accumulator overflow"


# ENGINE

def compress(samples, code):
    """Matched filter: y[n] = sum_k x[n+k] * j**(-c_k), x beyond cell 1023 is zero."""
    padded = np.zeros((2, CELLS + CODE_LENGTH - 1), dtype=np.int64)
    padded[:, :CELLS] = samples
    y = np.zeros((2, CELLS), dtype=np.int64)
    for k, chip in enumerate(code_chips(code)):
        y += rotate(padded[:, k:k + CELLS], -chip)
    check_accumulator(y)
    return y


def magnitudes(y):
    return np.minimum(65535, (np.abs(y[0]) + np.abs(y[1])) >> 5)


def estimate(y, target_threshold):
    """Scaled estimate, with cells at or below the target threshold set to zero."""
    e = sat16(y >> 5)
    keep = (np.abs(e[0]) + np.abs(e[1])) > target_threshold
    return np.where(keep, e, 0)


def reconvolve(estimate_cells, code, samples=None):
    """Refill value r[m] = sat16(sum_k T[m-k] * j**c_k), T before cell 0 is zero."""
    padded = np.zeros((2, CELLS + CODE_LENGTH - 1), dtype=np.int64)
    padded[:, CODE_LENGTH - 1:] = estimate_cells
    r = np.zeros((2, CELLS), dtype=np.int64)
    for k, chip in enumerate(code_chips(code)):
        start = CODE_LENGTH - 1 - k
        r += rotate(padded[:, start:start + CELLS], chip)
    check_accumulator(r)
    r = sat16(r)
    if samples is None:
        return r
    return r[:, samples]


# DETECTOR

def median3(a, b, c):
    return np.maximum(np.minimum(a, b), np.minimum(np.maximum(a, b), c))


def flagged_cells(history, mags, ridge_threshold):
    """history holds the three other slots; a cell is flagged above median + threshold."""
    h1, h2, h3 = (np.asarray(h, dtype=np.int64) for h in history)
    limit = median3(h1, h2, h3) + int(ridge_threshold)
    return np.asarray(mags, dtype=np.int64) > limit


def runs(flags):
    """Runs of flagged cells as (start, end) in cell order."""
    result = []
    start = None
    for n, flag in enumerate(flags):
        if flag and start is None:
            start = n
        elif not flag and start is not None:
            result.append((start, n - 1))
            start = None
    if start is not None:
        result.append((start, len(flags) - 1))
    return result


def build_intervals(run_list):
    """Keep at most eight intervals, merging the closest neighbours when a ninth run starts."""
    held = []
    for run in run_list:
        held.append(run)
        if len(held) <= MAX_INTERVALS:
            continue

        # the first pair wins a tie
        gaps = [held[i + 1][0] - held[i][1] - 1 for i in range(MAX_INTERVALS)]
        pair = gaps.index(min(gaps))
        merged = (held[pair][0], held[pair + 1][1])
        held = held[:pair] + [merged] + held[pair + 2:]
    return held


def detect(history, mags, ridge_threshold):
    return build_intervals(runs(flagged_cells(history, mags, ridge_threshold)))


def interval_words(intervals):
    if not intervals:
        return [0]
    return [(1 << 31) | (end << 16) | start for start, end in intervals]


def intervals_from_words(words):
    return [(word & 0x3FF, (word >> 16) & 0x3FF) for word in words if word >> 31]


class Detector:
    """History ring of four slots and the interval builder."""

    def __init__(self):
        self.slots = [np.zeros(CELLS, dtype=np.int64) for _ in range(4)]
        self.sweep = 0
        self.count = 0

    def restart(self):
        self.count = 0

    def process(self, mags, ridge_threshold):
        slot = self.sweep % 4
        history = [self.slots[(slot + offset) % 4] for offset in (1, 2, 3)]
        intervals = detect(history, mags, ridge_threshold) if self.count == 3 else []
        self.slots[slot] = np.asarray(mags, dtype=np.int64).copy()
        self.sweep += 1
        self.count = min(3, self.count + 1)
        return intervals


# LANE

@dataclass
class Config:
    code: int = 0
    target_threshold: int = 0x0100
    ridge_threshold: int = 0xFFFF

    @property
    def code_lo(self):
        return self.code & 0xFFFFFFFF

    @property
    def code_hi(self):
        return self.code >> 32

    @property
    def thresholds(self):
        return ((self.ridge_threshold & 0xFFFF) << 16) | (self.target_threshold & 0xFFFF)

    def header(self):
        return [self.thresholds, self.code_lo, self.code_hi]

    @classmethod
    def from_header(cls, header):
        h0, h1, h2 = header
        return cls(code_from_words(h1, h2), h0 & 0xFFFF, (h0 >> 16) & 0xFFFF)


def widen(intervals):
    return [(start, min(CELLS - 1, end + CODE_LENGTH - 1)) for start, end in intervals]


def admit(gaps, accumulators):
    """Split widened intervals into admitted ones and those beyond the cap."""
    cap = cap_blocks_for(accumulators)
    total = 0
    admitted = []
    for index, (start, end) in enumerate(gaps):
        blocks = -(-(end - start + 1) // accumulators)
        if total + blocks > cap:
            return admitted, gaps[index:], total
        total += blocks
        admitted.append((start, end))
    return admitted, [], total


def interval_mask(intervals):
    mask = np.zeros(CELLS, dtype=bool)
    for start, end in intervals:
        mask[start:end + 1] = True
    return mask


@dataclass
class LaneResult:
    magnitudes: np.ndarray
    intervals: list
    gaps: list
    admitted: list
    beyond: list
    blocks: int
    iterations: int
    output: np.ndarray
    history: list = field(default_factory=list)

    def magnitude_words(self):
        mags = self.magnitudes
        return [int(mags[2 * k] | (mags[2 * k + 1] << 16)) for k in range(WORDS)]

    def output_words(self):
        return pack_samples(self.output)


def first_compression(samples, config):
    return magnitudes(compress(samples, config.code))


def refill(samples, config, intervals, accumulators=DEFAULT_ACCUMULATORS, keep_history=False):
    gaps = widen(intervals)
    admitted, beyond, blocks = admit(gaps, accumulators)
    in_gap = interval_mask(gaps)
    in_admitted = interval_mask(admitted)
    iterations = iterations_for(accumulators) if admitted else 0

    # reconstructed SRAM, read only after the first iteration has written it
    reconstructed = np.zeros((2, CELLS), dtype=np.int64)
    history = []
    for iteration in range(iterations):
        x = np.where(in_gap, 0, samples)
        if iteration > 0:
            x = np.where(in_admitted, reconstructed, x)
        cells = estimate(compress(x, config.code), config.target_threshold)
        refilled = reconvolve(cells, config.code)
        reconstructed = np.where(in_admitted, refilled, reconstructed)
        if keep_history:
            history.append(reconstructed.copy())

    output = np.where(in_gap, 0, samples)
    if iterations:
        output = np.where(in_admitted, reconstructed, output)
    return gaps, admitted, beyond, blocks, iterations, output, history


def lane_process(samples, header, intervals, accumulators=DEFAULT_ACCUMULATORS, keep_history=False):
    """One sweep through a lane: samples (2, 1024), header H0..H2, detector intervals."""
    config = header if isinstance(header, Config) else Config.from_header(header)
    mags = first_compression(samples, config)
    gaps, admitted, beyond, blocks, iterations, output, history = refill(
        samples, config, intervals, accumulators, keep_history)
    return LaneResult(mags, list(intervals), gaps, admitted, beyond, blocks, iterations, output, history)


# UNIT

@dataclass
class SweepRecord:
    number: int
    config: Config
    samples: np.ndarray
    events: int
    lane: LaneResult = None
    list_words: list = field(default_factory=list)


class Unit:
    """Dispatcher, lanes, detector and collector, processing sweeps in arrival order."""

    STATUS_HEADLESS = 1
    STATUS_SHORT = 2
    STATUS_LONG = 4
    STATUS_BEYOND_CAP = 8

    def __init__(self, accumulators=DEFAULT_ACCUMULATORS):
        self.accumulators = accumulators
        self.status = 0
        self.cap_count = 0
        self.sweeps_out = 0
        self.iterations_last = 0
        self.config = Config()
        self.records = []
        self.vid = []
        self.sof_records = []
        self.core_reset()

    def core_reset(self):
        self.detector = Detector()
        self.code_real_last = False
        self.sweep_number = 0
        self.loading = None
        self.seen_sof = False
        self.headless_events = 0

    def commit(self, config):
        self.config = config

    # DISPATCHER

    def push(self, data, sof):
        """One word taken at rx. sof_records gets the record number of each sof, or -1."""
        # An early sof ends the sweep short and is dropped itself, because the next
        # sweep cannot start while the short one is padded and detected. Words up to
        # the next sof are then headless.
        if sof and self.loading is not None:
            self._pad()
            self.seen_sof = False
            self.sof_records.append(-1)
            return
        if sof:
            self.sof_records.append(self.sweep_number)
            self.seen_sof = True
            self.loading = []
            self.loading_config = self.config
            self.loading_events = self.headless_events
            self.headless_events = 0
        if not self.seen_sof:
            self.status |= self.STATUS_HEADLESS
            self.headless_events |= self.STATUS_HEADLESS
            return
        if self.loading is None:
            self.status |= self.STATUS_LONG
            self.records[-1].events |= self.STATUS_LONG
            return
        self.loading.append(data & 0xFFFFFFFF)
        if len(self.loading) == CELLS:
            self._dispatch()

    def bist(self):
        """A BIST request pads a part-loaded sweep and restarts the history count."""
        if self.loading is not None:
            self._pad()
        self.detector.restart()

    def _pad(self):
        self.status |= self.STATUS_SHORT
        self.loading_events |= self.STATUS_SHORT
        self.loading += [0] * (CELLS - len(self.loading))
        self._dispatch()

    def _dispatch(self):
        record = SweepRecord(self.sweep_number, self.loading_config,
                             unpack_samples(self.loading), self.loading_events)
        # From release 1.1: the first sweep with a code that is not all zeros after a
        # sweep under the all-zero reset code restarts the history count.
        code_real = record.config.code != 0
        if code_real and not self.code_real_last:
            self.detector.restart()
        self.code_real_last = code_real
        self.loading = None
        self.sweep_number += 1
        self._process(record)

    # LANE, DETECTOR, COLLECTOR

    def _process(self, record):
        config = record.config
        mags = first_compression(record.samples, config)
        intervals = self.detector.process(mags, config.ridge_threshold)
        record.list_words = interval_words(intervals)
        record.lane = lane_process(record.samples, config, intervals, self.accumulators)
        if record.lane.beyond:
            self.status |= self.STATUS_BEYOND_CAP
            self.cap_count = min(0xFFFF, self.cap_count + len(record.lane.beyond))
        if record.lane.iterations:
            self.iterations_last = record.lane.iterations
        self.records.append(record)
        self.vid.extend(record.lane.output_words())
        self.sweeps_out = (self.sweeps_out + 1) & 0xFFFF

    def run(self, rx_words, configs=None):
        """rx_words: (data, sof) pairs; configs: one Config, or one per sweep in order of sof."""
        started = 0
        for data, sof in rx_words:
            if sof and configs is not None:
                if isinstance(configs, Config):
                    self.commit(configs)
                else:
                    self.commit(configs[min(started, len(configs) - 1)])
                started += 1
            self.push(data, sof)
        return self.vid
