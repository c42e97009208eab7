#!/usr/bin/env python3
# ============================================================================
# sta_flat.py  Flat setup and hold of the top with its tiles
# ============================================================================
"""Flat setup and hold of the top with its twelve tiles, one sta session per mode and corner."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CheckError, figure, flat_arguments, run_flat  # noqa: E402

KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns",
        "into_setup_wns", "into_hold_wns", "out_setup_wns", "out_hold_wns")


def main():
    arguments = flat_arguments(__doc__, modes=("func", "shift")).parse_args()
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            where = f"sta_flat {mode} {corner}"
            report = os.path.abspath(os.path.join(arguments.out, f"sta_flat_{mode}_{corner}.paths.txt"))
            figures, lines = run_flat("sta_flat.tcl", arguments, corner, mode, {"FLAT_REPORT": report})
            if figure(figures, "unannotated_drivers", where):
                first = next(line for line in lines if line.startswith("UNANNOTATED "))
                raise CheckError(f"{where}: {figures['unannotated_drivers']:.0f} drivers with loads lack "
                                 f"parasitics, first {first.split()[-1]}")
            rows.append((mode, corner, [figure(figures, f"{key}_ps", where) for key in KEYS]))

            print(f"Worst paths in {mode} at {corner} (slack ps, launch, capture)")
            for line in lines:
                if line.startswith("PATH "):
                    _, group, check, slack, start, end = line.split()
                    print(f"  {group:4s} {check:5s} {float(slack):9.2f}  {start}  ->  {end}")
            print(f"  full paths in {os.path.relpath(report)}")

    print()
    print("Slack in ps; 'into' and 'out' are the worst paths that cross a tile's edge.")
    print(f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>9s} {'hold TNS':>11s} "
          f"{'into setup':>11s} {'into hold':>10s} {'out setup':>10s} {'out hold':>9s}")
    for mode, corner, values in rows:
        print(f"{mode:6s} {corner:6s} {values[0]:10.2f} {values[1]:11.2f} {values[2]:9.2f} {values[3]:11.2f} "
              f"{values[4]:11.2f} {values[5]:10.2f} {values[6]:10.2f} {values[7]:9.2f}")

    worst_setup = min(rows, key=lambda row: row[2][0])
    worst_hold = min(rows, key=lambda row: row[2][2])
    summary = (f"setup WNS {worst_setup[2][0]:.2f} ps ({worst_setup[0]} {worst_setup[1]}), "
               f"hold WNS {worst_hold[2][2]:.2f} ps ({worst_hold[0]} {worst_hold[1]}), limit 0 ps")
    if worst_setup[2][0] < 0 or worst_hold[2][2] < 0:
        print(f"FAIL flat timing: {summary}")
        return 1
    print(f"PASS flat timing: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL flat timing: {error}")
        sys.exit(1)
