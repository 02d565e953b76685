#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import traceback
from fractions import Fraction

for variable in ('OMP_NUM_THREADS', 'OPENBLAS_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ.setdefault(variable, '2')

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import orxeq_model as m
import gen_cases

parser = argparse.ArgumentParser()
parser.add_argument('--inject', default='', help='corrupt the input of the named test to see it fail')
args = parser.parse_args()


def injected(name):
    return args.inject == name


# EXACT FP32 REFERENCE

def exact_value(bits):
    field = (bits >> 23) & 0xFF
    if field == 0:
        return Fraction(0)
    value = Fraction(0x800000 | (bits & 0x7FFFFF)) * Fraction(2) ** (field - 150)
    return -value if bits >> 31 else value


def exact_round(value):
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    elif Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = math.floor(scaled)
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent < -126:
        return 0
    if exponent > 127:
        return sign | 0x7F7FFFFF
    return sign | ((exponent + 127) << 23) | (kept - (1 << 23))


def exact_fma(a, b, c):
    return exact_round(exact_value(a) * exact_value(b) + exact_value(c))


def fp_bits(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# TESTS

def test_fma():
    rng = random.Random(11)
    cases = []

    # random operands, moderate and full exponent range
    for _ in range(4000):
        spread = 20 if rng.random() < 0.7 else 126
        a, b, c = (fp_bits(rng.getrandbits(1), rng.randint(127 - spread, 127 + spread),
                           rng.getrandbits(23)) for _ in range(3))
        cases.append((a, b, c))

    # cancellation against the rounded product
    for _ in range(2000):
        a = fp_bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(23))
        b = fp_bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(23))
        product = m.fma32(a, b, 0)
        c = m.neg(product) ^ rng.choice([0, 0, 1, 2, 0x10])
        cases.append((a, b, c))

    # ties: a*b is exactly half an ulp of c, or 1.5 ulps
    for _ in range(2000):
        exponent = rng.randint(60, 190)
        c = fp_bits(rng.getrandbits(1), exponent, rng.getrandbits(23))
        half_ulp = fp_bits(0, exponent - 24, 0)
        b = rng.choice([m.FP_ONE, 0x40400000, 0xBF800000, 0xC0400000])
        cases.append((half_ulp, b, c))

    # exact zeros, subnormal operands, flushed and clamped results
    cases += [
        (0x3F800000, 0x40000000, 0xC0000000),
        (0xBF800000, 0x40000000, 0x40000000),
        (0x00000000, 0x3F800000, 0x80000000),
        (0x80000000, 0x80000000, 0x00000000),
        (0x00400000, 0x3F800000, 0x00000000),
        (0x3F800000, 0x3F800000, 0x00000001),
        (0x007FFFFF, 0x7F000000, 0x3F800000),
        (0x0D800000, 0x12000000, 0x00000000),
        (0x0D800000, 0x92000000, 0x00000000),
        (0x00800000, 0x3F000000, 0x00000000),
        (0x00800001, 0x3F7FFFFF, 0x00000000),
        (0x00FFFFFF, 0x3F000000, 0x00000000),
        (0x00800000, 0x3F800000, 0x80800001),
        (0x7F7FFFFF, 0x40000000, 0x00000000),
        (0xFF7FFFFF, 0x40000000, 0x00000000),
        (0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF),
        (0x7F7FFFFF, 0x3F800000, 0x73800000),
        (0x7F7FFFFF, 0x3F800000, 0x73000000),
    ]

    failures = []
    for number, (a, b, c) in enumerate(cases):
        got = m.fma32(a, b, c)
        if injected('fma') and number == len(cases) - 1:
            got ^= 1
        want = exact_fma(a, b, c)
        if got != want:
            failures.append('fma(%08X, %08X, %08X) = %08X, exact rounding gives %08X'
                            % (a, b, c, got, want))
    flushed = sum(1 for a, b, c in cases if exact_fma(a, b, c) == 0)
    return failures, '%d cases, %d with a +0 result' % (len(cases), flushed)


def test_recip():
    rng = random.Random(12)
    values = []
    for index in range(128):
        for _ in range(8):
            values.append(fp_bits(0, rng.randint(1, 252), (index << 16) | rng.getrandbits(16)))
    values += [0x3F800000, 0x3FFFFFFF, 0x00800000, 0x7E7FFFFF]
    bound = 2.0 ** -22
    worst = 0.0
    failures = []
    for number, e in enumerate(values):
        x = m.recip32(e)
        if injected('recip') and number == 0:
            x = m.fma32(x, 0x3F800100, 0)
        error = abs(float(exact_value(x) * exact_value(e)) - 1.0)
        worst = max(worst, error)
        if error > bound:
            failures.append('recip(%08X) = %08X, relative error %.3g' % (e, x, error))
    for e in (0x7E800000, 0x7F000000, 0x7F7FFFFF):
        if m.recip32(e) != 0:
            failures.append('recip(%08X) must be +0' % e)
    return failures, '%d values, worst relative error %.3g (bound 2^-22)' % (len(values), worst)


def fft_bound():
    # Per stage and complex output: rounding of the halving (0.5 per
    # component), the halved product rounding (0.25 per component) and the
    # halved twiddle quantization (|b| |dw| / 2 at most 0.5). A butterfly
    # averages two inputs, so earlier errors do not grow.
    halving = math.hypot(0.5, 0.5)
    product = math.hypot(0.25, 0.25)
    worst_dw = 0.0
    for k in range(256):
        for inverse in (False, True):
            c, d = m.twiddle(k, inverse)
            sign = 1 if inverse else -1
            angle = 2 * math.pi * k / 256
            exact = complex(32768 * math.cos(angle), sign * 32768 * math.sin(angle))
            worst_dw = max(worst_dw, abs(complex(c, d) - exact) / 32768)
    coefficient = 32768 * math.sqrt(2) * worst_dw / 2
    return halving + 7 * (halving + product + coefficient)


def test_fft():
    rng = np.random.default_rng(13)
    bound = fft_bound()
    worst = 0.0
    failures = []
    for trial in range(40):
        inverse = trial % 2 == 1
        data = rng.integers(-16384, 16384, (256, 2))
        if trial >= 36:
            data = np.full((256, 2), 16383) * (1 - 2 * (trial % 2))
        samples = [(int(re), int(im)) for re, im in data]
        got = np.array([complex(*v) for v in m.bins(m.fft(samples, inverse))])
        if injected('fft') and trial == 0:
            got[5] += 16
        values = data[:, 0] + 1j * data[:, 1]
        want = np.fft.ifft(values) if inverse else np.fft.fft(values) / 256
        error = np.max(np.abs(got - want))
        worst = max(worst, error)
        if error > bound:
            failures.append('%s trial %d: error %.2f LSB over bound %.2f'
                            % ('inverse' if inverse else 'forward', trial, error, bound))
    return failures, 'worst %.2f LSB, derived bound %.2f LSB' % (worst, bound)


def toeplitz_solution(p, r, e0):
    values_r = [complex(m.fp_value(re), m.fp_value(im)) for re, im in r]
    values_r[0] = complex(m.fp_value(e0), 0)
    values_p = np.array([complex(m.fp_value(re), m.fp_value(im)) for re, im in p])
    size = len(values_p)
    matrix = np.empty((size, size), complex)
    for i in range(size):
        for j in range(size):
            matrix[i, j] = values_r[i - j] if i >= j else np.conj(values_r[j - i])
    return np.linalg.solve(matrix, values_p), np.linalg.cond(matrix)


def test_levinson():
    failures = []
    notes = []
    rng = np.random.default_rng(14)
    sets = []
    for name in ('workload', 'lowlevel'):
        result = m.estimate(*gen_cases.stimulus(name))
        sets.append((name, result['p'], result['r'], result['sh_p']))

    # random Hermitian Toeplitz from a positive spectrum
    spectrum = 1000 + 30000 * rng.random(256)
    lags = np.fft.ifft(spectrum)[:32]
    cross = np.fft.ifft(spectrum * (rng.normal(size=256) + 1j * rng.normal(size=256)))[:32]
    r = m.lags_to_fp([(int(round(v.real)), int(round(v.imag))) for v in lags], 4)
    p = m.lags_to_fp([(int(round(v.real)), int(round(v.imag))) for v in cross], 4)
    sets.append(('random', p, r, 2))

    for name, p, r, sh_p in sets:
        if injected('levinson') and name == 'random':
            r = list(r)
            r[3] = (m.fma32(r[3][0], 0x3F880000, 0), r[3][1])
        trace = []
        h, order, limited = m.levinson(p, r, 0x10, 0x10, sh_p, trace)
        if order != 32:
            failures.append('%s: order %d, the comparison needs 32' % (name, order))
            continue
        e0 = [entry for entry in trace if entry[0] == 'E0'][0][4]
        if injected('levinson') and name == 'random':
            r = sets[-1][2]
        want, condition = toeplitz_solution(p, r, e0)
        got = np.array([complex(m.fp_value(re), m.fp_value(im)) for re, im in h])
        error = np.linalg.norm(got - want) / np.linalg.norm(want)
        bound = 32 * condition * 2.0 ** -24
        notes.append('%s %.2g (bound %.2g, %d FMAs)' % (name, error, bound, len(trace)))
        if error > bound:
            failures.append('%s: relative error %.3g over %.3g' % (name, error, bound))
    return failures, ', '.join(notes)


def equalization_gain(result, skip=m.TAPS):
    ref = np.array([complex(*v) for v in result['ref']])[skip:]
    obs = np.array([complex(*v) for v in result['obs']])[skip:]
    out = np.array([complex(*v) for v in result['outputs']])[skip:]
    before = np.sum(np.abs(ref - obs) ** 2)
    after = np.sum(np.abs(ref - out) ** 2)
    return 10 * math.log10(before / after)


def test_end_to_end():
    ref_stream, obs_stream, regs = gen_cases.stimulus('workload')
    if injected('end_to_end'):
        regs = dict(regs, REF_DELAY=regs['REF_DELAY'] + 5)
    result = m.estimate(ref_stream, obs_stream, regs)
    gain = equalization_gain(result)
    failures = []
    if gain < 20:
        failures.append('equalization gain %.1f dB, at least 20 dB needed' % gain)
    if result['sat'] or result['order'] != 32:
        failures.append('order %d, saturation %s' % (result['order'], result['sat']))
    return failures, 'gain %.1f dB, order %d' % (gain, result['order'])


def test_round():
    rng = random.Random(15)
    values = [fp_bits(rng.getrandbits(1), rng.randint(100, 130), rng.getrandbits(23)) for _ in range(3000)]
    values += [0x3A000000, 0xBA000000, 0x3AC00000, 0xBAC00000, 0x3FFFFFFF, 0xBFFFFFFF,
               0x40000000, 0xC0000000, 0x3FFFF000, 0xBFFFF800, 0x00000000, 0x80000000]
    failures = []
    clamps = 0
    for number, bits in enumerate(values):
        exact = math.floor(exact_value(bits) * 4096 + Fraction(1, 2))
        want = max(-8192, min(8191, exact))
        taps, sat = m.round_taps([(bits, 0)])
        got = taps[0][0]
        if injected('round') and number == 0:
            got += 1
        clamps += want != exact
        if got != want or sat != (want != exact):
            failures.append('tap %08X rounds to %d (sat %s), want %d' % (bits, got, sat, want))
    return failures, '%d values, %d clamped' % (len(values), clamps)


def test_fir():
    rng = np.random.default_rng(16)
    taps = rng.integers(-8192, 8192, (32, 2))
    obs = rng.integers(-32768, 32768, (1024, 2))
    obs[100:140] = [32767, -32768]
    taps[0] = [8191, -8192]
    got = np.array(m.fir([tuple(map(int, t)) for t in taps], [tuple(map(int, v)) for v in obs]))
    if injected('fir'):
        got[7, 1] -= 1
    failures = []
    saturated = int(np.sum(np.abs(got) >= 32767))
    for part, acc in (('re', np.convolve(taps[:, 0], obs[:, 0]) - np.convolve(taps[:, 1], obs[:, 1])),
                      ('im', np.convolve(taps[:, 0], obs[:, 1]) + np.convolve(taps[:, 1], obs[:, 0]))):
        want = np.clip((acc[:1024] + 2048) >> 12, -32768, 32767)
        column = 0 if part == 're' else 1
        wrong = np.nonzero(got[:, column] != want)[0]
        if len(wrong):
            failures.append('%s differs at %d samples, first %d' % (part, len(wrong), wrong[0]))
    return failures, 'exact integer convolution, %d saturated components' % saturated


def test_pack():
    failures = []
    for sample in ((0, 0), (-1, 1), (-32768, 32767), (12345, -23456)):
        word = m.pack(sample)
        if injected('pack'):
            word ^= 0x10000
        if m.unpack(word) != sample or not 0 <= word < 1 << 32:
            failures.append('pack/unpack %r gives %08X' % (sample, word))
    if m.pack((-2, 3)) != 0x0003FFFE:
        failures.append('pack(-2, 3) = %08X' % m.pack((-2, 3)))
    return failures, 'layout I in 15:0, Q in 31:16'


# MAIN

tests = [
    ('fma', test_fma),
    ('recip', test_recip),
    ('fft', test_fft),
    ('levinson', test_levinson),
    ('end_to_end', test_end_to_end),
    ('round', test_round),
    ('fir', test_fir),
    ('pack', test_pack),
]
if args.inject and args.inject not in dict(tests):
    sys.exit('unknown test %s' % args.inject)

failed = 0
for name, function in tests:
    try:
        failures, note = function()
    except Exception:
        failures, note = [traceback.format_exc()], 'crashed'
    print('%-10s %s  %s' % (name, 'FAIL' if failures else 'PASS', note))
    for line in failures[:10]:
        print('    ' + line)
    failed += bool(failures)

sys.exit(1 if failed else 0)
