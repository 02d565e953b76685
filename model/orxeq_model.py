import math

FRAME = 1024
POINTS = 256
LAGS = 32
TAPS = 32

FP_ONE = 0x3F800000
FP_MAX = 0x7F7FFFFF
SIGN = 0x80000000


# SAMPLE LAYOUT

def sat16(v):
    return max(-32768, min(32767, v))


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def pack(sample):
    re, im = sample
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack(word):
    return (signed16(word), signed16(word >> 16))


def br7(i):
    return int('{:07b}'.format(i)[::-1], 2)


def br8(i):
    return int('{:08b}'.format(i)[::-1], 2)


# FP32

def fp_decode(bits):
    """Return (mantissa, exponent) with value mantissa * 2^exponent."""
    exponent_field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent_field == 0:
        return 0, 0
    if exponent_field == 0xFF:
        raise ValueError('NaN or infinity operand 0x%08X' % bits)
    mantissa = fraction | 0x800000
    if bits & SIGN:
        mantissa = -mantissa
    return mantissa, exponent_field - 150


def fp_round(mantissa, exponent):
    """Round mantissa * 2^exponent once to FP32, with the block's rules."""
    if mantissa == 0:
        return 0
    sign = SIGN if mantissa < 0 else 0
    magnitude = abs(mantissa)
    excess = magnitude.bit_length() - 24
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            excess += 1
        magnitude = kept
        exponent += excess
    else:
        magnitude <<= -excess
        exponent += excess
    exponent_field = exponent + 150

    # Tininess is judged after rounding, so a value that rounds up to the
    # smallest normal is kept.
    if exponent_field < 1:
        return 0
    if exponent_field > 254:
        return sign | FP_MAX
    return sign | (exponent_field << 23) | (magnitude & 0x7FFFFF)


def fma32(a, b, c):
    ma, ea = fp_decode(a)
    mb, eb = fp_decode(b)
    mc, ec = fp_decode(c)
    product = ma * mb
    if product == 0:
        return fp_round(mc, ec)
    ep = ea + eb
    if mc == 0:
        return fp_round(product, ep)
    low = min(ep, ec)
    total = (product << (ep - low)) + (mc << (ec - low))
    return fp_round(total, low)


def neg(bits):
    return bits ^ SIGN


def fp_from_int(value, shift=0):
    """Exact value * 2^shift for a value of at most 24 bits."""
    return fp_round(value, shift)


def fp_value(bits):
    # A float64 holds every FP32 value exactly.
    mantissa, exponent = fp_decode(bits)
    return math.ldexp(mantissa, exponent)


def fp_greater(a, b):
    return fp_value(a) > fp_value(b)


def recip32(e, trace=None, name='recip'):
    exponent_field = (e >> 23) & 0xFF
    index = (e >> 16) & 0x7F
    divisor = 257 + 2 * index
    seed_scale = (2 * 65536 + divisor) // (2 * divisor)
    seed_exponent = 253 - exponent_field
    if seed_exponent < 1:
        x0 = 0
    else:
        x0 = (seed_exponent << 23) | ((seed_scale - 128) << 16)
    minus_e = neg(e)
    x = x0
    for step in (1, 2):
        error = _traced(trace, '%s.e%d' % (name, step), minus_e, x, FP_ONE)
        x = _traced(trace, '%s.x%d' % (name, step), x, error, x)
    return x


def _traced(trace, name, a, b, c):
    result = fma32(a, b, c)
    if trace is not None:
        trace.append((name, a, b, c, result))
    return result


# CAPTURE

def _sample(item):
    if isinstance(item, int):
        return unpack(item)
    return (int(item[0]), int(item[1]))


def capture(ref_stream, obs_stream, ref_delay, obs_delay):
    ref = [_sample(s) for s in ref_stream[ref_delay:ref_delay + FRAME]]
    obs = [_sample(s) for s in obs_stream[obs_delay:obs_delay + FRAME]]
    if len(ref) != FRAME or len(obs) != FRAME:
        raise ValueError('stream shorter than delay + 1,024 samples')
    return ref, obs


# FFT

def _twiddle_part(value):
    return max(-32768, min(32767, math.floor(32768 * value + 0.5)))


_TWIDDLES = {}


def twiddle(k, inverse):
    key = (k, bool(inverse))
    if key not in _TWIDDLES:
        angle = 2 * math.pi * k / POINTS
        c = _twiddle_part(math.cos(angle))
        d = _twiddle_part(math.sin(angle))
        _TWIDDLES[key] = (c, d if inverse else -d)
    return _TWIDDLES[key]


def butterfly(top, bottom, k, inverse):
    if k == 0:
        t = bottom
    else:
        c, d = twiddle(k, inverse)
        t = ((bottom[0] * c - bottom[1] * d + (1 << 14)) >> 15,
             (bottom[0] * d + bottom[1] * c + (1 << 14)) >> 15)
    upper = (sat16((top[0] + t[0] + 1) >> 1), sat16((top[1] + t[1] + 1) >> 1))
    lower = (sat16((top[0] - t[0] + 1) >> 1), sat16((top[1] - t[1] + 1) >> 1))
    return upper, lower


def fft_stage(x, s, inverse):
    y = [None] * POINTS
    for i in range(POINTS // 2):
        k = (br7(i) >> (7 - s)) << (7 - s)
        y[2 * i], y[2 * i + 1] = butterfly(x[i], x[i + 128], k, inverse)
    return y


def fft(x, inverse):
    y = [_sample(v) for v in x]
    for s in range(8):
        y = fft_stage(y, s, inverse)
    return y


def bins(positions):
    natural = [None] * POINTS
    for p, value in enumerate(positions):
        natural[br8(p)] = value
    return natural


# WELCH SUMS

def _wrap32(v):
    v &= 0xFFFFFFFF
    return v - (1 << 32) if v & SIGN else v


def segment_spectra(ref, obs, segment):
    start = 128 * segment
    x = bins(fft(ref[start:start + POINTS], False))
    y = bins(fft(obs[start:start + POINTS], False))
    return x, y


def welch(ref, obs, segments):
    count = segments & 7 or 1
    xspec = [(0, 0)] * POINTS
    pspec = [0] * POINTS
    for g in range(count):
        x, y = segment_spectra(ref, obs, g)
        for k in range(POINTS):
            (xr, xi), (yr, yi) = x[k], y[k]
            cross_re = (xr * yr + xi * yi) >> 3
            cross_im = (xi * yr - xr * yi) >> 3
            power = (yr * yr + yi * yi) >> 2
            xspec[k] = (_wrap32(xspec[k][0] + cross_re),
                        _wrap32(xspec[k][1] + cross_im))
            pspec[k] = (pspec[k] + power) & 0xFFFFFFFF
    return xspec, pspec


# NORMALIZATION AND INVERSE TRANSFORMS

def _least_shift(peak):
    for shift in range(18):
        if peak < 1 << (15 + shift):
            return shift
    return 17


def shifts(xspec, pspec):
    peak_cross = max(max(abs(re), abs(im)) for re, im in xspec)
    peak_power = max(pspec)
    return _least_shift(peak_cross), _least_shift(peak_power)


def inverse_full(xspec, pspec, sh_x, sh_p):
    """Both inverse transforms, all 256 lags in natural order."""
    cross_in = [(re >> sh_x, im >> sh_x) for re, im in xspec]
    power_in = [(v >> sh_p, 0) for v in pspec]
    for values in (cross_in, power_in):
        for re, im in values:
            if not (-32768 <= re <= 32767 and -32768 <= im <= 32767):
                raise ValueError('normalized sum exceeds 16 bits')
    cross = bins(fft(cross_in, True))
    auto = bins(fft(power_in, True))
    return cross, auto


def inverse_lags(xspec, pspec, sh_x, sh_p):
    cross, auto = inverse_full(xspec, pspec, sh_x, sh_p)
    return cross[:LAGS], auto[:LAGS]


# SOLVER

def lags_to_fp(lags, shift):
    return [(fp_from_int(re, shift), fp_from_int(im, shift)) for re, im in lags]


def regularize(r0_re, weight, floor, sh_p, trace=None):
    """Return (E0, F) for lag 0 of the autocorrelation."""
    w = fp_from_int(weight & 0xFFFF, -16)
    floor_value = fp_from_int(floor & 0xFFFF, sh_p + 2)
    lam = _traced(trace, 'lam', r0_re, w, 0)
    if not fp_greater(lam, floor_value):
        lam = floor_value
    e0 = _traced(trace, 'E0', r0_re, FP_ONE, lam)
    return e0, floor_value


def levinson(p, r, weight, floor, sh_p, trace=None):
    zero = (0, 0)
    h = [zero] * TAPS
    energy, floor_value = regularize(r[0][0], weight, floor, sh_p, trace)
    if not fp_greater(energy, floor_value):
        return h, 0, True

    f = lambda name, a, b, c: _traced(trace, name, a, b, c)
    inv = recip32(energy, trace, 'recip0')
    h[0] = (f('u0.re', p[0][0], inv, 0), f('u0.im', p[0][1], inv, 0))
    a = [None] * TAPS

    for n in range(1, TAPS):
        # reflection inner product
        b_re, b_im = r[n]
        for i in range(1, n):
            ar, ai = a[i]
            rr, ri = r[n - i]
            b_re = f('b%d.re.%d.0' % (n, i), ar, rr, b_re)
            b_re = f('b%d.re.%d.1' % (n, i), neg(ai), ri, b_re)
            b_im = f('b%d.im.%d.0' % (n, i), ar, ri, b_im)
            b_im = f('b%d.im.%d.1' % (n, i), ai, rr, b_im)

        # solution inner product
        g_re, g_im = p[n]
        for i in range(n):
            hr, hi = h[i]
            rr, ri = r[n - i]
            g_re = f('g%d.re.%d.0' % (n, i), neg(hr), rr, g_re)
            g_re = f('g%d.re.%d.1' % (n, i), hi, ri, g_re)
            g_im = f('g%d.im.%d.0' % (n, i), neg(hr), ri, g_im)
            g_im = f('g%d.im.%d.1' % (n, i), neg(hi), rr, g_im)

        # predictor update
        k_re = f('k%d.re' % n, neg(b_re), inv, 0)
        k_im = f('k%d.im' % n, neg(b_im), inv, 0)
        updated = list(a)
        for i in range(1, n):
            ar, ai = a[i]
            qr, qi = a[n - i]
            t = f('a%d.re.%d.0' % (n, i), k_re, qr, ar)
            new_re = f('a%d.re.%d.1' % (n, i), k_im, qi, t)
            t = f('a%d.im.%d.0' % (n, i), k_im, qr, ai)
            new_im = f('a%d.im.%d.1' % (n, i), neg(k_re), qi, t)
            updated[i] = (new_re, new_im)
        updated[n] = (k_re, k_im)
        a = updated

        t = f('E%d.0' % n, k_re, b_re, energy)
        energy = f('E%d.1' % n, k_im, b_im, t)
        if not fp_greater(energy, floor_value):
            return h, n, True

        # solution update
        inv = recip32(energy, trace, 'recip%d' % n)
        u_re = f('u%d.re' % n, g_re, inv, 0)
        u_im = f('u%d.im' % n, g_im, inv, 0)
        updated = list(h)
        for i in range(n):
            cr, ci = a[n - i]
            hr, hi = h[i]
            t = f('h%d.re.%d.0' % (n, i), u_re, cr, hr)
            new_re = f('h%d.re.%d.1' % (n, i), u_im, ci, t)
            t = f('h%d.im.%d.0' % (n, i), u_im, cr, hi)
            new_im = f('h%d.im.%d.1' % (n, i), neg(u_re), ci, t)
            updated[i] = (new_re, new_im)
        updated[n] = (u_re, u_im)
        h = updated

    return h, TAPS, False


def round_component(bits):
    mantissa, exponent = fp_decode(bits)
    scale = exponent + 12
    if scale >= 0:
        value = mantissa << scale
    else:
        value = (2 * mantissa + (1 << -scale)) >> (1 - scale)
    clamped = max(-8192, min(8191, value))
    return clamped, clamped != value


def round_taps(h):
    taps = []
    sat = False
    for re_bits, im_bits in h:
        re, sat_re = round_component(re_bits)
        im, sat_im = round_component(im_bits)
        taps.append((re, im))
        sat = sat or sat_re or sat_im
    return taps, sat


# INVERSE FIR

def fir(taps, obs):
    y = [_sample(v) for v in obs]
    out = []
    for n in range(FRAME):
        acc_re = 0
        acc_im = 0
        for k in range(min(TAPS, n + 1)):
            hr, hi = taps[k]
            yr, yi = y[n - k]
            acc_re += hr * yr - hi * yi
            acc_im += hr * yi + hi * yr
        out.append((sat16((acc_re + 2048) >> 12), sat16((acc_im + 2048) >> 12)))
    return out


# REGISTERS

def tap_word(tap):
    return pack(tap)


def scale_word(sh_x, sh_p):
    return (sh_x & 0x1F) | ((sh_p & 0x1F) << 8)


def register_fields(regs):
    if 'DELAY' in regs:
        ref_delay = regs['DELAY'] & 0xFF
        obs_delay = (regs['DELAY'] >> 16) & 0xFF
    else:
        ref_delay = regs.get('REF_DELAY', 0) & 0xFF
        obs_delay = regs.get('OBS_DELAY', 0) & 0xFF
    return {
        'REF_DELAY': ref_delay,
        'OBS_DELAY': obs_delay,
        'SEGMENTS': regs.get('SEGMENTS', 7) & 7 or 1,
        'WEIGHT': regs.get('WEIGHT', 0x10) & 0xFFFF,
        'FLOOR': regs.get('FLOOR', 0x10) & 0xFFFF,
    }


# WHOLE ESTIMATE

def estimate(ref_stream, obs_stream, regs, trace=None):
    fields = register_fields(regs)
    ref, obs = capture(ref_stream, obs_stream, fields['REF_DELAY'], fields['OBS_DELAY'])
    xspec, pspec = welch(ref, obs, fields['SEGMENTS'])
    sh_x, sh_p = shifts(xspec, pspec)
    cross_full, auto_full = inverse_full(xspec, pspec, sh_x, sh_p)
    cross = cross_full[:LAGS]
    auto = auto_full[:LAGS]
    p = lags_to_fp(cross, sh_x + 3)
    r = lags_to_fp(auto, sh_p + 2)
    e0, floor_value = regularize(r[0][0], fields['WEIGHT'], fields['FLOOR'], sh_p)
    h, order, limited = levinson(p, r, fields['WEIGHT'], fields['FLOOR'], sh_p, trace)
    taps, sat = round_taps(h)
    outputs = fir(taps, obs)
    return {
        'regs': fields,
        'ref': ref,
        'obs': obs,
        'spectra': [segment_spectra(ref, obs, g) for g in range(fields['SEGMENTS'])],
        'xspec': xspec,
        'pspec': pspec,
        'sh_x': sh_x,
        'sh_p': sh_p,
        'scale': scale_word(sh_x, sh_p),
        'cross_full': cross_full,
        'auto_full': auto_full,
        'cross': cross,
        'auto': auto,
        'p': p,
        'r': r,
        'e0': e0,
        'floor': floor_value,
        'h': h,
        'order': order,
        'limited': limited,
        'taps': taps,
        'sat': sat,
        'outputs': outputs,
    }
