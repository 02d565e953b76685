#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
MODEL = os.path.join(ROOT, 'model', 'orxeq_model.py')

if not os.path.isfile(MODEL):
    sys.exit('error: reference model %s is missing' % MODEL)

sys.path.insert(0, os.path.join(ROOT, 'model'))
import orxeq_model as model  # noqa: E402

FRAME = 1024


def random_stream(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(FRAME)]


def tone(cycles, phase):
    out = []
    for n in range(FRAME):
        angle = 2 * math.pi * cycles * n / 256 + phase
        out.append((model.sat16(round(32767 * math.cos(angle))), model.sat16(round(32767 * math.sin(angle)))))
    return out


def stimulus(kind, rng):
    if kind == 'random':
        return random_stream(rng), random_stream(rng)
    if kind == 'tone':
        return tone(17, 0.0), tone(17, 1.1)
    if kind == 'zero':
        return [(0, 0)] * FRAME, [(0, 0)] * FRAME
    raise ValueError(kind)


# name, stimulus, segments, ref /1 late, obs /1 late, solver delay, abort
CASES = [
    ('random_1', 'random', 1, 0, 0, 0, 0),
    ('random_7', 'random', 7, 9000, 11000, 300, 0),
    ('tone_1', 'tone', 1, 0, 0, 0, 0),
    ('tone_7', 'tone', 7, 0, 0, 0, 5000),
    ('zero_1', 'zero', 1, 0, 0, 0, 0),
    ('zero_7', 'zero', 7, 0, 0, 0, 0),
    ('tone_0', 'tone', 0, 0, 0, 0, 0),
    ('ref_late_4', 'random', 4, 12000, 0, 0, 0),
]


def check_twiddle_table():
    path = os.path.join(ROOT, 'rtl', 'orxeq_twiddle.sv')
    entries = {}
    with open(path) as table:
        for line in table:
            match = re.search(r"7'd(\d+): \{c, sine\} = 32'h([0-9a-f]{4})_([0-9a-f]{4});", line)
            if match:
                entries[int(match.group(1))] = (model.signed16(int(match.group(2), 16)),
                                                model.signed16(int(match.group(3), 16)))
    if sorted(entries) != list(range(128)):
        sys.exit('error: %s does not hold 128 twiddles' % path)
    for k, (c, sine) in entries.items():
        if (c, -sine) != model.twiddle(k, False) or (c, sine) != model.twiddle(k, True):
            sys.exit('error: twiddle %d of %s differs from the model' % (k, path))


def write_words(path, words):
    with open(path, 'w') as out:
        for word in words:
            out.write('%08x\n' % (word & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    check_twiddle_table()
    rng = random.Random(20250)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'cases.txt'), 'w') as table:
        for name, kind, segments, ref_late, obs_late, delay, abort in CASES:
            ref, obs = stimulus(kind, rng)
            xspec, pspec = model.welch(ref, obs, segments)
            sh_x, sh_p = model.shifts(xspec, pspec)
            cross, auto = model.inverse_lags(xspec, pspec, sh_x, sh_p)

            folder = os.path.join(args.out, name)
            os.makedirs(folder, exist_ok=True)
            write_words(os.path.join(folder, 'ref.hex'), [model.pack(s) for s in ref])
            write_words(os.path.join(folder, 'obs.hex'), [model.pack(s) for s in obs])
            expect = [sh_x, sh_p] + [model.pack(v) for v in cross] + [model.pack(v) for v in auto]
            write_words(os.path.join(folder, 'expect.hex'), expect)
            table.write('%s %d %d %d %d %d\n' % (name, segments, ref_late, obs_late, delay, abort))
            print('%-9s sh_x %2d sh_p %2d' % (name, sh_x, sh_p))


if __name__ == '__main__':
    main()
