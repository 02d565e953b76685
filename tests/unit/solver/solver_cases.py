#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / 'model'))

import orxeq_model  # noqa: E402

LAGS = orxeq_model.LAGS


def quantize(values, scale):
    scaled = values * scale
    re = np.clip(np.round(scaled.real), -32768, 32767).astype(int)
    im = np.clip(np.round(scaled.imag), -32768, 32767).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def peak(values):
    return max(np.max(np.abs(values.real)), np.max(np.abs(values.imag)), 1e-30)


def correlations(x, y):
    # Biased estimates, so the autocorrelation matrix is positive definite before rounding
    length = len(y)
    auto = np.array([np.sum(y[m:] * np.conj(y[:length - m])) for m in range(LAGS)]) / length
    cross = np.array([np.sum(x[m:] * np.conj(y[:length - m])) for m in range(LAGS)]) / length
    return cross, auto


def random_case(rng, length, taps, noise):
    y = rng.normal(size=length) + 1j * rng.normal(size=length)
    channel = 0.2 * (rng.normal(size=taps) + 1j * rng.normal(size=taps))
    channel[0] += 1.0
    x = np.convolve(y, channel)[:length] + noise * (rng.normal(size=length) + 1j * rng.normal(size=length))
    return correlations(x, y)


def tone_case(rng, tones):
    # Exact correlations of a few tones, of rank equal to the number of tones
    m = np.arange(LAGS)
    auto = np.zeros(LAGS, dtype=complex)
    cross = np.zeros(LAGS, dtype=complex)
    for _ in range(tones):
        frequency = rng.random()
        gain = rng.normal() + 1j * rng.normal()
        auto += np.exp(2j * np.pi * frequency * m)
        cross += gain * np.exp(2j * np.pi * frequency * m)
    return cross, auto


def word(sample):
    re, im = sample
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def tap_word(tap):
    re, im = tap
    return (re & 0x3FFF) | ((im & 0x3FFF) << 14)


def solve(case):
    p = orxeq_model.lags_to_fp(case['cross'], case['sh_x'] + 3)
    r = orxeq_model.lags_to_fp(case['auto'], case['sh_p'] + 2)
    h, order, limited = orxeq_model.levinson(p, r, case['weight'], case['floor'], case['sh_p'])
    taps, sat = orxeq_model.round_taps(h)
    return taps, order, limited, sat


def build_cases(rng, count):
    cases = []

    def add(name, cross, auto, sh_p, weight, floor, auto_peak=30000.0, gain=1.0):
        # One scale for both sets, as after the spectral estimator, with the cross shift
        # chosen so its lags fit 16 bits; the taps then come out near the channel
        scale = auto_peak / peak(auto)
        sh_x = sh_p
        while peak(cross) * gain * scale * 2.0 ** (sh_p - sh_x - 1) >= 32000 and sh_x < 17:
            sh_x += 1
        cases.append({
            'name': name,
            'cross': quantize(cross * gain, scale * 2.0 ** (sh_p - sh_x - 1)),
            'auto': quantize(auto, scale),
            'sh_x': sh_x,
            'sh_p': sh_p,
            'weight': weight,
            'floor': floor,
        })

    # Zero lags stop at order 0
    zero = [(0, 0)] * LAGS
    cases.append({'name': 'zero', 'cross': zero, 'auto': zero, 'sh_x': 0, 'sh_p': 0,
                  'weight': 0x10, 'floor': 0x10})

    # Default weight and floor, random channels and shifts
    for index in range(count):
        cross, auto = random_case(rng, 512, int(rng.integers(1, 6)), 0.05)
        add('random%d' % index, cross, auto, int(rng.integers(0, 16)),
            int(rng.choice([0, 0x10, 0x100])), int(rng.choice([0, 0x10, 0x40])),
            auto_peak=float(rng.integers(4000, 32000)))

    # Two tones with lag 0 pulled down a little leave the matrix just indefinite, so the
    # prediction error falls below the floor after a few orders
    for tones, pull in ((2, 0.995), (1, 0.98), (3, 0.9)):
        cross, auto = tone_case(rng, tones)
        auto[0] *= pull
        add('tones%d' % tones, cross, auto, 3, 0, 0x400)

    # Large cross lags against small autocorrelation saturate the taps
    cross, auto = random_case(rng, 512, 2, 0.05)
    add('saturate', cross, auto, 0, 0x10, 0x10, gain=3.0)

    for case in cases:
        case['taps'], case['order'], case['limited'], case['sat'] = solve(case)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=6)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    cases = build_cases(rng, args.count)

    with open(args.out, 'w') as out:
        out.write('%d\n' % len(cases))
        for case in cases:
            out.write('%d %d %04x %04x %d %d %d\n' % (
                case['sh_x'], case['sh_p'], case['weight'], case['floor'],
                case['order'], int(case['limited']), int(case['sat'])))
            out.write(' '.join('%08x' % word(s) for s in case['cross']) + '\n')
            out.write(' '.join('%08x' % word(s) for s in case['auto']) + '\n')
            out.write(' '.join('%07x' % tap_word(t) for t in case['taps']) + '\n')
            print('%-10s order %2d limited %d sat %d' % (
                case['name'], case['order'], case['limited'], case['sat']))


if __name__ == '__main__':
    main()
