#!/usr/bin/env python3
# ============================================================================
# measure_rcp.py  Exhaustive RCP and RSQRT error measurement
# ============================================================================
"""The result depends only on the fraction and the exponent parity, so one
exponent per parity covers every input away from the flush boundary."""

import argparse
import sys
from math import isqrt
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import fp32  # noqa: E402

SCALE = 20
CASES = (('RCP', 127), ('RSQRT', 127), ('RSQRT', 128))


def exact_scaled(name, exponent, mantissa):
    """Exact result times 2**(24 + SCALE) for x = mantissa * 2**(exponent - 150), floor."""
    if name == 'RCP':
        return (1 << (24 + SCALE + 23 + 127 - exponent)) // mantissa
    # x = mantissa * 2**(exponent - 150), 1/sqrt(x) * 2**(24+SCALE)
    power = 2 * (24 + SCALE) + 150 - exponent
    return isqrt((1 << power) // mantissa)


def worker(job):
    name, exponent, first, last = job
    root = name == 'RSQRT'
    function = fp32.rsqrt if root else fp32.rcp
    worst = (0, 0)
    ranges = {}
    outside = 0
    for fraction in range(first, last):
        mantissa = (1 << 23) | fraction
        x = (exponent << 23) | fraction
        result = function(x)
        steps = fp32.newton_steps(mantissa, exponent, root)
        for key in ('y0', 'u', 'v', 'delta', 'correction', 'y1'):
            low, high = ranges.get(key, (steps[key], steps[key]))
            ranges[key] = (min(low, steps[key]), max(high, steps[key]))
        if not (1 << 29) <= steps['y1'] < (1 << 30):
            outside += 1

        # result in units of 2**-(24 + SCALE) of the exact value's binade
        result_exponent = (result >> 23) & 0xFF
        result_value = ((1 << 23) | (result & 0x7FFFFF)) << (result_exponent - 126 + SCALE)
        exact = exact_scaled(name, exponent, mantissa)
        binade_shift = 0
        while exact >= (1 << (24 + SCALE + binade_shift)):
            binade_shift += 1
        error = abs(result_value - exact) >> binade_shift
        if error > worst[0]:
            worst = (error, fraction)
    return name, exponent, worst, ranges, outside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--step', type=int, default=1, help='fraction stride (1 = exhaustive)')
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    chunk = 1 << 19
    jobs = []
    for name, exponent in CASES:
        for first in range(0, 1 << 23, chunk):
            jobs.append((name, exponent, first, first + chunk))
    if args.step > 1:
        jobs = jobs[::args.step]

    summary = {}
    with Pool(args.jobs) as pool:
        for name, exponent, worst, ranges, outside in pool.imap_unordered(worker, jobs):
            entry = summary.setdefault((name, exponent), {'worst': (0, 0), 'ranges': {}, 'outside': 0})
            if worst[0] > entry['worst'][0]:
                entry['worst'] = worst
            entry['outside'] += outside
            for key, (low, high) in ranges.items():
                old_low, old_high = entry['ranges'].get(key, (low, high))
                entry['ranges'][key] = (min(low, old_low), max(high, old_high))

    failed = False
    for (name, exponent), entry in sorted(summary.items()):
        error, fraction = entry['worst']
        whole = error >> SCALE
        thousandths = ((error & ((1 << SCALE) - 1)) * 1000) >> SCALE
        print('%-5s exponent %3d  max error %d.%03d ulp at fraction %06x  y1 outside [0.5,1): %d'
              % (name, exponent, whole, thousandths, fraction, entry['outside']))
        for key, (low, high) in sorted(entry['ranges'].items()):
            print('    %-10s %14d .. %14d  (%d bits)' % (key, low, high, max(abs(low), abs(high)).bit_length()))
        if error >= (1 << SCALE) or entry['outside']:
            failed = True
    if failed:
        print('FAIL error of 1 ulp or more, or y1 outside [0.5, 1)')
        return 1
    print('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
