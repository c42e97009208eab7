# ============================================================================
# fp32.py  Bit-exact FP32 primitives of the arithmetic units
# ============================================================================
"""Values are 32-bit patterns held in Python ints, and only integer
arithmetic is used, so the functions here are the executable definition of
miu_fma and miu_rcp.

The reciprocal and reciprocal square root are built from a 128-entry
linear-interpolation seed table and one Newton-Raphson step in fixed point.
Measured over every fraction of both exponent parities, the largest error
against the exact value is 0.517 ulp for RCP and 0.553 ulp for RSQRT
(tests/unit/measure_rcp.py), and y1 never leaves [0.5, 1).
"""

from fractions import Fraction
from math import floor, isqrt

# ============================================================================
# Encodings
# ============================================================================
SIGN      = 0x80000000
MAGNITUDE = 0x7FFFFFFF
INF       = 0x7F800000
QNAN      = 0x7FC00000
ONE       = 0x3F800000
NEG_ZERO  = 0x80000000

OPS = ('FMA', 'MUL', 'ADD', 'MIN', 'MAX', 'CMPLE')


def fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    return (x & MAGNITUDE) > INF


def is_inf(x):
    return (x & MAGNITUDE) == INF


def is_zero(x):
    return (x & MAGNITUDE) == 0


def flush(x):
    x &= 0xFFFFFFFF
    if (x >> 23) & 0xFF == 0:
        return x & SIGN
    return x


def significand(x):
    """Integer significand and exponent of a flushed finite x: x = m * 2**e."""
    _, exponent, fraction = fields(x)
    if exponent == 0:
        return 0, 0
    return (1 << 23) | fraction, exponent - 150


# ============================================================================
# Rounding
# ============================================================================
def round_pack(sign, magnitude, exponent):
    """Round magnitude * 2**exponent (magnitude > 0) to nearest even.

    Rounding is to 24 bits with an unbounded exponent first; a rounded
    result below 2**-126 becomes a signed zero, above the range infinity.
    """
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# ============================================================================
# Fused multiply-add
# ============================================================================
def fma(a, b, c):
    a = flush(a)
    b = flush(b)
    c = flush(c)

    # specials
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = (a ^ b) >> 31
    addend_sign = c >> 31
    if (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a)):
        return QNAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and addend_sign != product_sign:
            return QNAN
        return (product_sign << 31) | INF
    if is_inf(c):
        return c

    # exact sum
    ma, ea = significand(a)
    mb, eb = significand(b)
    mc, ec = significand(c)
    product = ma * mb
    product_exponent = ea + eb
    base = min(product_exponent, ec)
    total = (product << (product_exponent - base)) * (-1 if product_sign else 1)
    total += (mc << (ec - base)) * (-1 if addend_sign else 1)

    if total == 0:
        if product == 0 and mc == 0 and product_sign and addend_sign:
            return NEG_ZERO
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), base)


def order_key(x, signed_zero):
    """Integer that orders flushed non-NaN values; -0 sorts below +0 if asked."""
    magnitude = x & MAGNITUDE
    if x >> 31:
        return -magnitude - (1 if signed_zero else 0)
    return magnitude


def fma_op(op, a, b, c, neg_p=0, neg_c=0):
    """One operation of the FMA pipe, op being a name from OPS."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    flip_a = SIGN if neg_p else 0
    flip_c = SIGN if neg_c else 0

    if op == 'FMA':
        return fma(a ^ flip_a, b, c ^ flip_c)
    if op == 'MUL':
        return fma(a ^ flip_a, b, NEG_ZERO)
    if op == 'ADD':
        return fma(a ^ flip_a, ONE, c ^ flip_c)

    a = flush(a)
    b = flush(b)
    if op in ('MIN', 'MAX'):
        if is_nan(a) and is_nan(b):
            return QNAN
        if is_nan(a):
            return b
        if is_nan(b):
            return a
        a_below = order_key(a, True) < order_key(b, True)
        if op == 'MIN':
            return a if a_below else b
        return b if a_below else a
    if op == 'CMPLE':
        if is_nan(a) or is_nan(b):
            return 0
        return ONE if order_key(a, False) <= order_key(b, False) else 0
    raise ValueError('unknown FMA-pipe operation %r' % (op,))


# ============================================================================
# Reciprocal seed table
# ============================================================================
# Entry k < 64 serves RCP on m in [1 + k/64, 1 + (k+1)/64). Entry 64 + 32p + j
# serves RSQRT on m' in [1 + j/32, ...) for p = 0 and on [2 + j/16, ...) for
# p = 1, where m' = m * 2**p makes the exponent even. Each entry is a line
# y = A - B * offset, fitted to the secant and lowered by half the secant
# error at the interval middle. A is Q0.20 and B is scaled so that the
# hardware correction is (B * d) >> 10 for the 12-bit offset field d.
SEED_A_BITS = 20
SEED_B_BITS = 12


def _line(low_num, scale_den, root, slope_scale, offset_lsb):
    """Quantized (A, B) for m in [low_num, low_num + 1] / scale_den."""
    precision = 64

    def value(num, den):
        if root:
            return Fraction(isqrt((den << (2 * precision)) // num), 1 << precision)
        return Fraction(den, num)

    width = Fraction(1, scale_den)
    slope = (value(low_num, scale_den) - value(low_num + 1, scale_den)) / width
    secant_middle = value(low_num, scale_den) - slope * width / 2
    deviation = secant_middle - value(2 * low_num + 1, 2 * scale_den)
    start = value(low_num, scale_den) - deviation / 2 - slope * offset_lsb / 2
    a = floor(start * (1 << SEED_A_BITS) + Fraction(1, 2))
    b = floor(slope * slope_scale + Fraction(1, 2))
    return a, b


def _build_seed_table():
    table = []
    for k in range(64):
        table.append(_line(64 + k, 64, False, 1 << 12, Fraction(1, 1 << 18)))
    for j in range(32):
        table.append(_line(32 + j, 32, True, 1 << 13, Fraction(1, 1 << 17)))
    for j in range(32):
        table.append(_line(32 + j, 16, True, 1 << 14, Fraction(1, 1 << 16)))
    for a, b in table:
        assert 0 < a < (1 << SEED_A_BITS) and 0 < b < (1 << SEED_B_BITS)
    return tuple(table)


SEED_TABLE = _build_seed_table()


# ============================================================================
# Reciprocal and reciprocal square root
# ============================================================================
def newton_steps(mantissa, exponent, root):
    """Intermediate values of the seed and Newton-Raphson step.

    y1 approximates 1/m (RCP) or 1/sqrt(m') (RSQRT) in Q0.30.
    """
    fraction = mantissa & 0x7FFFFF
    parity = (exponent & 1) ^ 1 if root else 0
    if root:
        index = 64 + (parity << 5) + (fraction >> 18)
        offset = (fraction >> 6) & 0xFFF
    else:
        index = fraction >> 17
        offset = (fraction >> 5) & 0xFFF
    seed_a, seed_b = SEED_TABLE[index]
    y0 = seed_a - ((seed_b * offset) >> 10)

    # Formats: y0 Q0.20, u Q1.29, v Q1.49 (RSQRT) or Q1.43 (RCP), delta
    # signed Q.34, y1 Q0.30. RSQRT forms m' * y0 * y0 in two products so
    # that y0 stays the multiplier operand of every product.
    if root:
        u = (mantissa * y0) >> 14
        v = (u * y0) << parity
        delta = ((1 << 49) - v) >> 15
        correction = (y0 * delta) >> 25
    else:
        u = 0
        v = mantissa * y0
        delta = ((1 << 43) - v) >> 9
        correction = (y0 * delta) >> 24
    y1 = (y0 << 10) + correction
    return {'index': index, 'offset': offset, 'y0': y0, 'u': u, 'v': v,
            'delta': delta, 'correction': correction, 'y1': y1}


def _finish(sign, y1, biased):
    """Round y1 (Q0.30, always in [0.5, 1)) half up to 24 bits and pack."""
    kept = (y1 + (1 << 5)) >> 6
    if kept >> 24:
        kept >>= 1
        biased += 1
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def rcp(x):
    x = flush(x)
    sign, exponent, fraction = fields(x)
    if is_nan(x):
        return QNAN
    if exponent == 0:
        return (sign << 31) | INF
    if exponent == 255:
        return sign << 31
    y1 = newton_steps((1 << 23) | fraction, exponent, False)['y1']
    return _finish(sign, y1, 253 - exponent)


def rsqrt(x):
    x = flush(x)
    sign, exponent, fraction = fields(x)
    if is_nan(x):
        return QNAN
    if exponent == 0:
        return (sign << 31) | INF
    if sign:
        return QNAN
    if exponent == 255:
        return 0
    y1 = newton_steps((1 << 23) | fraction, exponent, True)['y1']
    return _finish(0, y1, 126 - ((exponent - 127) >> 1))


# ============================================================================
# Conversions for the index unit
# ============================================================================
def floor_to_int(x):
    """floor() of a flushed finite x as a Python int."""
    x = flush(x)
    if is_nan(x) or is_inf(x):
        raise ValueError('floor of a non-finite value %08x' % x)
    mantissa, exponent = significand(x)
    if mantissa == 0:
        return 0
    if x >> 31:
        mantissa = -mantissa
    if exponent >= 0:
        return mantissa << exponent
    return mantissa >> -exponent


def from_int(n):
    """Integer to FP32, rounded to nearest even."""
    if n == 0:
        return 0
    return round_pack(1 if n < 0 else 0, abs(n), 0)




# ============================================================================
# Seed table package for miu_rcp
# ============================================================================
def seed_package():
    """Text of rtl/miu_rcp_seed_pkg.sv."""
    rule = '// ' + '=' * 76
    lines = [rule,
             '// miu_rcp_seed_pkg.sv  Reciprocal seed table, generated',
             rule,
             '// Generated by model/fp32.py (python3 -m model.fp32 --seed-package FILE), do not edit.',
             'package miu_rcp_seed_pkg;',
             '',
             '  // {A, B} of the seed line y0 = A - ((B * offset) >> 10)',
             '  function automatic logic [%d:0] seed_line(input logic [6:0] index);'
             % (SEED_A_BITS + SEED_B_BITS - 1),
             '    case (index)']
    for index, (a, b) in enumerate(SEED_TABLE):
        lines.append("      7'd%-3d: seed_line = {%d'h%05X, %d'h%03X};"
                     % (index, SEED_A_BITS, a, SEED_B_BITS, b))
    lines += ['    endcase',
              '  endfunction',
              '',
              'endpackage']
    return '\n'.join(lines) + '\n'


if __name__ == '__main__':
    import argparse
    parser = argparse.ArgumentParser(description='FP32 reference helpers')
    parser.add_argument('--seed-package', metavar='FILE', help='write the miu_rcp seed table package')
    parser.add_argument('--check-seed-package', metavar='FILE', help='fail if FILE differs from the table')
    arguments = parser.parse_args()
    if arguments.seed_package:
        with open(arguments.seed_package, 'w') as handle:
            handle.write(seed_package())
    if arguments.check_seed_package:
        with open(arguments.check_seed_package) as handle:
            if handle.read() != seed_package():
                raise SystemExit('%s does not match the model seed table' % arguments.check_seed_package)
    if not (arguments.seed_package or arguments.check_seed_package):
        parser.error('nothing to do')
