#!/usr/bin/env python3
"""Writes a stream and the reference model's update requests for pwlc_updater_tb (+vectors=DIR)."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pwlc_model as model  # noqa: E402


def field(value: int, bits: int) -> int:
    return value & ((1 << bits) - 1)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path, help="folder for config.hex, stream.hex and requests.hex")
    parser.add_argument("--frac", type=int, default=model.FRAC_W)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    settings = model.Settings(
        freq=rng.getrandbits(32),
        ampl=rng.randrange(1 << 16) if rng.random() < 0.3 else rng.randrange(8192),
        settle=rng.randrange(40),
        cal_en=True,
        tbl_en=True,
        mu_shift=rng.randrange(16),
        kp_shift=rng.randrange(16),
    )
    updater = model.Updater(settings, args.frac)

    stream = []
    requests = []
    previous = 0
    mode = 0
    for n in range(args.cycles):
        if n % 64 == 0:
            mode = rng.randrange(3)
        if mode == 0:
            xs = [rng.randrange(-2048, 2048) for _ in range(4)]
        elif mode == 1:
            xs = [rng.choice((-1, 1)) * rng.randrange(1900, 2048) for _ in range(4)]
        else:
            xs = [rng.randrange(1500, 2048) if p % 2 == 0 else -rng.randrange(1500, 2049) for p in range(4)]
        xs = [max(-2048, min(2047, value)) for value in xs]
        ys = [model.saturate(4 * value + rng.randrange(-100, 101), 14) for value in xs]
        if rng.randrange(16) == 0:
            ys[rng.randrange(4)] = rng.choice((-8192, 8191))
        indices = []
        for value in xs:
            indices.append(model.index(value, previous, args.frac))
            previous = value
        stream.append((xs, ys))

        if n % 4 == 0:
            phase = (n >> 2) % 4
            sample = updater.take(n, phase, indices[phase], ys[phase])
            if sample.deltas is not None:
                idx = indices[phase]
                word = (n << 83) | (phase << 81) | (idx.row << 76) | (idx.col << 72)
                for corner, key in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
                    offset, gain = sample.deltas.get(key, (0, 0))
                    word |= (field(gain, 9) << (18 * corner + 9)) | (field(offset, 9) << (18 * corner))
                requests.append(word)

    args.out.mkdir(parents=True, exist_ok=True)
    config = [settings.freq, settings.ampl, settings.settle, settings.ctrl, args.cycles, len(requests)]
    (args.out / "config.hex").write_text("".join(f"{value:08x}\n" for value in config))
    lines = []
    for xs, ys in stream:
        x_word = sum(field(value, 12) << (12 * p) for p, value in enumerate(xs))
        y_word = sum(field(value, 14) << (14 * p) for p, value in enumerate(ys))
        lines.append(f"{(y_word << 48) | x_word:026x}\n")
    (args.out / "stream.hex").write_text("".join(lines))
    (args.out / "requests.hex").write_text("".join(f"{word:025x}\n" for word in requests))
    print(f"{args.cycles} cycles, {len(requests)} requests, frac {args.frac}, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
