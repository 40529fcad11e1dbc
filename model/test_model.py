import os
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ixr_model as model

CHIPS = [3, 2, 3, 1, 1, 0, 2, 3, 1, 1, 2, 1, 0, 2, 1, 0,
         0, 1, 2, 2, 2, 0, 2, 0, 0, 0, 3, 0, 2, 0, 3, 0]
CODE = model.code_from_chips(CHIPS)


def point_target(cell, amplitude_i, amplitude_q):
    x = np.zeros((2, model.CELLS), dtype=np.int64)
    for k, chip in enumerate(CHIPS):
        if cell + k < model.CELLS:
            x[:, cell + k] = model.rotate(np.array([[amplitude_i], [amplitude_q]]), chip)[:, 0]
    return x


def sweep_words(count, value=0x00010001):
    return [(value, int(index == 0)) for index in range(count)]


# ENGINE

def test_formats():
    assert model.unpack_samples([0x8000FFFF])[:, 0].tolist() == [-1, -32768]
    assert model.pack_samples(np.array([[-1], [-32768]])) == [0x8000FFFF]
    assert model.code_chips(model.code_from_words(0x0000000E, 0xC0000000))[:2] == [2, 3]
    assert model.code_chips(model.code_from_words(0x0000000E, 0xC0000000))[31] == 3
    assert model.rotate(np.array([[5], [7]]), 1)[:, 0].tolist() == [-7, 5]
    assert model.rotate(np.array([[-32768], [0]]), 2)[:, 0].tolist() == [32768, 0]


def test_point_target_compression():
    x = point_target(100, 3000, -1200)
    y = model.compress(x, CODE)
    assert y[:, 100].tolist() == [96000, -38400]
    assert model.magnitudes(y)[100] == 4200
    cells = model.estimate(y, 4000)
    assert np.flatnonzero(cells[0] | cells[1]).tolist() == [100]
    assert np.array_equal(model.reconvolve(cells, CODE), x)


def test_point_target_refill():
    # floor in the estimate leaves a positive component one step low
    for amplitude, tolerance in (((-3000, -1700), 0), ((3000, 1700), 1)):
        x = point_target(100, *amplitude)
        lane = model.lane_process(x, model.Config(CODE, 1000, 200), [(120, 125)], 16)
        assert lane.gaps == [(120, 156)] and lane.iterations == 32
        assert np.abs(lane.output - x).max() <= tolerance, (amplitude, np.abs(lane.output - x).max())


def test_gap_refill_converges():
    rng = np.random.default_rng(7)
    clean = np.round(rng.normal(0, 8, (2, model.CELLS))).astype(np.int64)
    for cell, amplitude in ((70, (2500, -1500)), (130, (-2000, 3000)), (400, (4000, 0))):
        clean += point_target(cell, *amplitude)
    burst = np.zeros_like(clean)
    burst[:, 110:140] = rng.integers(-12000, 12000, (2, 30))
    lane = model.lane_process(clean + burst, model.Config(CODE, 1200, 200), [(100, 110)], 16, keep_history=True)
    gap = model.interval_mask(lane.gaps)
    errors = [np.sqrt(np.mean((step[:, gap] - clean[:, gap]) ** 2)) for step in lane.history]
    zero_fill = np.sqrt(np.mean(clean[:, gap] ** 2))
    assert errors[-1] < 0.05 * zero_fill, (errors[-1], zero_fill)
    assert errors[-1] <= errors[0]
    assert np.array_equal(lane.output[:, ~gap], (clean + burst)[:, ~gap])


def test_vectorized_matches_scalar():
    rng = np.random.default_rng(11)
    x = rng.integers(-32768, 32768, (2, model.CELLS))
    code = int(rng.integers(0, 1 << 62)) * 4 + 3
    chips = model.code_chips(code)
    factors = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    y = model.compress(x, code)
    cells = rng.integers(-32768, 32768, (2, model.CELLS))
    r = model.reconvolve(cells, code)
    for n in (0, 1, 517, 992, 1000, 1023):
        total = [0, 0]
        for k in range(32):
            if n + k < model.CELLS:
                c, s = factors[(-chips[k]) % 4]
                i, q = int(x[0, n + k]), int(x[1, n + k])
                total[0] += i * c - q * s
                total[1] += i * s + q * c
        assert y[:, n].tolist() == total, n
        total = [0, 0]
        for k in range(32):
            if n - k >= 0:
                c, s = factors[chips[k]]
                i, q = int(cells[0, n - k]), int(cells[1, n - k])
                total[0] += i * c - q * s
                total[1] += i * s + q * c
        assert r[:, n].tolist() == [max(-32768, min(32767, v)) for v in total], n


def test_saturation():
    full = np.full((2, model.CELLS), -32768, dtype=np.int64)
    y = model.compress(full, model.code_from_chips([2] * 32))
    assert y[:, 0].tolist() == [1 << 20, 1 << 20]
    assert model.magnitudes(y)[0] == 65535
    assert model.estimate(y, 0)[:, 0].tolist() == [32767, 32767]
    cells = model.estimate(model.compress(full, 0), 65535)
    assert cells[:, 0].tolist() == [-32768, -32768]
    refill = model.reconvolve(np.full((2, model.CELLS), 32767, dtype=np.int64), 0)
    assert refill[:, 40].tolist() == [32767, 32767]


def test_sweep_end():
    x = np.zeros((2, model.CELLS), dtype=np.int64)
    x[:, 1023] = [100, 0]
    y = model.compress(x, model.code_from_chips([0] * 31 + [1]))
    assert y[:, 1023].tolist() == [100, 0]
    assert y[:, 992].tolist() == [0, -100]
    assert y[:, 991].tolist() == [0, 0]


# CAP AND GAP

def test_cap_admission():
    assert model.cap_blocks_for(16) == 32 and model.cap_blocks_for(12) == 43 and model.cap_blocks_for(24) == 22
    assert model.widen([(0, 3), (1000, 1010)]) == [(0, 34), (1000, 1023)]
    gaps = [(0, 255), (300, 555), (600, 615)]
    assert model.admit(gaps, 16) == ([(0, 255), (300, 555)], [(600, 615)], 32)
    gaps = [(0, 255), (300, 571), (600, 615)]
    assert model.admit(gaps, 16) == ([(0, 255)], [(300, 571), (600, 615)], 16)
    assert model.admit([(0, 600)], 16) == ([], [(0, 600)], 0)


def test_beyond_cap_reads_zero():
    x = np.full((2, model.CELLS), 1000, dtype=np.int64)
    lane = model.lane_process(x, model.Config(CODE, 1200, 200), [(100, 700)], 16)
    assert lane.iterations == 0 and len(lane.beyond) == 1
    assert not lane.output[:, 100:732].any()
    assert (lane.output[:, :100] == 1000).all() and (lane.output[:, 732:] == 1000).all()


# DETECTOR

def test_median_and_flags():
    a, b, c = np.array([1, 5, 9, 4]), np.array([2, 5, 1, 4]), np.array([3, 0, 5, 9])
    assert model.median3(a, b, c).tolist() == [2, 5, 5, 4]
    zero = np.zeros(model.CELLS, dtype=np.int64)
    mags = zero.copy()
    mags[10] = 65535
    mags[20] = 301
    assert not model.flagged_cells([zero] * 3, mags, 0xFFFF).any()
    assert np.flatnonzero(model.flagged_cells([zero] * 3, mags, 0xFFFE)).tolist() == [10]
    assert np.flatnonzero(model.flagged_cells([zero] * 3, mags, 300)).tolist() == [10, 20]


def test_ninth_run_merge():
    runs = [(start, start + 3) for start in range(40, 360, 40)] + [(900, 903)]
    held = model.build_intervals(runs)
    assert held == [(40, 83)] + runs[2:], held

    runs = [(0, 1), (10, 11), (30, 31), (40, 41), (60, 61), (80, 81), (100, 101), (120, 121), (124, 125)]
    assert model.build_intervals(runs) == runs[:7] + [(120, 125)]

    runs = [(0, 1), (20, 21), (30, 31), (40, 41), (44, 45), (60, 61), (80, 81), (100, 101), (110, 111)]
    assert model.build_intervals(runs) == runs[:3] + [(40, 45)] + runs[5:]

    runs = [(start, start + 1) for start in range(0, 1000, 50)]
    assert len(model.build_intervals(runs)) == 8


def test_interval_words():
    assert model.interval_words([]) == [0]
    assert model.interval_words([(5, 1023)]) == [0x83FF0005]
    assert model.intervals_from_words([0x83FF0005, 0]) == [(5, 1023)]


def test_history_restart():
    detector = model.Detector()
    mags = np.zeros(model.CELLS, dtype=np.int64)
    ridge = mags.copy()
    ridge[500:510] = 1000
    assert [detector.process(ridge, 100) for _ in range(3)] == [[], [], []]
    assert detector.process(mags, 100) == []
    assert detector.process(ridge, 100) == []
    detector.process(mags, 100)
    assert detector.process(ridge, 100) == [(500, 509)]
    detector.restart()
    assert [detector.process(ridge, 100) for _ in range(3)] == [[], [], []]
    assert detector.sweep == 10


# DISPATCHER

def test_policing():
    unit = model.Unit()
    words = [(0x11, 0)] * 5
    words += sweep_words(1024)
    words += sweep_words(10, 0x00020002)
    words += sweep_words(1030, 0x00030003)
    words += sweep_words(1030, 0x00040004)
    unit.run(words)
    assert len(unit.vid) == 3 * 1024 and unit.sweeps_out == 3
    assert unit.vid[1024:1034] == [0x00020002] * 10 and unit.vid[1034:2048] == [0] * 1014
    assert unit.vid[2048:] == [0x00040004] * 1024
    assert unit.status == unit.STATUS_HEADLESS | unit.STATUS_SHORT | unit.STATUS_LONG
    assert [record.events for record in unit.records] == [1, 2, 1 | 4]
    assert unit.sof_records == [0, 1, -1, 2]


def test_early_sof_is_dropped():
    # The sof that ends a short sweep starts nothing, and the words after it are
    # headless up to the next sof.
    unit = model.Unit()
    unit.run(sweep_words(300, 0x00010001) + sweep_words(1024, 0x00020002) + sweep_words(1024, 0x00030003))
    assert unit.sweeps_out == 2
    assert unit.vid[:300] == [0x00010001] * 300 and unit.vid[300:1024] == [0] * 724
    assert unit.vid[1024:] == [0x00030003] * 1024
    assert unit.status == unit.STATUS_SHORT | unit.STATUS_HEADLESS
    assert [record.events for record in unit.records] == [unit.STATUS_SHORT, unit.STATUS_HEADLESS]
    assert unit.sof_records == [0, -1, 1]


def test_sof_after_early_sof():
    # A sof straight after the dropped one starts the next sweep, with no headless word.
    unit = model.Unit()
    unit.run(sweep_words(5, 0x00010001) + [(0x00070007, 1)] + sweep_words(1024, 0x00020002))
    assert unit.sweeps_out == 2 and unit.vid[1024:] == [0x00020002] * 1024
    assert unit.status == unit.STATUS_SHORT
    assert unit.sof_records == [0, -1, 1]


def test_configuration_of_dropped_sof():
    # A configuration committed for a dropped sof reaches no sweep.
    unit = model.Unit()
    configs = [model.Config(CODE, 100, 200), model.Config(0, 300, 400), model.Config(0, 500, 600)]
    unit.run(sweep_words(20) + sweep_words(1024) + sweep_words(1024), configs)
    assert [record.config.header()[0] for record in unit.records] == [0x00C80064, 0x025801F4]


def test_part_loaded_sweep_waits():
    unit = model.Unit()
    unit.run(sweep_words(1024) + sweep_words(600))
    assert unit.sweeps_out == 1 and unit.status == 0
    unit.bist()
    assert unit.sweeps_out == 2 and unit.status == unit.STATUS_SHORT
    assert unit.vid[1024 + 600:] == [0] * 424


def test_configuration_per_sweep():
    unit = model.Unit()
    configs = [model.Config(CODE, 100, 200), model.Config(0, 300, 400)]
    unit.run(sweep_words(1024) * 2, configs)
    assert unit.records[0].config.header() == [0x00C80064, CODE & 0xFFFFFFFF, CODE >> 32]
    assert unit.records[1].config.header() == [0x0190012C, 0, 0]


def test_restart_after_reset_code():
    unit = model.Unit()
    first = model.Config(CODE, 100, 200)
    second = model.Config(CODE ^ 0x5, 100, 200)
    configs = [model.Config()] * 3 + [first, first, second, model.Config(CODE ^ 0x5, 100, 300),
                                      model.Config(), first]
    counts = []
    for config in configs:
        unit.run(sweep_words(1024), config)
        counts.append(unit.detector.count)
    assert counts == [1, 2, 3, 1, 2, 3, 3, 3, 1], counts


def test_speed():
    rng = np.random.default_rng(3)
    x = rng.integers(-2000, 2000, (2, model.CELLS))
    intervals = [(start, start + 60) for start in range(0, 1000, 130)]
    start = time.perf_counter()
    lane = model.lane_process(x, model.Config(CODE, 1200, 200), intervals, 16)
    assert lane.iterations == 32
    assert time.perf_counter() - start < 1.0


# RUNNER

def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS " + name)
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
    print("{} passed, {} failed".format(len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
