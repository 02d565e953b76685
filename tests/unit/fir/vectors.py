#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / 'model'))

import orxeq_model  # noqa: E402

TAPS = 32
FRAME = 1024

# Passes of the testbench, as (taps, samples)
PASSES = [('t0', 's0'), ('t1', 's0'), ('t2', 's1'), ('t3', 's2'), ('t0', 's2')]


def tap_sets(rng):
    sets = {}

    # Moderate taps around a unit main tap, with extremes at a few positions
    taps = rng.integers(-700, 700, size=(TAPS, 2))
    taps[0] = (4096, 0)
    taps[3] = (-8192, 8191)
    taps[17] = (8191, -8192)
    taps[31] = (-8192, -8192)
    sets['t0'] = taps

    # Full range
    taps = rng.integers(-8192, 8192, size=(TAPS, 2))
    taps[5] = (8191, 8191)
    taps[30] = (-8192, 8191)
    sets['t1'] = taps

    # Few small taps, so that rounding ties are common
    taps = np.zeros((TAPS, 2), dtype=np.int64)
    taps[0] = (1, 0)
    taps[1] = (0, -1)
    taps[12] = (1, 1)
    taps[31] = (-1, 0)
    sets['t2'] = taps

    # Every tap at the negative extreme gives an imaginary sum of exactly 2^34
    sets['t3'] = np.full((TAPS, 2), -8192, dtype=np.int64)
    return sets


def sample_sets(rng):
    sets = {}

    # Full-scale and small segments, with runs of extremes
    samples = rng.integers(-32768, 32768, size=(FRAME, 2))
    for start in range(128, FRAME, 256):
        samples[start:start + 128] = rng.integers(-3000, 3000, size=(128, 2))
    samples[40:72] = (-32768, -32768)
    samples[300:332] = (32767, -32768)
    samples[700:740] = rng.choice([-32768, 32767], size=(40, 2))
    sets['s0'] = samples

    # Multiples of 2048 give rounding ties of either sign
    samples = rng.integers(-16, 16, size=(FRAME, 2)) * 2048
    samples[::7] = rng.integers(-32768, 32768, size=(len(samples[::7]), 2))
    samples = np.clip(samples, -32768, 32767)
    sets['s1'] = samples

    # Negative extremes, then random extremes and zeros
    samples = rng.choice([-32768, 32767, 0, -1, 1], size=(FRAME, 2))
    samples[:512] = (-32768, -32768)
    sets['s2'] = samples
    return sets


def as_pairs(array):
    return [(int(re), int(im)) for re, im in array]


def write_lines(path, values, digits):
    path.write_text(''.join(f'{value:0{digits}x}\n' for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, type=pathlib.Path)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    taps = {name: as_pairs(value) for name, value in tap_sets(rng).items()}
    samples = {name: as_pairs(value) for name, value in sample_sets(rng).items()}
    args.out.mkdir(parents=True, exist_ok=True)

    for name, values in taps.items():
        words = [((im & 0x3FFF) << 14) | (re & 0x3FFF) for re, im in values]
        write_lines(args.out / f'taps_{name}.hex', words, 7)

    for name, values in samples.items():
        words = [orxeq_model.pack(sample) for sample in values]
        write_lines(args.out / f'samples_{name}.hex', words, 8)

    for index, (tap_name, sample_name) in enumerate(PASSES):
        out = orxeq_model.fir(taps[tap_name], samples[sample_name])
        words = [orxeq_model.pack(sample) for sample in out]
        write_lines(args.out / f'expect_{index}.hex', words, 8)

        # Coverage of the output cases
        parts = [part for sample in out for part in sample]
        saturated = sum(part in (-32768, 32767) for part in parts)
        accumulated = []
        for n in range(FRAME):
            acc_re = 0
            acc_im = 0
            for k in range(min(TAPS, n + 1)):
                hr, hi = taps[tap_name][k]
                yr, yi = samples[sample_name][n - k]
                acc_re += hr * yr - hi * yi
                acc_im += hr * yi + hi * yr
            accumulated += [acc_re, acc_im]
        ties = sum((acc & 0xFFF) == 0x800 for acc in accumulated)
        negative_ties = sum((acc & 0xFFF) == 0x800 and acc < 0 for acc in accumulated)
        print(f'vectors {index}: {tap_name} {sample_name} saturated {saturated} of {len(parts)}, '
              f'ties {ties} ({negative_ties} negative), peak {max(map(abs, accumulated))}')


if __name__ == '__main__':
    main()
