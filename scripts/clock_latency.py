#!/usr/bin/env python3
# ============================================================================
# clock_latency.py  Insertion delay and skew over all flops
# ============================================================================
"""Flat clock insertion delay and skew of the top with its twelve tiles."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CheckError, figure, flat_arguments, run_flat  # noqa: E402

INSERTION_MAX_PS = 600.0
SKEW_MAX_PS = 100.0


def main():
    arguments = flat_arguments(__doc__).parse_args()
    failed = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            where = f"clock_latency {mode} {corner}"
            figures, lines = run_flat("clock_latency.tcl", arguments, corner, mode)
            if figure(figures, "unannotated_drivers", where):
                raise CheckError(f"{where}: drivers with loads lack parasitics")
            flops = figure(figures, "flops", where)
            for key in ("unclocked_flops", "flops_without_arrival"):
                if figure(figures, key, where):
                    failed.append(f"{mode} {corner}: {figures[key]:.0f} {key.replace('_', ' ')} of {flops:.0f}")
            insertion = figure(figures, "insertion_max_ps", where)
            skew = figure(figures, "skew_ps", where)
            rows.append((mode, corner, flops, figure(figures, "insertion_min_ps", where), insertion, skew))

            print(f"Late clock arrival in {mode} at {corner}, from the clk port (ps)")
            print(f"  {'level':10s} {'flops':>6s} {'earliest':>9s} {'latest':>9s} {'mean':>9s}")
            for line in lines:
                if line.startswith("GROUP "):
                    _, group, count, low, high, mean = line.split()
                    print(f"  {group:10s} {int(count):6d} {float(low):9.2f} {float(high):9.2f} {float(mean):9.2f}")
            for line in lines:
                if line.startswith(("LATE ", "EARLY ")):
                    kind, time, name = line.split(maxsplit=2)
                    print(f"  {kind.lower():5s} {float(time):9.2f}  {name}")

    print()
    print(f"{'mode':6s} {'corner':6s} {'flops':>7s} {'earliest':>9s} {'insertion':>10s} {'skew':>7s}   (ps)")
    for mode, corner, flops, earliest, insertion, skew in rows:
        print(f"{mode:6s} {corner:6s} {flops:7.0f} {earliest:9.2f} {insertion:10.2f} {skew:7.2f}")
    insertion = max(rows, key=lambda row: row[4])
    skew = max(rows, key=lambda row: row[5])
    if insertion[4] > INSERTION_MAX_PS:
        failed.append(f"insertion delay above {INSERTION_MAX_PS:g} ps")
    if skew[5] > SKEW_MAX_PS:
        failed.append(f"skew above {SKEW_MAX_PS:g} ps")
    summary = (f"insertion {insertion[4]:.1f} ps at {insertion[1]} (limit {INSERTION_MAX_PS:g}), "
               f"skew {skew[5]:.1f} ps at {skew[1]} (limit {SKEW_MAX_PS:g})")
    for line in failed:
        print(f"  miss: {line}")
    print(f"{'FAIL' if failed else 'PASS'} clock tree: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL clock tree: {error}")
        sys.exit(1)
