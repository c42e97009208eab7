#!/usr/bin/env python3
# ============================================================================
# run.py  Unit tests of the FP32 model, miu_fma and miu_rcp
# ============================================================================
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / 'build' / 'unit'
THREADS = 4
ICARUS_VECTORS = 2000
PYTHON = sys.executable

PACKAGES = ['rtl/miu_fp_pkg.sv', 'rtl/miu_rcp_seed_pkg.sv']
BENCHES = {
    'miu_fma': ['rtl/miu_fma.sv', 'tests/unit/tb_miu_fma.sv'],
    'miu_rcp': ['rtl/miu_rcp.sv', 'tests/unit/tb_miu_rcp.sv'],
}


def run_step(name, command, timeout, expect=None):
    """Run one command, log it under build/unit, and return True on success."""
    log = BUILD / ('%s.log' % name)
    started = time.time()
    try:
        completed = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=timeout)
        output = completed.stdout
        passed = completed.returncode == 0
        reason = 'exit code %d' % completed.returncode
    except FileNotFoundError as error:
        output, passed, reason = str(error), False, 'tool not found'
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ''
        if isinstance(output, bytes):
            output = output.decode(errors='replace')
        passed, reason = False, 'timed out after %d s' % timeout
    log.write_text(output)
    if passed and expect and not re.search(expect, output, re.MULTILINE):
        passed, reason = False, 'no line matching %r' % expect
    summary = [line for line in output.splitlines() if re.search(r'PASS|FAIL|mismatch|max error', line)]
    print('%-4s %-22s %6.1f s  %s' % ('ok' if passed else 'FAIL', name, time.time() - started,
                                       summary[-1] if summary else ''))
    if not passed:
        print('     %s, see %s' % (reason, log.relative_to(ROOT)))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--quick', action='store_true', help='skip the exhaustive reciprocal error run')
    parser.add_argument('--vectors', default='tests/cases/unit', help='folder holding fma.hex and rcp.hex')
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    results = []

    # model
    results.append(run_step('model_fp32', [PYTHON, 'tests/unit/test_fp32.py'], 600, r'^PASS$'))
    if not args.quick:
        results.append(run_step('model_rcp_error', [PYTHON, 'tests/unit/measure_rcp.py', '--jobs', str(THREADS)],
                                1200, r'^PASS$'))
    results.append(run_step('seed_package', [PYTHON, '-m', 'model.fp32', '--check-seed-package',
                                             'rtl/miu_rcp_seed_pkg.sv'], 120))
    if args.vectors == 'tests/cases/unit':
        results.append(run_step('vector_files', [PYTHON, 'tests/unit/gen_vectors.py', '--check'], 300))

    # benches
    for top, sources in BENCHES.items():
        binary = BUILD / ('obj_' + top) / ('tb_' + top)
        build = ['verilator', '--binary', '--timing', '--assert', '-j', str(THREADS),
                 '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'tb_' + top,
                 '-Mdir', str(binary.parent), '-o', binary.name] + PACKAGES + sources
        built = run_step(top + '_build', build, 900)
        results.append(built)
        if built:
            vectors = '%s/%s.hex' % (args.vectors, top.split('_')[1])
            results.append(run_step(top + '_bench', [str(binary), '+vectors=' + vectors], 900,
                                    r'^%s PASS$' % top))

    # Icarus, on the first vectors only, because the four-state checks of
    # the larger benches run these modules under Icarus as well
    for top, sources in BENCHES.items():
        binary = BUILD / ('icarus_' + top + '.vvp')
        built = run_step(top + '_icarus_build', ['iverilog', '-g2012', '-o', str(binary)] + PACKAGES + sources, 300)
        results.append(built)
        if built:
            vectors = '%s/%s.hex' % (args.vectors, top.split('_')[1])
            results.append(run_step(top + '_icarus', ['vvp', '-n', str(binary), '+vectors=' + vectors,
                                                      '+limit=%d' % ICARUS_VECTORS], 600, r'^%s PASS$' % top))

    failed = results.count(False)
    print('%d steps, %d failed' % (len(results), failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
