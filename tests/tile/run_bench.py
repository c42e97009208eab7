#!/usr/bin/env python3
# ============================================================================
# run_bench.py  build and run the tile smoke bench
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))

SOURCES = [
    "rtl/miu_schedule_pkg.sv",
    "rtl/miu_fp_pkg.sv",
    "rtl/miu_rcp_seed_pkg.sv",
    "rtl/miu_fma.sv",
    "rtl/miu_rcp.sv",
    "rtl/miu_clock_gate.sv",
    "rtl/miu_tile_rx.sv",
    "rtl/miu_tile_seq.sv",
    "rtl/miu_opfile.sv",
    "rtl/miu_tile_tx.sv",
    "rtl/miu_tile.sv",
    "tests/tile/ICGx1_ASAP7_75t_L.sv",
    "tests/tile/miu_tile_bench.sv",
]

# name, largest gap between jobs, largest grant delay
SCENARIOS = [
    ("back_to_back", 0, 0),
    ("gaps", 90, 0),
    ("back_pressure", 0, 160),
    ("mixed", 40, 40),
]


def run(command, timeout, log):
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None
    with open(log) as handle:
        return process.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser(description="Tile smoke bench.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tile", "bench"))
    parser.add_argument("--random", type=int, default=40)
    parser.add_argument("--pipes", type=int, action="append")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        return 1
    for source in SOURCES:
        if not os.path.isfile(os.path.join(ROOT, source)):
            print("FAIL missing %s" % source)
            return 1

    vectors = os.path.join(args.build, "vectors")
    made = subprocess.run([sys.executable, os.path.join(HERE, "tile_cases.py"), "--out", vectors,
                           "--random", str(args.random)], capture_output=True, text=True)
    if made.returncode != 0:
        print(made.stdout + made.stderr)
        print("FAIL vector generation")
        return 1
    jobs = int(made.stdout.split()[-1])

    passed = 0
    failed = 0
    for pipes in args.pipes or [2, 3]:
        objects = os.path.join(args.build, "pipes%d" % pipes)
        build = run(["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal",
                     "-Wno-lint", "-Wno-style", "--top-module", "miu_tile_bench",
                     "-GFMA_PIPES=%d" % pipes, "--Mdir", objects, "-o", "bench"] + SOURCES,
                    1500, os.path.join(args.build, "build_pipes%d.log" % pipes))
        if build is None or build[0] != 0:
            print("FAIL FMA_PIPES = %d: build, see %s" % (pipes, os.path.join(args.build,
                                                                           "build_pipes%d.log" % pipes)))
            failed += 1
            continue
        for seed, (name, gap, grant) in enumerate(SCENARIOS, 1):
            log = os.path.join(args.build, "%s_pipes%d.log" % (name, pipes))
            result = run([os.path.join(objects, "bench"), "+vectors=%s" % vectors, "+jobs=%d" % jobs,
                          "+gap=%d" % gap, "+grant=%d" % grant, "+verilator+seed+%d" % seed],
                         600, log)
            if result is None:
                print("FAIL FMA_PIPES = %d %s: time-out" % (pipes, name))
                failed += 1
                continue
            code, text = result
            figures = dict(re.findall(r"^MEASURE (\w+) (\S+)$", text, re.M))
            good = (code == 0 and re.search(r"^PASS %d jobs$" % jobs, text, re.M)
                    and not re.search(r"FAIL|%Error|Assertion failed", text))
            status = "PASS" if good else "FAIL"
            print("%s FMA_PIPES = %d %-14s %s" % (status, pipes, name,
                  " ".join("%s=%s" % item for item in sorted(figures.items()))))
            if good:
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
