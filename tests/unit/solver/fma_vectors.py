#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / 'model'))

import orxeq_model  # noqa: E402


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_operand(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse_fraction(rng):
    # A few set bits give exact ties and exact cancellation often
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randint(0, 22)
    return fraction


def zero_like(rng):
    # Signed zero or a subnormal, both read as zero
    fraction = 0 if rng.random() < 0.5 else rng.getrandbits(23)
    return pack(rng.getrandbits(1), 0, fraction)


def case(rng, kind):
    if kind == 'random':
        return random_operand(rng), random_operand(rng), random_operand(rng)

    if kind == 'near':
        # Product and addend of similar size
        a = random_operand(rng, 64, 190)
        b = random_operand(rng, 64, 190)
        exp_sum = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        exponent = max(1, min(254, exp_sum + rng.randint(-3, 3)))
        return a, b, pack(rng.getrandbits(1), exponent, rng.getrandbits(23))

    if kind == 'cancel':
        # Addend equal to minus the rounded product, or one ulp away
        a = random_operand(rng, 64, 190)
        b = random_operand(rng, 64, 190)
        product = orxeq_model.fma32(a, b, 0)
        c = product ^ 0x80000000
        if product & 0x7FFFFFFF and rng.random() < 0.5:
            c = (c & 0x80000000) | ((c & 0x7FFFFFFF) + rng.choice((-1, 1)))
        return a, b, c

    if kind == 'tie':
        a = pack(rng.getrandbits(1), rng.randint(100, 150), sparse_fraction(rng))
        b = pack(rng.getrandbits(1), rng.randint(100, 150), sparse_fraction(rng))
        exp_sum = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        exponent = max(1, min(254, exp_sum + rng.randint(-30, 30)))
        return a, b, pack(rng.getrandbits(1), exponent, sparse_fraction(rng))

    if kind == 'gap':
        # Large exponent gaps either way
        a = random_operand(rng, 40, 210)
        b = random_operand(rng, 40, 210)
        exp_sum = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        offset = rng.choice((1, -1)) * rng.randint(20, 80)
        exponent = max(1, min(254, exp_sum + offset))
        fraction = rng.getrandbits(23) if rng.random() < 0.7 else 0
        return a, b, pack(rng.getrandbits(1), exponent, fraction)

    if kind == 'tiny':
        # Results at and below the smallest normal
        a = random_operand(rng, 1, 80)
        b = random_operand(rng, 40, 130)
        c = random_operand(rng, 1, 8) if rng.random() < 0.7 else zero_like(rng)
        return a, b, c

    if kind == 'huge':
        a = random_operand(rng, 150, 254)
        b = random_operand(rng, 150, 254)
        c = random_operand(rng, 200, 254) if rng.random() < 0.5 else zero_like(rng)
        return a, b, c

    if kind == 'zero':
        operands = [random_operand(rng), random_operand(rng), random_operand(rng)]
        for index in rng.sample(range(3), rng.randint(1, 3)):
            operands[index] = zero_like(rng)
        return tuple(operands)

    raise ValueError(kind)


FIXED = [
    (0x3F800000, 0x3F800000, 0x00000000),
    (0x3F800000, 0x3F800000, 0xBF800000),
    (0x3F800000, 0x3F800000, 0x3F800000),
    (0x00000000, 0x00000000, 0x80000000),
    (0x80000000, 0x3F800000, 0x80000000),
    (0x3F800001, 0x3F800001, 0xBF800002),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x00000000),
    (0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF),
    (0x00800000, 0x3F000000, 0x00000000),
    (0x00800000, 0x3F7FFFFF, 0x00000000),
    (0x00FFFFFF, 0x3F000000, 0x00000000),
    (0x00800001, 0x3F800000, 0x80800000),
    (0x3F800000, 0x00400000, 0x3F800000),
    (0x4B000001, 0x3F800000, 0x3F000000),
    (0x4B000000, 0x3F800000, 0x3F000000),
    (0x4B000001, 0x3F800000, 0xBF000000),
    (0x4B800000, 0x3F800000, 0xBF000000),
    (0x4B800000, 0x3F800000, 0xB3000000),
    (0x33800000, 0x3F800000, 0x4B800000),
    (0xB3800000, 0x3F800000, 0x4B800000),
]

KINDS = ['random', 'near', 'cancel', 'tie', 'gap', 'tiny', 'huge', 'zero']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=4000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = list(FIXED)
    for index in range(args.count):
        vectors.append(case(rng, KINDS[index % len(KINDS)]))

    with open(args.out, 'w') as out:
        for a, b, c in vectors:
            out.write('%08x %08x %08x %08x\n' % (a, b, c, orxeq_model.fma32(a, b, c)))
    print('wrote %d vectors to %s' % (len(vectors), args.out))


if __name__ == '__main__':
    main()
