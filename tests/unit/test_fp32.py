#!/usr/bin/env python3
# ============================================================================
# test_fp32.py  Check of model.fp32 against rational arithmetic
# ============================================================================
"""The reference below decodes operands to Fractions, computes exactly and
rounds with its own round-to-nearest-even, sharing no code with model.fp32."""

import argparse
import random
import sys
from fractions import Fraction
from math import floor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import fp32  # noqa: E402

CANONICAL_NAN = 0x7FC00000


# ============================================================================
# Reference
# ============================================================================
def decode(x):
    """('nan',), ('inf', sign) or ('num', sign, Fraction) after input flush."""
    sign = x >> 31
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 255:
        return ('nan',) if fraction else ('inf', sign)
    if exponent == 0:
        return ('num', sign, Fraction(0))
    value = Fraction((1 << 23) + fraction) * Fraction(2) ** (exponent - 150)
    return ('num', sign, -value if sign else value)


def encode_rounded(value):
    """Round a nonzero Fraction to FP32 by RNE with output flush."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * (1 << 23)
    whole = floor(scaled)
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole //= 2
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (whole - (1 << 23))


def reference_fma(a, b, c):
    da, db, dc = decode(a), decode(b), decode(c)
    if 'nan' in (da[0], db[0], dc[0]):
        return CANONICAL_NAN
    a_zero = da[0] == 'num' and da[2] == 0
    b_zero = db[0] == 'num' and db[2] == 0
    if (da[0] == 'inf' and b_zero) or (db[0] == 'inf' and a_zero):
        return CANONICAL_NAN
    product_sign = da[1] ^ db[1]
    if da[0] == 'inf' or db[0] == 'inf':
        if dc[0] == 'inf' and dc[1] != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | 0x7F800000
    if dc[0] == 'inf':
        return (dc[1] << 31) | 0x7F800000
    product = da[2] * db[2]
    total = product + dc[2]
    if total == 0:
        product_negative_zero = product == 0 and product_sign == 1
        addend_negative_zero = dc[2] == 0 and dc[1] == 1
        return 0x80000000 if product_negative_zero and addend_negative_zero else 0
    return encode_rounded(total)


def reference_order(x):
    """Sort key of a non-NaN decoded value with -0 below +0."""
    if x[0] == 'inf':
        return (Fraction(-1 if x[1] else 1) * 10 ** 60, 0)
    return (x[2], -1 if x[1] else 0) if x[2] == 0 else (x[2], 0)


def flushed(x):
    return x & 0x80000000 if (x >> 23) & 0xFF == 0 else x


def reference_op(op, a, b, c, neg_p, neg_c):
    if op == 'FMA':
        return reference_fma(a ^ (neg_p << 31), b, c ^ (neg_c << 31))
    if op == 'MUL':
        return reference_fma(a ^ (neg_p << 31), b, 0x80000000)
    if op == 'ADD':
        return reference_fma(a ^ (neg_p << 31), 0x3F800000, c ^ (neg_c << 31))
    da, db = decode(a), decode(b)
    if op == 'CMPLE':
        if da[0] == 'nan' or db[0] == 'nan':
            return 0
        return 0x3F800000 if reference_order(da)[0] <= reference_order(db)[0] else 0
    if da[0] == 'nan' and db[0] == 'nan':
        return CANONICAL_NAN
    if da[0] == 'nan':
        return flushed(b)
    if db[0] == 'nan':
        return flushed(a)
    a_below = reference_order(da) < reference_order(db)
    if op == 'MIN':
        return flushed(a) if a_below or a == b else flushed(b)
    return flushed(b) if a_below else flushed(a)


def reference_reciprocal(root, x):
    """(expected special result or None, exact Fraction value or None)."""
    d = decode(x)
    if d[0] == 'nan':
        return CANONICAL_NAN, None
    if d[0] == 'inf':
        if root and d[1]:
            return CANONICAL_NAN, None
        return d[1] << 31, None
    if d[2] == 0:
        return (d[1] << 31) | 0x7F800000, None
    if root and d[1]:
        return CANONICAL_NAN, None
    return None, d[2]


def reciprocal_error_ulp(root, x, result):
    """Error of result against 1/x or 1/sqrt(x) in ulp of the exact value."""
    _, value = reference_reciprocal(root, x)
    if root:
        low, high = sqrt_bounds(1 / value)
    else:
        low = high = 1 / value
    magnitude = abs(low)
    ulp = Fraction(2) ** -23
    while magnitude >= 2:
        magnitude /= 2
        ulp *= 2
    while magnitude < 1:
        magnitude *= 2
        ulp /= 2
    got = decode(result)
    if got[0] != 'num':
        return None
    return max(abs(got[2] - low), abs(got[2] - high)) / ulp


def sqrt_bounds(q):
    """Rationals within 2**-70 relative of sqrt(q), below and above."""
    from math import isqrt
    shift = 140
    scaled = q * (1 << (2 * shift))
    low = isqrt(floor(scaled))
    return Fraction(low, 1 << shift), Fraction(low + 1, 1 << shift)


# ============================================================================
# Operand generation
# ============================================================================
EDGES = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001,
    0x7FBFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x00800001,
    0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x3F800000, 0xBF800000, 0x3F800001,
    0x3F7FFFFF, 0x40000000, 0x3F000000, 0x1F800000, 0x20000000, 0x5F800000, 0x4B800000,
    0x33800000, 0x34000000, 0x3FFFFFFF, 0x1FFFFFFF, 0x5F7FFFFF,
]


def random_operand(rng):
    kind = rng.randrange(10)
    sign = rng.randrange(2) << 31
    if kind == 0:
        return rng.choice(EDGES) ^ (sign if rng.randrange(4) == 0 else 0)
    if kind == 1:
        return sign | (rng.randrange(1, 5) << 23) | rng.randrange(1 << 23)
    if kind == 2:
        return sign | (rng.randrange(250, 255) << 23) | rng.randrange(1 << 23)
    if kind == 3:
        return sign | (rng.randrange(100, 155) << 23) | rng.choice((0, 1, 0x7FFFFF, rng.randrange(1 << 23)))
    return rng.randrange(1 << 32)


def cancelling_addend(rng, a, b):
    """An addend close to -a*b, so the sum cancels to a few bits."""
    da, db = decode(a), decode(b)
    if da[0] != 'num' or db[0] != 'num' or da[2] == 0 or db[2] == 0:
        return random_operand(rng)
    target = -(da[2] * db[2])
    if abs(target) >= Fraction(2) ** 128 or abs(target) < Fraction(2) ** -126:
        return random_operand(rng)
    guess = encode_rounded(target)
    return (guess + rng.randrange(-2, 3)) & 0xFFFFFFFF


def near_tiny_operands(rng):
    """Operands whose product lies about 2**-126, for output flush boundaries."""
    ea = rng.randrange(1, 127)
    eb = 127 - ea + rng.randrange(-2, 2)
    if not 1 <= eb <= 254:
        eb = 1
    a = (rng.randrange(2) << 31) | (ea << 23) | rng.choice((0, rng.randrange(1 << 23), 0x7FFFFF))
    b = (rng.randrange(2) << 31) | (eb << 23) | rng.choice((0, rng.randrange(1 << 23), 0x7FFFFF))
    return a, b


def fma_cases(rng, count):
    for a in EDGES:
        for b in EDGES:
            yield a, b, rng.choice(EDGES)
    for _ in range(count):
        style = rng.randrange(5)
        if style == 0:
            a, b = near_tiny_operands(rng)
            c = rng.choice((0, 0x80000000, 0x00800000, 0x80800000, random_operand(rng)))
        else:
            a, b = random_operand(rng), random_operand(rng)
            c = cancelling_addend(rng, a, b) if style == 1 else random_operand(rng)
        yield a, b, c


# ============================================================================
# Checks
# ============================================================================
class Tally:
    def __init__(self, limit):
        self.count = 0
        self.failures = 0
        self.limit = limit

    def check(self, label, got, expected):
        self.count += 1
        if got != expected:
            self.failures += 1
            if self.failures <= self.limit:
                print('MISMATCH %s got %08x expected %08x' % (label, got, expected))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=20240601)
    parser.add_argument('--count', type=int, default=40000, help='random cases per operation')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    tally = Tally(20)

    for a, b, c in fma_cases(rng, args.count):
        tally.check('fma(%08x, %08x, %08x)' % (a, b, c), fp32.fma(a, b, c), reference_fma(a, b, c))

    for op in fp32.OPS:
        for index in range(args.count // 4):
            a, b, c = random_operand(rng), random_operand(rng), random_operand(rng)
            if index % 4 == 0:
                b = a ^ rng.choice((0, 0x80000000, 1))
            neg_p, neg_c = rng.randrange(2), rng.randrange(2)
            tally.check('%s(%08x, %08x, %08x, %d, %d)' % (op, a, b, c, neg_p, neg_c),
                        fp32.fma_op(op, a, b, c, neg_p, neg_c), reference_op(op, a, b, c, neg_p, neg_c))

    worst = {False: Fraction(0), True: Fraction(0)}
    reciprocal_inputs = list(EDGES) + [random_operand(rng) for _ in range(args.count // 4)]
    reciprocal_inputs += [(e << 23) | rng.randrange(1 << 23) for e in (1, 2, 126, 127, 128, 252, 253, 254)]
    for x in reciprocal_inputs:
        for root in (False, True):
            function = fp32.rsqrt if root else fp32.rcp
            got = function(x)
            label = '%s(%08x)' % ('rsqrt' if root else 'rcp', x)
            special, value = reference_reciprocal(root, x)
            if special is not None:
                tally.check(label, got, special)
                continue
            if not root and abs(value) > Fraction(2) ** 126:
                # exact result below 2**-126 flushes unless it rounds up to the boundary
                tally.check(label, got & 0x7F800000 in (0, 0x00800000), True)
                continue
            tally.count += 1
            error = reciprocal_error_ulp(root, x, got)
            if error is None or error >= 1 or (got >> 31) != (x >> 31):
                tally.failures += 1
                print('MISMATCH %s = %08x error %s ulp' % (label, got, error))
                continue
            worst[root] = max(worst[root], error)

    for k in range(-126, 127):
        power = (k + 127) << 23
        tally.check('rcp(2**%d)' % k, fp32.rcp(power), (127 - k) << 23)
        if k % 2 == 0:
            tally.check('rsqrt(2**%d)' % k, fp32.rsqrt(power), (127 - k // 2) << 23)

    floor_cases = [(0x3F800000, 1), (0x3FFFFFFF, 1), (0xBF000000, -1), (0x00000000, 0), (0x80000000, 0),
                   (0x007FFFFF, 0), (0x43FF8000, 511), (0x43FF7FFF, 510), (0x4B7FFFFF, 16777215),
                   (0x3E800000, 0), (0xC0400000, -3)]
    for x, expected in floor_cases:
        tally.check('floor_to_int(%08x)' % x, fp32.floor_to_int(x), expected)
    for n in (0, 1, 2, 511, 16777217, -3):
        tally.check('from_int(%d)' % n, fp32.from_int(n), encode_rounded(Fraction(n)) if n else 0)

    print('random reciprocal max error: rcp %.3f ulp, rsqrt %.3f ulp'
          % (float(worst[False]), float(worst[True])))
    print('%d checks, %d mismatches' % (tally.count, tally.failures))
    if tally.failures:
        print('FAIL')
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
