"""Bit-exact reference model of pwlc."""

from __future__ import annotations

import math
from dataclasses import dataclass

FRAC_W = 5
MARKER = 0x5A5
SYNC_PERIOD = 32
SEED = 0x2545F491
ROWS = 32
COLUMNS = 16
WORDS = 256
MASK32 = 0xFFFFFFFF

# edges counted from edge 1, which loads cycle 0 from the FIFOs
READ_EDGE = 3
LATENCY = 12
REQUEST_DELAY = 12
# The updater issues the request of a sample taken at output edge m at edge
# m + 11, and the bank accepts it at m + 12.  A word with the updater
# inactive (raw, or cal_en clear) among the next ISSUE_CYCLES output cycles
# drops the sample.
ISSUE_CYCLES = 10


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value: int, bits: int) -> int:
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def pack_point(offset: int, gain: int) -> int:
    return ((gain & 0xFF) << 8) | (offset & 0xFF)


def unpack_point(half: int) -> tuple[int, int]:
    return signed(half, 8), signed(half >> 8, 8)


# index

@dataclass(frozen=True)
class Index:
    x: int
    row: int
    col: int
    fa: int
    fs: int


def index(x: int, previous: int, frac: int = FRAC_W) -> Index:
    u = x + 2048
    v = x - previous + 4096
    return Index(
        x=x,
        row=u >> 7,
        col=v >> 9,
        fa=((u & 127) << frac) >> 7,
        fs=((v & 511) << frac) >> 9,
    )


# table

def copies(col: int) -> list[tuple[int, int]]:
    """Words within the row and halves (0 low, 1 high) that hold point col."""
    if col == 0:
        return [(0, 0)]
    if col == COLUMNS - 1:
        return [(15, 0), (15, 1), (14, 1)]
    return [(col, 0), (col - 1, 1)]


def macro_address(row: int, col: int) -> tuple[int, int]:
    return row % 2, 16 * (row >> 1) + col


class Table:
    """The eight macros of the four banks, indexed [2 * phase + macro][address]."""

    def __init__(self, fill: int = 0):
        self.macros = [[0] * WORDS for _ in range(8)]
        self.fill(fill)

    def fill(self, value: int) -> None:
        word = (value & 0xFFFF) * 0x10001
        for macro in self.macros:
            macro[:] = [word] * WORDS

    def word_read(self, phase: int, row: int, col: int) -> int:
        macro, address = macro_address(row, col)
        return self.macros[2 * phase + macro][address]

    def word_write(self, phase: int, row: int, col: int, word: int) -> None:
        macro, address = macro_address(row, col)
        self.macros[2 * phase + macro][address] = word & MASK32

    def point_read(self, phase: int, row: int, col: int) -> int:
        return self.word_read(phase, row, col) & 0xFFFF

    def point_write(self, phase: int, row: int, col: int, value: int) -> None:
        for word_col, half in copies(col):
            word = self.word_read(phase, row, word_col)
            shift = 16 * half
            word = (word & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)
            self.word_write(phase, row, word_col, word)

    def corners(self, phase: int, row: int, col: int) -> tuple[int, int, int, int]:
        lower = self.word_read(phase, row, col)
        upper = self.word_read(phase, min(row + 1, ROWS - 1), col)
        return lower & 0xFFFF, lower >> 16, upper & 0xFFFF, upper >> 16

    def copies_equal(self) -> bool:
        for phase in range(4):
            for row in range(ROWS):
                for col in range(COLUMNS):
                    values = set()
                    for word_col, half in copies(col):
                        values.add((self.word_read(phase, row, word_col) >> (16 * half)) & 0xFFFF)
                    if len(values) != 1:
                        return False
        return True

    def words(self) -> list[int]:
        return [word for macro in self.macros for word in macro]


def updated_words(words: dict[int, int], row_deltas: dict[int, tuple[int, int]]) -> dict[int, int]:
    """Read-modify-write of one row.

    words maps the word columns read (c-1, c, c+1 where they exist) to their
    words and row_deltas maps point columns to (offset, gain) deltas.  A new
    point value comes from its primary copy, the low half of its own word.
    """
    new_points = {}
    for col, (delta_offset, delta_gain) in row_deltas.items():
        offset, gain = unpack_point(words[col] & 0xFFFF)
        new_points[col] = pack_point(saturate(offset + delta_offset, 8), saturate(gain + delta_gain, 8))

    result = {}
    for word_col, word in words.items():
        low = new_points.get(word_col, word & 0xFFFF)
        high = new_points.get(min(word_col + 1, COLUMNS - 1), word >> 16)
        result[word_col] = (high << 16) | low
    return result


def update_writes(table: Table, phase: int, row: int, col: int, deltas) -> list[tuple[int, int, int, int]]:
    """Port B writes of an update as (slot, row, word column, word).

    deltas maps corners (0 or 1 rows up, 0 or 1 columns right) to clipped
    (offset, gain) deltas, after the merges at row 31 and column 15.
    """
    rows: dict[int, dict[int, tuple[int, int]]] = {}
    for (row_step, col_step), delta in deltas.items():
        rows.setdefault(row + row_step, {})[col + col_step] = delta

    word_cols = [c for c in (col - 1, col, col + 1) if 0 <= c < COLUMNS]
    new_words = {}
    for point_row, row_deltas in rows.items():
        read = {c: table.word_read(phase, point_row, c) for c in word_cols}
        new_words[point_row] = updated_words(read, row_deltas)

    writes = []
    for word_col in word_cols:
        for point_row, words in new_words.items():
            writes.append((word_col - col + 1, point_row, word_col, words[word_col]))
    return writes


def apply_update(table: Table, phase: int, row: int, col: int, deltas) -> None:
    for _, point_row, word_col, word in update_writes(table, phase, row, col, deltas):
        table.word_write(phase, point_row, word_col, word)


# interpolation

def interpolate(q00: int, q01: int, q10: int, q11: int, fa: int, fs: int, frac: int = FRAC_W) -> int:
    s0 = (q00 << frac) + (q01 - q00) * fs
    s1 = (q10 << frac) + (q11 - q10) * fs
    return ((s0 << frac) + (s1 - s0) * fa) >> frac


def correct(idx: Index, corners: tuple[int, int, int, int], frac: int = FRAC_W) -> int:
    points = [unpack_point(half) for half in corners]
    offset = interpolate(*(point[0] for point in points), idx.fa, idx.fs, frac)
    gain = interpolate(*(point[1] for point in points), idx.fa, idx.fs, frac)
    acc = (idx.x << (frac + 12)) + (offset << 10) + gain * idx.x
    return saturate((acc + (1 << (frac + 9))) >> (frac + 10), 14)


# tone model

def _sine_table() -> list[int]:
    quarter = [math.floor(32767 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(65)]
    table = []
    for i in range(257):
        if i <= 64:
            table.append(quarter[i])
        elif i <= 128:
            table.append(quarter[128 - i])
        elif i <= 192:
            table.append(-quarter[i - 128])
        else:
            table.append(-quarter[256 - i])
    return table


SINE = _sine_table()


def sine(theta: int) -> int:
    i = theta >> 24
    step = (theta >> 16) & 255
    return SINE[i] + (((SINE[i + 1] - SINE[i]) * step) >> 8)


# random generator

def xorshift32(value: int) -> int:
    value ^= (value << 13) & MASK32
    value ^= value >> 17
    value ^= (value << 5) & MASK32
    return value


def rotate(value: int, amount: int) -> int:
    return ((value >> amount) | (value << (32 - amount))) & MASK32


def dither(value: int, bits: int) -> int:
    return (value << bits) >> 32


# registers

@dataclass
class Settings:
    freq: int = 0
    ampl: int = 0
    settle: int = 0x400
    cal_en: bool = False
    tbl_en: bool = False
    mu_shift: int = 0
    kp_shift: int = 0

    @property
    def ctrl(self) -> int:
        return int(self.cal_en) | (int(self.tbl_en) << 1) | (self.mu_shift << 4) | (self.kp_shift << 8)


# updater

@dataclass
class Sample:
    k: int
    n: int
    phase: int
    idx: Index
    y: int
    mi: int
    mq: int
    e: int
    et: int
    phi: int
    chat: int
    random: int
    deltas: dict[tuple[int, int], tuple[int, int]] | None = None


class Updater:
    def __init__(self, settings: Settings, frac: int = FRAC_W, quadrature: bool = True):
        self.settings = settings
        self.frac = frac
        self.quadrature = quadrature
        self.clear()

    def clear(self) -> None:
        self.phi = [0, 0]
        self.chat = [0, 0]
        self.random = SEED
        self.count = 0

    def take(self, n: int, phase: int, idx: Index, y: int) -> Sample:
        cfg = self.settings
        k = self.count

        # tone model and loops, from the states two samples back
        theta = (4 * cfg.freq * n + phase * cfg.freq + self.phi[1]) & MASK32
        mi = (cfg.ampl * sine(theta)) >> 15
        mq = (cfg.ampl * sine((theta + (1 << 30)) & MASK32)) >> 15
        e = saturate(y - mi, 16)
        phi = (self.phi[0] + (((e * mq) << 12) >> cfg.kp_shift)) & MASK32
        et = saturate(e - ((self.chat[1] * mq) >> 15), 16) if self.quadrature else e
        chat = saturate(self.chat[0] + ((et * mq) >> 12), 16)
        self.phi = [phi, self.phi[0]]
        self.chat = [chat, self.chat[0]]
        self.random = xorshift32(self.random)
        self.count += 1

        sample = Sample(k, n, phase, idx, y, mi, mq, e, et, phi, chat, self.random)
        if cfg.tbl_en and k >= cfg.settle:
            sample.deltas = self.deltas(idx, et, self.random)
        return sample

    def deltas(self, idx: Index, et: int, random: int) -> dict[tuple[int, int], tuple[int, int]]:
        frac = self.frac
        full = 1 << frac
        weights = [
            (full - idx.fa) * (full - idx.fs),
            (full - idx.fa) * idx.fs,
            idx.fa * (full - idx.fs),
            idx.fa * idx.fs,
        ]
        shift = 2 * frac + self.settings.mu_shift
        steps = []
        for j, weight in enumerate(weights):
            offset = (-(et * weight) + dither(rotate(random, 8 * j), shift)) >> shift
            gain = (-(et * weight * idx.x) + dither(rotate(random, 8 * j + 4), shift + 10)) >> (shift + 10)
            steps.append([offset, gain])

        # merges at the clamped edges
        corners = {(0, 0): steps[0], (0, 1): steps[1], (1, 0): steps[2], (1, 1): steps[3]}
        if idx.row == ROWS - 1:
            for col in (0, 1):
                upper = corners.pop((1, col))
                corners[(0, col)] = [a + b for a, b in zip(corners[(0, col)], upper)]
        if idx.col == COLUMNS - 1:
            for row in (0, 1):
                if (row, 1) in corners:
                    right = corners.pop((row, 1))
                    corners[(row, 0)] = [a + b for a, b in zip(corners[(row, 0)], right)]

        return {key: (max(-256, min(255, o)), max(-256, min(255, g))) for key, (o, g) in corners.items()}


# core

class Pwlc:
    """Core-domain model of the aligned data path, banks and updater.

    Edge 1 loads cycle 0 from the FIFOs.  At every edge the port B writes
    latched there are applied before the data path read latched there, which
    is the bank's bypass.  Raw words (CTRL.raw) and the updater's treatment
    of them follow the interface specification (Raw output, Updater).  With bypass off the read comes first, a broken
    bank that the generator uses to show which outputs depend on it.
    """

    def __init__(self, settings: Settings, table: Table | None = None, frac: int = FRAC_W, bypass: bool = True,
                 quadrature: bool = True):
        self.settings = settings
        self.table = table if table is not None else Table()
        self.frac = frac
        self.bypass = bypass
        self.updater = Updater(settings, frac, quadrature)
        self.events: dict[int, list] = {}
        self.edge = 0
        self.bank_free = [0, 0, 0, 0]
        self.samples: list[Sample] = []
        self.dropped: list[Sample] = []
        self.raw_words: list[bool] = []
        self.settled: list[bool] = []
        self.writes: list[tuple[int, int, int, int, int]] = []

    def schedule(self, edge: int, event) -> None:
        self.events.setdefault(edge, []).append(event)

    def advance(self, edge: int) -> None:
        while self.edge < edge:
            self.edge += 1
            for event in self.events.pop(self.edge, []):
                event()

    def request(self, accept: int, phase: int, idx: Index, deltas) -> None:
        assert accept >= self.bank_free[phase], "port B request while the bank is busy"
        self.bank_free[phase] = accept + 8

        # Words are read at accept + 1 .. accept + 3.  Port B is the only
        # writer and is busy with this request, so planning at the last read
        # edge gives the same words.
        def plan():
            for slot, row, word_col, word in update_writes(self.table, phase, idx.row, idx.col, deltas):
                self.schedule(accept + 5 + slot, lambda r=row, c=word_col, w=word: self.port_b_write(phase, r, c, w))

        self.schedule(accept + 3, plan)

    def port_b_write(self, phase: int, row: int, word_col: int, word: int) -> None:
        self.table.word_write(phase, row, word_col, word)
        macro, address = macro_address(row, word_col)
        self.writes.append((self.edge, phase, macro, address, word))

    def run(self, cycles: list[tuple[int, int, int, int]], raw=None, cal_en=None) -> list[tuple[int, int, int, int]]:
        """Outputs of the aligned cycles; updates only from samples taken among them.

        raw and cal_en, when given, hold one flag per output cycle: raw as
        the word carries it (CTRL.raw as the data path saw it), cal_en as the
        updater sees it in that cycle.  By default every word is corrected and
        cal_en is that of the settings.

        A raw word carries y = 4x on all four phases.  In an output cycle
        whose word is raw, or with cal_en clear, the updater takes no sample
        and its state is cleared; a taken sample whose request is not yet
        issued (within ISSUE_CYCLES cycles after it) is dropped.  Samples
        taken in the last cycles are issued, as if corrected words with
        cal_en set followed.
        """
        raw = [False] * len(cycles) if raw is None else [bool(flag) for flag in raw]
        cal = [self.settings.cal_en] * len(cycles) if cal_en is None else [bool(flag) for flag in cal_en]
        assert len(raw) == len(cycles) and len(cal) == len(cycles), "one raw and cal_en flag per cycle"
        outputs = []
        previous = 0
        pending: list[Sample] = []
        for n, cycle in enumerate(cycles):
            read_edge = n + READ_EDGE
            self.advance(read_edge if self.bypass else read_edge - 1)

            indices = [index(cycle[p], cycle[p - 1] if p else previous, self.frac) for p in range(4)]
            if raw[n]:
                out = tuple(4 * idx.x for idx in indices)
            else:
                out = tuple(
                    correct(idx, self.table.corners(phase, idx.row, idx.col), self.frac)
                    for phase, idx in enumerate(indices)
                )
            outputs.append(out)
            self.raw_words.append(raw[n])
            previous = cycle[3]
            self.advance(read_edge)

            if not cal[n] or raw[n]:
                # a word with cal_en clear or a raw word: state cleared, requests not yet issued dropped
                self.updater.clear()
                self.dropped.extend(pending)
                pending = []
                self.settled.append(False)
                continue

            for sample in [s for s in pending if s.n + ISSUE_CYCLES <= n]:
                pending.remove(sample)
                self.issue(sample)
            if n % 4 == 0:
                phase = (n >> 2) % 4
                sample = self.updater.take(n, phase, indices[phase], out[phase])
                self.samples.append(sample)
                pending.append(sample)
            self.settled.append(self.updater.count >= self.settings.settle)
        for sample in pending:
            self.issue(sample)
        return outputs

    def issue(self, sample: Sample) -> None:
        if sample.deltas is not None:
            self.request(sample.n + LATENCY + REQUEST_DELAY, sample.phase, sample.idx, sample.deltas)

    def drain(self) -> None:
        while self.events:
            self.advance(max(self.events))


# stream helpers

def sync_cycles(periods: int) -> list[tuple[int, int, int, int]]:
    pattern = [(MARKER,) * 4] + [(0, 0, 0, 0)] * (SYNC_PERIOD - 1)
    return pattern * periods


def pack_lanes(values, bits: int) -> int:
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * lane)
    return word


# alignment

@dataclass
class Alignment:
    run: int | None
    retries: int
    fail_lanes: int
    taken: list[int | None]
    levels: list[int]
    max_fill: int
    underflow: bool = False
    overflow: bool = False


FLUSH_CYCLES = 8
RUN_LEVEL = 1
FLUSH_LEVEL = 4


def align(markers, lags=(2, 2, 2, 2), arm_lag: int = 2, cycles: int = 400) -> Alignment:
    """Alignment in core cycles, cycle 0 being the first FLUSH cycle after reset.

    markers gives each lane's marker write cycles (empty for a lane that never
    sends one).  A write in cycle t shows in the level from cycle t + lag, and
    the detectors see the arm from arm_lag cycles into ARMED.  RUN starts the
    cycle after the decision and each RUN cycle ends with a read edge, the
    first being edge 1.  max_fill counts the entries held at a read edge,
    including the word written in that cycle.
    """
    marker_lists = [sorted(lane or []) for lane in markers]
    result = Alignment(None, 0, 0, [None] * 4, [0] * 4, 0)
    state = "FLUSH"
    flush_end = FLUSH_CYCLES
    taken: list[int | None] = [None] * 4
    reads = 0

    def written(marker, cycle):
        return 0 if marker is None else max(0, cycle - marker + 1)

    for t in range(cycles):
        if state == "FLUSH":
            if t + 1 == flush_end:
                state = "ARMED"
                taken = [next((m for m in lane if m >= t + 1 + arm_lag), None) for lane in marker_lists]
            continue

        levels = [written(m, t - lag) - reads for m, lag in zip(taken, lags)]
        fills = [written(m, t) - reads for m in taken]

        if state == "ARMED":
            if max(levels) >= FLUSH_LEVEL:
                result.retries += 1
                result.fail_lanes = sum(1 << lane for lane in range(4) if levels[lane] != 0)
                state = "FLUSH"
                flush_end = t + 1 + FLUSH_CYCLES
            elif min(levels) >= RUN_LEVEL:
                state = "RUN"
                result.run = t + 1
                result.levels = levels
                result.taken = list(taken)
            continue

        # run
        result.max_fill = max(result.max_fill, *fills)
        if min(levels) == 0:
            result.underflow = True
        if max(levels) >= 8:
            result.overflow = True
        reads += 1

    return result
