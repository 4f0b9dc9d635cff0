"""Checks of the reference model's own properties."""

import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

import make_cases
import pwlc_model as model

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"


def random_table(rng: random.Random) -> model.Table:
    table = model.Table()
    for phase in range(4):
        for row in range(model.ROWS):
            for col in range(model.COLUMNS):
                table.point_write(phase, row, col, rng.getrandbits(16))
    return table


def point(table, phase, row, col):
    return model.unpack_point(table.point_read(phase, row, col))


def exact_y(x, offset, gain):
    value = 4 * x + offset + Fraction(gain * x, 1024)
    return model.saturate(math.floor(value + Fraction(1, 2)), 14)


# index

@pytest.mark.parametrize("frac", [5, 6, 7, 8])
def test_index_ranges(frac):
    rows, cols = set(), set()
    for x in range(-2048, 2048, 7):
        for previous in (-2048, -1000, -1, 0, 1, 999, 2047, x):
            idx = model.index(x, previous, frac)
            assert 0 <= idx.fa < 1 << frac
            assert 0 <= idx.fs < 1 << frac
            rows.add(idx.row)
            cols.add(idx.col)
    assert rows == set(range(32))
    assert cols == set(range(16))


def test_index_example():
    idx = model.index(37, -1100, 7)
    assert (idx.row, idx.col, idx.fa, idx.fs) == (16, 10, 37, 28)


# table layout

def test_fill_and_reads():
    table = model.Table(model.pack_point(-6, 4))
    assert set(table.words()) == {0x04FA04FA}
    assert table.point_read(2, 31, 15) == 0x04FA
    assert table.word_read(3, 0, 0) == 0x04FA04FA


def test_point_write_places_every_copy():
    table = model.Table()
    table.point_write(1, 7, 0, 0x1111)
    table.point_write(1, 7, 5, 0x2222)
    table.point_write(1, 7, 15, 0x3333)
    odd = table.macros[2 * 1 + 1]
    base = 16 * 3
    assert odd[base + 0] == 0x00001111
    assert odd[base + 4] == 0x22220000
    assert odd[base + 5] == 0x00002222
    assert odd[base + 14] == 0x33330000
    assert odd[base + 15] == 0x33333333
    assert table.word_read(1, 7, 15) == 0x33333333
    assert sum(1 for word in table.words() if word) == 5


def test_copies_equal_after_writes_and_updates():
    rng = random.Random(5)
    table = random_table(rng)
    for _ in range(3000):
        phase, row, col = rng.randrange(4), rng.randrange(32), rng.randrange(16)
        if rng.random() < 0.3:
            table.point_write(phase, row, col, rng.getrandbits(16))
        else:
            corners = {(0, 0), (0, 1), (1, 0), (1, 1)}
            if row == 31:
                corners -= {(1, 0), (1, 1)}
            if col == 15:
                corners -= {(0, 1), (1, 1)}
            deltas = {c: (rng.randint(-256, 255), rng.randint(-256, 255)) for c in corners}
            model.apply_update(table, phase, row, col, deltas)
    assert table.copies_equal()


def test_copies_equal_after_calibration_run():
    rng = random.Random(9)
    settings = model.Settings(freq=0x12345678, ampl=6000, settle=0, cal_en=True, tbl_en=True, mu_shift=0, kp_shift=8)
    core = model.Pwlc(settings, random_table(rng))
    cycles = [tuple(rng.randint(-2048, 2047) for _ in range(4)) for _ in range(1200)]
    core.run(cycles)
    core.drain()
    updated = [s for s in core.samples if s.deltas]
    assert {s.idx.row for s in updated} >= {0, 31}
    assert {s.idx.col for s in updated} >= {0, 15}
    assert core.table.copies_equal()


def test_update_slots_and_copies():
    table = model.Table()
    writes = model.update_writes(table, 0, 4, 14, {(0, 0): (1, 2), (0, 1): (3, 4), (1, 0): (5, 6), (1, 1): (7, 8)})
    assert [(slot, row, col) for slot, row, col, _ in writes] == [
        (0, 4, 13), (0, 5, 13), (1, 4, 14), (1, 5, 14), (2, 4, 15), (2, 5, 15)
    ]
    words = {(row, col): word for _, row, col, word in writes}
    assert words[(4, 13)] == 0x02010000
    assert words[(4, 14)] == 0x04030201
    assert words[(4, 15)] == 0x04030403

    corner = model.update_writes(table, 2, 31, 15, {(0, 0): (-1, -1)})
    assert [(slot, row, col, word) for slot, row, col, word in corner] == [
        (0, 31, 14, 0xFFFF0000), (1, 31, 15, 0xFFFFFFFF)
    ]
    first = model.update_writes(table, 2, 0, 0, {(0, 0): (1, 0), (0, 1): (0, 1), (1, 0): (2, 0), (1, 1): (0, 2)})
    assert [(slot, row, col) for slot, row, col, _ in first] == [(1, 0, 0), (1, 1, 0), (2, 0, 1), (2, 1, 1)]


def test_update_saturates_points():
    table = model.Table(model.pack_point(120, -120))
    model.apply_update(table, 0, 10, 3, {(0, 0): (200, -200), (0, 1): (-255, 255), (1, 0): (0, 0), (1, 1): (0, 0)})
    assert point(table, 0, 10, 3) == (127, -128)
    assert point(table, 0, 10, 4) == (-128, 127)
    assert point(table, 0, 11, 3) == (120, -120)
    assert table.copies_equal()


# interpolation

def test_zero_table_gives_four_x():
    rng = random.Random(1)
    cycles = [tuple(rng.randint(-2048, 2047) for _ in range(4)) for _ in range(3000)]
    cycles += [(-2048, 2047, -2048, 2047), (2047, -2048, 2047, -2048)]
    outputs = model.Pwlc(model.Settings()).run(cycles)
    assert outputs == [tuple(4 * x for x in cycle) for cycle in cycles]


@pytest.mark.parametrize("frac", [5, 7, 8])
def test_point_values_at_corners(frac):
    rng = random.Random(frac)
    table = random_table(rng)
    for _ in range(2000):
        row, col = rng.randrange(32), rng.randrange(16)
        x = -2048 + 128 * row
        previous = x - (512 * col - 4096)
        if not -2048 <= previous <= 2047:
            continue
        idx = model.index(x, previous, frac)
        assert (idx.row, idx.col, idx.fa, idx.fs) == (row, col, 0, 0)
        phase = rng.randrange(4)
        y = model.correct(idx, table.corners(phase, row, col), frac)
        assert y == exact_y(x, *point(table, phase, row, col))


def test_flat_table_is_exact_everywhere():
    rng = random.Random(3)
    for _ in range(300):
        offset, gain = rng.randint(-128, 127), rng.randint(-128, 127)
        table = model.Table(model.pack_point(offset, gain))
        x, previous = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
        idx = model.index(x, previous)
        assert model.correct(idx, table.corners(1, idx.row, idx.col)) == exact_y(x, offset, gain)


def test_interpolation_close_to_real():
    rng = random.Random(4)
    table = random_table(rng)
    for _ in range(2000):
        x, previous = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
        idx = model.index(x, previous)
        phase = rng.randrange(4)
        halves = table.corners(phase, idx.row, idx.col)
        points = [model.unpack_point(h) for h in halves]
        a, s = idx.fa / (1 << model.FRAC_W), idx.fs / (1 << model.FRAC_W)
        weights = [(1 - a) * (1 - s), (1 - a) * s, a * (1 - s), a * s]
        offset = sum(w * p[0] for w, p in zip(weights, points))
        gain = sum(w * p[1] for w, p in zip(weights, points))
        ideal = max(-8192, min(8191, 4 * x + offset + gain * x / 1024))
        assert abs(model.correct(idx, halves) - ideal) <= 1


def test_interpolation_is_bilinear():
    # with both fractions at half way the four corners weigh equally
    q = (8, -4, 20, 100)
    value = model.interpolate(*q, 64, 64, 7)
    assert value == (sum(q) << 7) // 4
    assert model.interpolate(*q, 0, 0, 7) == 8 << 7
    assert model.interpolate(*q, 0, 127, 7) == (8 << 7) + (-12 * 127)


def test_row_31_clamp():
    rng = random.Random(31)
    table = random_table(rng)
    for _ in range(500):
        x = rng.randint(1920, 2047)
        idx = model.index(x, rng.randint(-2048, 2047))
        assert idx.row == 31
        phase = rng.randrange(4)
        corners = table.corners(phase, 31, idx.col)
        assert corners[2:] == corners[:2]
        low = point(table, phase, 31, idx.col)
        high = point(table, phase, 31, min(idx.col + 1, 15))
        frac = model.FRAC_W
        offset = (low[0] << frac) + (high[0] - low[0]) * idx.fs
        gain = (low[1] << frac) + (high[1] - low[1]) * idx.fs
        acc = (x << (frac + 12)) + (offset << 10) + gain * x
        assert model.correct(idx, corners) == model.saturate((acc + (1 << (frac + 9))) >> (frac + 10), 14)


def test_column_15_clamp():
    rng = random.Random(15)
    table = random_table(rng)
    for _ in range(500):
        previous = rng.randint(-2048, -1600)
        x = rng.randint(previous + 3584, 2047)
        idx = model.index(x, previous)
        assert idx.col == 15
        phase = rng.randrange(4)
        corners = table.corners(phase, idx.row, 15)
        assert corners[0] == corners[1] and corners[2] == corners[3]
        before = model.correct(idx, corners)
        table.point_write(phase, idx.row, 14, rng.getrandbits(16))
        assert model.correct(idx, table.corners(phase, idx.row, 15)) == before


def test_output_saturation():
    for x, offset, gain, expected in ((2047, 127, 127, 8191), (-2048, -128, 127, -8192), (-2048, -128, -128, -8064)):
        table = model.Table(model.pack_point(offset, gain))
        idx = model.index(x, x)
        y = model.correct(idx, table.corners(0, idx.row, idx.col))
        assert y == exact_y(x, offset, gain) == expected


# tone model and random generator

def test_sine_table_symmetry():
    table = model.SINE
    assert len(table) == 257
    assert table[0] == table[128] == table[256] == 0
    assert table[64] == 32767 and table[192] == -32767
    for i in range(65):
        assert table[i] == table[128 - i] == -table[128 + i] == -table[256 - i]


def test_sine_accuracy():
    # dropping the low 16 bits of theta alone costs up to 2 pi 32767 / 2^16
    for theta in range(0, 1 << 32, (1 << 22) + 4099):
        ideal = 32767 * math.sin(2 * math.pi * theta / 2**32)
        assert abs(model.sine(theta) - ideal) < 5


def test_xorshift32():
    # first outputs from seed 2463534242 as listed in Marsaglia's "Xorshift RNGs"
    value = 2463534242
    for expected in (723471715, 2497366906, 2064144800):
        value = model.xorshift32(value)
        assert value == expected
    assert model.xorshift32(1) == 270369
    value = model.SEED
    seen = set()
    for _ in range(10000):
        value = model.xorshift32(value)
        assert 0 < value <= model.MASK32
        seen.add(value)
    assert len(seen) == 10000


def test_rotate():
    assert model.rotate(0x12345678, 0) == 0x12345678
    assert model.rotate(0x12345678, 8) == 0x78123456
    assert model.rotate(0x12345678, 28) == 0x23456781


@pytest.mark.parametrize("numerator, bits", [(3, 4), (-3, 4), (7, 10), (-1, 20), (25, 33)])
def test_dither_mean(numerator, bits):
    # (a + dither) >> n averages to a / 2^n, the step without dither would be floor
    value = model.SEED
    total = 0
    count = 20000
    scaled = numerator * (1 << bits) // 16
    for _ in range(count):
        value = model.xorshift32(value)
        dithered = model.dither(value, bits)
        assert 0 <= dithered < 1 << bits
        total += (scaled + dithered) >> bits
    assert abs(total / count - scaled / 2**bits) < 0.02


# updater

def sample_deltas(row, col, et, random_state=0x89ABCDEF):
    updater = model.Updater(model.Settings(mu_shift=0))
    idx = model.Index(x=500, row=row, col=col, fa=40, fs=90)
    return updater.deltas(idx, et, random_state)


def test_update_mean_equals_step():
    updater = model.Updater(model.Settings(mu_shift=3), 7)
    idx = model.Index(x=-700, row=12, col=6, fa=37, fs=101)
    weights = [(128 - 37) * (128 - 101), (128 - 37) * 101, 37 * (128 - 101), 37 * 101]
    et = 5
    totals = {corner: [0, 0] for corner in ((0, 0), (0, 1), (1, 0), (1, 1))}
    value = model.SEED
    count = 20000
    for _ in range(count):
        value = model.xorshift32(value)
        for corner, (offset, gain) in updater.deltas(idx, et, value).items():
            totals[corner][0] += offset
            totals[corner][1] += gain
    for corner, weight in zip(totals, weights):
        assert abs(totals[corner][0] / count + et * weight / 2**17) < 0.02
        assert abs(totals[corner][1] / count + et * weight * idx.x / 2**27) < 0.02


def test_merges_at_clamped_edges():
    inner = sample_deltas(10, 5, -3)
    assert set(inner) == {(0, 0), (0, 1), (1, 0), (1, 1)}
    top = sample_deltas(31, 5, -3)
    assert set(top) == {(0, 0), (0, 1)}
    assert top[(0, 0)] == tuple(a + b for a, b in zip(inner[(0, 0)], inner[(1, 0)]))
    assert top[(0, 1)] == tuple(a + b for a, b in zip(inner[(0, 1)], inner[(1, 1)]))
    right = sample_deltas(10, 15, -3)
    assert set(right) == {(0, 0), (1, 0)}
    assert right[(1, 0)] == tuple(a + b for a, b in zip(inner[(1, 0)], inner[(1, 1)]))
    corner = sample_deltas(31, 15, -3)
    assert corner == {(0, 0): tuple(sum(d[i] for d in inner.values()) for i in range(2))}


def test_deltas_clip():
    for et in (32767, -32768):
        for row, col in ((10, 5), (31, 15)):
            for offset, gain in sample_deltas(row, col, et).values():
                assert -256 <= offset <= 255 and -256 <= gain <= 255
    assert sample_deltas(31, 15, -32768) == {(0, 0): (255, 255)}


def test_zero_error_leaves_table():
    assert set(sample_deltas(10, 5, 0).values()) == {(0, 0)}


def test_updater_loops_from_two_samples_back():
    settings = model.Settings(freq=0x01000000, ampl=4000, settle=0, cal_en=True, kp_shift=6)
    updater = model.Updater(settings)
    idx = model.index(0, 0)
    samples = [updater.take(4 * k, k % 4, idx, 0) for k in range(6)]
    assert samples[0].random == model.xorshift32(model.SEED)
    for k in range(2, 6):
        theta = (16 * k * settings.freq + (k % 4) * settings.freq + samples[k - 2].phi) & model.MASK32
        assert samples[k].mi == (4000 * model.sine(theta)) >> 15
    assert samples[0].mi == (4000 * model.sine(0)) >> 15
    assert samples[1].mi == (4000 * model.sine(17 * settings.freq)) >> 15


def test_settle_and_table_enable():
    settings = model.Settings(freq=0x02000000, ampl=3000, settle=5, cal_en=True, tbl_en=True, mu_shift=2, kp_shift=9)
    core = model.Pwlc(settings)
    core.run([(100, -200, 300, -400)] * 64)
    assert [s.deltas is not None for s in core.samples] == [k >= 5 for k in range(16)]
    settings.tbl_en = False
    core = model.Pwlc(settings)
    core.run([(100, -200, 300, -400)] * 64)
    assert len(core.samples) == 16 and not core.writes


def test_update_write_edges_and_bypass():
    # sample k is taken at output edge m = 4k + 12 and writes at m + 17 .. m + 19
    settings = model.Settings(settle=0, cal_en=True, tbl_en=True, mu_shift=0)
    cycles = [(300, 310, 320, 330)] * 200
    core = model.Pwlc(settings, model.Table(model.pack_point(10, -5)))
    outputs = core.run(cycles)
    core.drain()
    first = [w for w in core.writes if w[1] == 0][:6]
    output_edge = 0 + model.LATENCY
    assert [w[0] for w in first] == [output_edge + 17] * 2 + [output_edge + 18] * 2 + [output_edge + 19] * 2

    # replay the writes: cycle n sees every write latched at edges up to n + 3
    table = model.Table(model.pack_point(10, -5))
    pending = sorted(core.writes)
    previous = 0
    for n, cycle in enumerate(cycles):
        while pending and pending[0][0] <= n + model.READ_EDGE:
            _, phase, macro, address, word = pending.pop(0)
            table.macros[2 * phase + macro][address] = word
        for phase in range(4):
            idx = model.index(cycle[phase], cycle[phase - 1] if phase else previous)
            assert outputs[n][phase] == model.correct(idx, table.corners(phase, idx.row, idx.col))
        previous = cycle[3]

    broken = model.Pwlc(settings, model.Table(model.pack_point(10, -5)), bypass=False).run(cycles)
    assert broken != outputs


# alignment

def periodic(first):
    return [first + model.SYNC_PERIOD * i for i in range(12)]


@pytest.mark.parametrize("lag", [2, 3])
@pytest.mark.parametrize("skew", [0, 1, 2])
def test_alignment_within_two(skew, lag):
    markers = [periodic(20), periodic(20 + skew), periodic(20 + skew // 2), periodic(20 + min(skew, 1))]
    result = model.align(markers, lags=(lag,) * 4)
    assert result.retries == 0
    assert result.run == 20 + skew + lag + 1
    assert result.taken == [20, 20 + skew, 20 + skew // 2, 20 + min(skew, 1)]
    assert not result.underflow and not result.overflow


@pytest.mark.parametrize("lag", [2, 3])
@pytest.mark.parametrize("skew", [3, 4, 5, 6, 7, 9, 12])
def test_alignment_flushes_beyond_two(skew, lag):
    markers = [periodic(20), periodic(20 + skew), periodic(20), periodic(20)]
    result = model.align(markers, lags=(lag,) * 4)
    assert result.run is None
    assert result.retries > 1
    assert result.fail_lanes == (0b1111 if skew <= 3 else 0b1101)


def test_alignment_missing_lane():
    markers = [periodic(20), periodic(21), [], periodic(20)]
    result = model.align(markers)
    assert result.run is None
    assert result.retries > 1
    assert result.fail_lanes == 0b1011


def test_alignment_retry_then_run():
    # lane 1 first takes a late marker, then its markers line up with the others
    markers = [periodic(20), [28] + periodic(52), periodic(20), periodic(20)]
    result = model.align(markers)
    assert result.retries == 1
    assert result.taken == [52, 52, 52, 52]


@pytest.mark.parametrize("lag", [2, 3])
@pytest.mark.parametrize("skew", [0, 1, 2])
def test_fill_within_fifo(skew, lag):
    result = model.align([periodic(20), periodic(20 + skew), periodic(20), periodic(20)], lags=(lag,) * 4)
    assert result.run is not None
    assert result.max_fill <= 7


# calibration vectors

def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--out", str(tmp_path)], check=True, capture_output=True)
    for case in ("cal_tone", "cal_edges", "cal_dc"):
        for name in ("config.hex", "input.hex", "expected.hex", "final_words.hex"):
            assert (CASES / case / name).read_bytes() == (tmp_path / case / name).read_bytes(), f"{case}/{name}"


# second review, case C4: the tables must not learn the tone model's phase error

def phase_run(quadrature: bool):
    tone = make_cases.Tone(freq=make_cases.freq_word(0.0431), amplitude=1100.0, start=math.radians(3.0))
    settings = model.Settings(freq=tone.freq, ampl=round(4 * tone.amplitude), settle=256, cal_en=True, tbl_en=True,
                              mu_shift=0, kp_shift=15)
    core = model.Pwlc(settings, model.Table(0), quadrature=quadrature)
    core.run(make_cases.tone_cycles(tone, 16000, 0))
    core.drain()
    target = round(tone.start * 2**32 / (2 * math.pi)) & model.MASK32
    error = ((core.updater.phi[0] - target + 2**31) & model.MASK32) - 2**31
    offsets = [abs(model.unpack_point(core.table.point_read(phase, row, col))[0])
               for phase in range(4) for row in range(32) for col in range(16)]
    return abs(error * 360 / 2**32), sum(offsets) / len(offsets)


def phase_settled(degrees: float, mean_offset: float) -> bool:
    return degrees < 0.1 and mean_offset < 1.0


def test_phase_loop_not_absorbed_by_tables():
    # A slow phase loop and fast tables, with the model 3 degrees off at the start.
    assert phase_settled(*phase_run(quadrature=True))


def test_phase_check_fails_without_quadrature_removal():
    # The updater that the review found faulty splits the phase error between the loop and the tables.
    assert not phase_settled(*phase_run(quadrature=False))


# raw output (CTRL.raw), the ECO of release 1.2

def raw_settings(settle=0, tbl_en=True):
    return model.Settings(freq=0x0B05_1EB8, ampl=4400, settle=settle, cal_en=True, tbl_en=tbl_en, mu_shift=1,
                          kp_shift=9)


def random_cycles(rng, count):
    return [tuple(rng.randint(-2048, 2047) for _ in range(4)) for _ in range(count)]


def raw_flags(count, start, end):
    return [start <= n < end for n in range(count)]


def test_raw_words_are_four_x_whatever_the_table():
    rng = random.Random(41)
    cycles = random_cycles(rng, 600) + [(-2048, 2047, -2048, 2047), (2047, -2048, 2047, -2048)]
    raw = [True] * len(cycles)
    for table in (random_table(rng), model.Table(model.pack_point(-128, 127)), model.Table(model.pack_point(127, -128))):
        outputs = model.Pwlc(model.Settings(), table).run(cycles, raw=raw)
        assert outputs == [tuple(4 * x for x in cycle) for cycle in cycles]
    # the table gives other words when corrected
    corrected = model.Pwlc(model.Settings(), random_table(random.Random(41))).run(cycles)
    assert sum(1 for out, cycle in zip(corrected, cycles) if out != tuple(4 * x for x in cycle)) > len(cycles) // 2


def test_raw_stretch_leaves_corrected_words_and_table():
    # without calibration, raw words change nothing but themselves
    rng = random.Random(42)
    table = random_table(rng)
    cycles = random_cycles(rng, 400)
    raw = raw_flags(len(cycles), 150, 230)
    plain = model.Pwlc(model.Settings(), table).run(cycles)
    core = model.Pwlc(model.Settings(), table)
    mixed = core.run(cycles, raw=raw)
    for n, cycle in enumerate(cycles):
        assert mixed[n] == (tuple(4 * x for x in cycle) if raw[n] else plain[n])
    assert core.raw_words == raw and not core.writes


def test_default_run_equals_explicit_flags():
    rng = random.Random(43)
    cycles = random_cycles(rng, 300)
    runs = []
    for flags in ({}, {"raw": [False] * 300}, {"raw": [False] * 300, "cal_en": [True] * 300}):
        core = model.Pwlc(raw_settings(settle=4), random_table(random.Random(7)))
        outputs = core.run(cycles, **flags)
        core.drain()
        runs.append((outputs, core.writes, core.table.words(), [(s.n, s.k, s.et) for s in core.samples]))
    assert runs[0] == runs[1] == runs[2]


def test_raw_words_clear_the_updater():
    rng = random.Random(44)
    cycles = random_cycles(rng, 700)
    start, end = 203, 330
    core = model.Pwlc(raw_settings(settle=5), random_table(rng))
    core.run(cycles, raw=raw_flags(len(cycles), start, end))
    core.drain()

    # no sample from a raw word, and the samples not yet issued when raw words start are dropped
    taken = [s.n for s in core.samples]
    assert taken == [n for n in range(0, len(cycles), 4) if not start <= n < end]
    assert [s.n for s in core.dropped] == [n for n in range(start - model.ISSUE_CYCLES, start) if n % 4 == 0]

    # sampling restarts at the first corrected cycle n with n % 4 == 0: k = 0, seed, loops from zero
    first = next(s for s in core.samples if s.n >= end)
    assert first.n == 332 and first.k == 0 and first.phase == (332 >> 2) % 4
    assert first.random == model.xorshift32(model.SEED)
    fresh = model.Updater(core.settings).take(first.n, first.phase, first.idx, first.y)
    assert (fresh.mi, fresh.mq, fresh.e, fresh.et, fresh.phi, fresh.chat) == \
        (first.mi, first.mq, first.e, first.et, first.phi, first.chat)
    after = [s for s in core.samples if s.n >= end]
    assert [s.k for s in after] == list(range(len(after)))
    assert [s.deltas is not None for s in after] == [k >= 5 for k in range(len(after))]

    # settled reads 0 on raw words and again until SETTLE samples have been taken
    assert not any(core.settled[start:end])
    assert core.settled[start - 1]
    settled_again = next(n for n in range(end, len(cycles)) if core.settled[n])
    assert settled_again == after[4].n

    # writes come only from issued samples: none from a sample taken after the issue limit before the raw
    # words, and the first after them from sample k = SETTLE
    issued = {s.n for s in core.samples if s.deltas is not None} - {s.n for s in core.dropped}
    last_before = max(n for n in issued if n < start)
    assert last_before == max(n for n in range(0, start - model.ISSUE_CYCLES) if n % 4 == 0)
    write_edges = sorted({w[0] for w in core.writes})
    quiet = [e for e in write_edges if last_before + 31 < e < after[5].n + 29]
    assert not quiet
    assert after[5].n + 29 in write_edges


@pytest.mark.parametrize("gap, issued", [(model.ISSUE_CYCLES, False), (model.ISSUE_CYCLES + 1, True)])
def test_raw_word_drops_only_unissued_requests(gap, issued):
    # a sample at n is issued at output edge m + 11: a raw word at n + 10 drops it, one at n + 11 does not
    rng = random.Random(45)
    cycles = random_cycles(rng, 160)
    n = 64
    core = model.Pwlc(raw_settings(), random_table(rng))
    core.run(cycles, raw=raw_flags(len(cycles), n + gap, n + gap + 30))
    core.drain()
    sample = next(s for s in core.samples if s.n == n)
    assert sample.deltas is not None
    assert (sample not in core.dropped) == issued
    # with SETTLE 0 settled reads 1 on every corrected word and 0 on every raw one
    assert core.settled == [not n + gap <= j < n + gap + 30 for j in range(len(cycles))]
    accept = n + model.LATENCY + model.REQUEST_DELAY
    assert any(edge in (accept + 5, accept + 6, accept + 7) and phase == sample.phase
               for edge, phase, *_ in core.writes) == issued


def test_raw_equals_clearing_cal_en_over_the_same_cycles():
    rng = random.Random(46)
    cycles = random_cycles(rng, 900)
    flags = [False] * len(cycles)
    for start, end in ((121, 190), (402, 407), (613, 700)):
        for n in range(start, end):
            flags[n] = True

    raw_core = model.Pwlc(raw_settings(settle=3), random_table(random.Random(6)))
    raw_out = raw_core.run(cycles, raw=flags)
    raw_core.drain()
    cal_core = model.Pwlc(raw_settings(settle=3), random_table(random.Random(6)))
    cal_out = cal_core.run(cycles, cal_en=[not flag for flag in flags])
    cal_core.drain()

    def summary(core):
        return [(s.n, s.k, s.phase, s.y, s.e, s.et, s.phi, s.chat, s.random, s.deltas) for s in core.samples]

    assert summary(raw_core) == summary(cal_core)
    assert [s.n for s in raw_core.dropped] == [s.n for s in cal_core.dropped]
    assert raw_core.writes == cal_core.writes
    assert raw_core.table.words() == cal_core.table.words()
    assert raw_core.settled == cal_core.settled
    for n, cycle in enumerate(cycles):
        assert raw_out[n] == (tuple(4 * x for x in cycle) if flags[n] else cal_out[n])
    assert raw_core.writes and raw_core.dropped


def test_no_updater_state_depends_on_a_raw_word():
    # other samples during the raw words, the last raw phase 3 kept as the next word's previous sample
    rng = random.Random(47)
    cycles = random_cycles(rng, 500)
    start, end = 180, 260
    other = list(cycles)
    for n in range(start, end):
        other[n] = tuple(rng.randint(-2048, 2047) for _ in range(3)) + ((cycles[n][3],) if n == end - 1 else
                                                                         (rng.randint(-2048, 2047),))
    runs = []
    for data in (cycles, other):
        core = model.Pwlc(raw_settings(settle=2), random_table(random.Random(8)))
        outputs = core.run(data, raw=raw_flags(len(data), start, end))
        core.drain()
        runs.append((outputs[:start] + outputs[end:], core.writes, core.table.words(),
                     [(s.n, s.k, s.et, s.phi, s.chat) for s in core.samples]))
    assert runs[0] == runs[1]


def test_raw_leaves_the_table_for_the_corrected_words_after():
    # the corrected words after raw use the table as the updates issued before the raw words left it
    rng = random.Random(48)
    cycles = random_cycles(rng, 400)
    start, end = 100, 200
    core = model.Pwlc(raw_settings(), random_table(random.Random(9)))
    outputs = core.run(cycles, raw=raw_flags(len(cycles), start, end))
    core.drain()
    # the last write before the raw words lands while they pass, the next after them
    edges = sorted(w[0] for w in core.writes)
    assert not [e for e in edges if start + 31 < e <= end + model.READ_EDGE]

    # replay: cycle n sees every write latched at edges up to n + 3
    table = random_table(random.Random(9))
    pending = sorted(core.writes)
    previous = 0
    for n, cycle in enumerate(cycles):
        while pending and pending[0][0] <= n + model.READ_EDGE:
            _, phase, macro, address, word = pending.pop(0)
            table.macros[2 * phase + macro][address] = word
        for phase in range(4):
            idx = model.index(cycle[phase], cycle[phase - 1] if phase else previous)
            expected = 4 * idx.x if start <= n < end else model.correct(idx, table.corners(phase, idx.row, idx.col))
            assert outputs[n][phase] == expected
        previous = cycle[3]
