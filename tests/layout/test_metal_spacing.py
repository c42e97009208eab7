#!/usr/bin/env python3
# ============================================================================
# test_metal_spacing.py  Spacing check against drawn gap cases
# ============================================================================
import os
import subprocess
import sys

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "metal_spacing.txt")
CHECK = os.path.join(ROOT, "scripts", "metal_spacing.py")
OUT = os.path.join(ROOT, "build", "tests", "metal_spacing")
LAYERS = {"M2": 20, "M3": 30}
CASE_PITCH_NM = 2000


def read_cases():
    cases = []
    with open(CASES) as source:
        for line in source:
            if not line.strip() or line.startswith("#"):
                continue
            name, layer, expected, *numbers = line.split()
            if len(numbers) % 4:
                raise SystemExit(f"{CASES}: case {name} has a partial rectangle")
            boxes = []
            for at in range(0, len(numbers), 4):
                placed = numbers[at].startswith("@")
                values = [numbers[at].lstrip("@")] + numbers[at + 1:at + 4]
                boxes.append((placed, *(int(value) for value in values)))
            cases.append((name, layer, expected, boxes))
    if not cases:
        raise SystemExit(f"{CASES}: no cases")
    return cases


def draw(cases, path):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("spacing_cases")
    for order, (name, layer, expected, boxes) in enumerate(cases):
        level = layout.layer(LAYERS[layer], 0)
        offset = order * CASE_PITCH_NM
        for number, (placed, x0, y0, x1, y1) in enumerate(boxes):
            box = kdb.DBox((x0 + offset) / 1000.0, y0 / 1000.0, (x1 + offset) / 1000.0, y1 / 1000.0)
            if placed:
                cell.shapes(level).insert(box, layout.properties_id([[1, f"{name}_{number}"]]))
            else:
                cell.shapes(level).insert(box)
    layout.write(path)


def run_check(path, cell):
    result = subprocess.run([sys.executable, CHECK, path, cell, "--out", os.path.dirname(path)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def markers_by_case(cases, path):
    found = {name: [] for name, *_ in cases}
    with open(path) as report:
        for line in report:
            if line.startswith("#"):
                continue
            rule, _, _, _, left, _, right, _ = line.split()
            middle_nm = (float(left) + float(right)) / 2 * 1000.0
            name = cases[int(middle_nm // CASE_PITCH_NM)][0]
            found[name].append(rule.split(".", 1)[1])
    return found


def main():
    cases = read_cases()
    os.makedirs(OUT, exist_ok=True)
    failures = []

    # Every case in one layout
    path = os.path.join(OUT, "cases.gds")
    draw(cases, path)
    code, text = run_check(path, "spacing_cases")
    if code != 1:
        failures.append(f"the cases' layout gave exit {code}, not 1:\n{text}")
    else:
        found = markers_by_case(cases, os.path.join(OUT, "markers.txt"))
        for name, layer, expected, _ in cases:
            wanted = [] if expected == "none" else [expected]
            state = "ok" if found[name] == wanted else "MISS"
            print(f"{state:4s} {name:14s} {layer} expected {expected:6s} found {' '.join(found[name]) or 'none'}")
            if found[name] != wanted:
                failures.append(f"case {name}: expected {expected}, found {' '.join(found[name]) or 'none'}")

    # The clean cases alone
    clean = [case for case in cases if case[2] == "none"]
    path = os.path.join(OUT, "clean", "cases.gds")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    draw(clean, path)
    code, text = run_check(path, "spacing_cases")
    print(f"{'ok' if code == 0 else 'MISS':4s} clean cases alone: exit {code}")
    if code != 0:
        failures.append(f"the clean cases gave exit {code}, not 0:\n{text}")

    # A cell that the layout does not hold
    code, text = run_check(path, "no_such_cell")
    print(f"{'ok' if code == 2 else 'MISS':4s} missing cell: exit {code}")
    if code != 2:
        failures.append(f"a missing cell gave exit {code}, not 2")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} metal spacing check: {len(cases)} cases, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
