"""Writes the calibration vectors under tests/cases."""

from __future__ import annotations

import argparse
import math
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import pwlc_model as model

PREFIX_PERIODS = 2
MAX_CYCLES = 8000


@dataclass
class Tone:
    freq: int
    amplitude: float
    start: float
    offsets: tuple = (0.0, 0.0, 0.0, 0.0)
    gains: tuple = (0.0, 0.0, 0.0, 0.0)
    skews: tuple = (0.0, 0.0, 0.0, 0.0)
    second: float = 0.0
    third: float = 0.0
    noise: float = 0.0
    seed: int = 1


@dataclass
class Case:
    name: str
    settings: model.Settings
    fill: int
    data: list = field(default_factory=list)


def tone_cycles(tone: Tone, count: int, first_cycle: int) -> list[tuple[int, int, int, int]]:
    rng = random.Random(tone.seed)
    step = 2 * math.pi * tone.freq / 2**32
    cycles = []
    for n in range(first_cycle, first_cycle + count):
        lanes = []
        for phase in range(4):
            wave = math.sin(step * (4 * n + phase + tone.skews[phase]) + tone.start)
            wave += tone.second * wave * wave + tone.third * wave * wave * wave
            value = tone.offsets[phase] + tone.amplitude * (1 + tone.gains[phase]) * wave
            value += rng.gauss(0.0, tone.noise) if tone.noise else 0.0
            lanes.append(max(-2048, min(2047, math.floor(value + 0.5))))
        cycles.append(tuple(lanes))
    return cycles


def freq_word(fraction: float) -> int:
    return round(fraction * 2**32) & model.MASK32


# cases

def cal_tone() -> Case:
    tone = Tone(
        freq=freq_word(0.0431),
        amplitude=1100.0,
        start=0.7,
        offsets=(3.2, -2.6, 1.4, -4.1),
        gains=(0.006, -0.009, 0.004, -0.002),
        skews=(0.004, -0.006, 0.002, 0.0),
        second=0.0015,
        third=-0.001,
        noise=0.3,
        seed=11,
    )
    settings = model.Settings(
        freq=tone.freq,
        ampl=round(4 * tone.amplitude),
        settle=64,
        cal_en=True,
        tbl_en=True,
        mu_shift=1,
        kp_shift=10,
    )
    case = Case("cal_tone", settings, fill=0x0000)
    case.data = tone_cycles(tone, 6000, 32 * PREFIX_PERIODS)
    return case


def cal_edges() -> Case:
    tone = Tone(
        freq=freq_word(0.4317),
        amplitude=2040.0,
        start=-1.3,
        offsets=(5.0, -3.0, 2.0, -6.0),
        gains=(0.004, 0.007, -0.005, -0.003),
        skews=(0.003, 0.0, -0.004, 0.002),
        second=0.002,
        third=0.0015,
        noise=0.4,
        seed=23,
    )
    settings = model.Settings(
        freq=tone.freq,
        ampl=round(4 * tone.amplitude),
        settle=32,
        cal_en=True,
        tbl_en=True,
        mu_shift=2,
        kp_shift=10,
    )
    case = Case("cal_edges", settings, fill=model.pack_point(5, -3))
    case.data = tone_cycles(tone, 4000, 32 * PREFIX_PERIODS)
    return case


def cal_dc() -> Case:
    # Phases 0 and 1 can be corrected to zero and keep changing their words
    # through the run; phases 2 and 3 sit at row 2 and at the row 31, column 15
    # corner and drive their points into saturation.
    settings = model.Settings(
        freq=0,
        ampl=0,
        settle=8 * PREFIX_PERIODS,
        cal_en=True,
        tbl_en=True,
        mu_shift=5,
        kp_shift=0,
    )
    case = Case("cal_dc", settings, fill=model.pack_point(-6, 4))
    case.data = [(-26, 19, -1700, 1990)] * 1500
    return case


# checks

def rms(values) -> float:
    values = list(values)
    return math.sqrt(sum(v * v for v in values) / len(values))


def check(condition: bool, message: str) -> None:
    if not condition:
        raise SystemExit(f"make_cases: {message}")


def simulate(case: Case, bypass: bool = True):
    table = model.Table(case.fill)
    core = model.Pwlc(case.settings, table, bypass=bypass)
    outputs = core.run(model.sync_cycles(PREFIX_PERIODS) + case.data)
    core.drain()
    return core, outputs


def same_edge_writes(core: model.Pwlc, cycles) -> int:
    """Port B writes of a word that the data path reads at the same edge."""
    reads: dict[int, set] = {}
    previous = 0
    for n, cycle in enumerate(cycles):
        words = set()
        for phase in range(4):
            idx = model.index(cycle[phase], previous if phase == 0 else cycle[phase - 1])
            for row in (idx.row, min(idx.row + 1, model.ROWS - 1)):
                words.add((phase, *model.macro_address(row, idx.col)))
        reads[n + model.READ_EDGE] = words
        previous = cycle[3]
    return sum(1 for edge, phase, macro, address, _ in core.writes if (phase, macro, address) in reads.get(edge, ()))


def summarize(case: Case, core: model.Pwlc, outputs) -> list[str]:
    cycles = model.sync_cycles(PREFIX_PERIODS) + case.data
    updates = [s for s in core.samples if s.deltas is not None]
    lines = [
        f"{case.name}: {len(cycles)} cycles, {len(core.samples)} samples, "
        f"{len(updates)} updates, {len(core.writes)} word writes"
    ]
    check(len(cycles) < MAX_CYCLES, f"{case.name} has {len(cycles)} cycles")
    check(len(outputs) == len(cycles), f"{case.name} output count")
    check(core.table.copies_equal(), f"{case.name} leaves unequal copies")

    if case.name == "cal_tone":
        # the loops alone also shrink et, so compare with a run that learns nothing
        frozen = Case(case.name, replace(case.settings, tbl_en=False), case.fill, case.data)
        frozen_core, _ = simulate(frozen)
        first = rms(s.et for s in core.samples[case.settings.settle:][:128])
        last = rms(s.et for s in core.samples[-128:])
        without = rms(s.et for s in frozen_core.samples[-128:])
        lines.append(f"  rms et over the first 128 settled samples {first:.1f}, last 128 {last:.1f}, "
                     f"last 128 without updates {without:.1f}")
        check(last < 0.5 * first and last < 0.5 * without, "cal_tone does not converge")

    if case.name == "cal_edges":
        rows = {s.idx.row for s in updates}
        cols = {s.idx.col for s in updates}
        corner = any(s.idx.row == 31 and s.idx.col == 15 for s in updates)
        saturated = sum(1 for out in outputs for y in out if y in (-8192, 8191))
        lines.append(f"  rows {min(rows)}..{max(rows)}, columns {min(cols)}..{max(cols)}, "
                     f"row 31 with column 15 {corner}, saturated outputs {saturated}")
        check({0, 31} <= rows and {0, 15} <= cols, "cal_edges misses an edge row or column")

    if case.name == "cal_dc":
        collisions = same_edge_writes(core, cycles)
        _, broken = simulate(case, bypass=False)
        differing = sum(1 for a, b in zip(outputs, broken) if a != b)
        lines.append(f"  writes met by a data path read {collisions} of {len(core.writes)}, "
                     f"outputs that need the bypass {differing}")
        check(collisions >= len(updates), "cal_dc updates miss the data path read")
        check(differing > 0, "cal_dc outputs do not depend on the bypass")
    return lines


# files

def write_hex(path: Path, values, digits: int) -> None:
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{value & mask:0{digits}x}\n" for value in values))


def write_case(case: Case, root: Path, core: model.Pwlc, outputs) -> None:
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    cfg = case.settings
    config = [cfg.freq, cfg.ampl, cfg.settle, cfg.ctrl, case.fill, PREFIX_PERIODS, len(case.data), 0]
    write_hex(folder / "config.hex", config, 8)
    write_hex(folder / "input.hex", (model.pack_lanes(c, 12) for c in case.data), 12)
    write_hex(folder / "expected.hex", (model.pack_lanes(y, 14) for y in outputs), 14)
    write_hex(folder / "final_words.hex", core.table.words(), 8)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    default = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=Path, default=default, help="folder of the case folders")
    args = parser.parse_args()

    for build in (cal_tone, cal_edges, cal_dc):
        case = build()
        core, outputs = simulate(case)
        print("\n".join(summarize(case, core, outputs)))
        write_case(case, args.out, core, outputs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
