#!/usr/bin/env python3
# ============================================================================
# util_density.py  Standard-cell utilization of a level
# ============================================================================
"""Usage: util_density.py LEVEL START_DATABASE [FINAL_DATABASE]

Utilization is the area of the standard cells, taps, fillers and decaps left
out, over the core area that the macros' outlines leave free. The start
database (the floorplan) is held to the level's target, rounded to a whole
percent as the specification gives it. The final one is only reported.
"""
import os
import subprocess
import sys

TARGET = {"miu_tile": 58.0, "munising_miu": 52.0}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")
WANTED = ("core_um2", "macro_um2", "cell_um2", "cells", "macros")


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


def measure(path, level):
    if not os.path.isfile(path):
        fail(f"{path}: no such database")
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
               os.path.abspath(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out on {path}")
    except FileNotFoundError:
        fail("openroad is not on PATH")
    lines = result.stdout.splitlines()
    blocks = [line.split()[1] for line in lines if line.startswith("BLOCK ")]
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, key, value = line.split()
            figures[key] = float(value)
    if result.returncode != 0 or any(key not in figures for key in WANTED):
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{path} could not be measured (openroad exit {result.returncode})")
    if blocks != [level]:
        fail(f"{path} holds block {' '.join(blocks) or 'none'}, not {level}")
    free = figures["core_um2"] - figures["macro_um2"]
    if free <= 0 or figures["cells"] == 0:
        fail(f"{path}: {figures['cells']:.0f} cells in {free:.1f} um2 of free core")
    figures["free_um2"] = free
    figures["share"] = 100.0 * figures["cell_um2"] / free
    return figures


def launch():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in TARGET:
        sys.exit(__doc__)
    level = sys.argv[1]
    measured = [(path, measure(path, level)) for path in sys.argv[2:]]

    print(f"{'database':48s} {'core':>10s} {'macros':>10s} {'free':>10s} {'cells':>10s} {'util':>6s}   (um2, %)")
    for path, figures in measured:
        print(f"{os.path.relpath(path):48s} {figures['core_um2']:10.1f} {figures['macro_um2']:10.1f} "
              f"{figures['free_um2']:10.1f} {figures['cell_um2']:10.1f} {figures['share']:6.1f}")
        print(f"  {figures['cells']:.0f} standard cells, {figures['macros']:.0f} macros")

    start = measured[0][1]["share"]
    target = TARGET[level]
    summary = f"{level} {start:.1f}% at the start (target {target:g}%)"
    if len(measured) > 1:
        summary += f", {measured[1][1]['share']:.1f}% final"
    if round(start) != target:
        print(f"FAIL utilization: {summary}")
        return 1
    print(f"PASS utilization: {summary}")
    return 0


def inside(path):
    import odb

    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    print(f"BLOCK {block.getName()}")
    core = block.getCoreArea()
    macro_area = cell_area = cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            macro_area += max(width, 0) * max(height, 0)
            macros += 1
        elif master.getType() not in PHYSICAL_TYPES and not master.getName().startswith(PHYSICAL_NAMES):
            cell_area += master.getWidth() * master.getHeight()
            cells += 1
    unit = block.getDbUnitsPerMicron()
    for key, value in (("core_um2", core.dx() * core.dy()), ("macro_um2", macro_area), ("cell_um2", cell_area)):
        print(f"FIGURE {key} {value / unit / unit:.4f}")
    print(f"FIGURE cells {cells}")
    print(f"FIGURE macros {macros}")


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        sys.exit(launch())
    else:
        inside(sys.argv[1])
