#!/usr/bin/env python3
# ============================================================================
# vt_share.py  SLVT share of the cells at each level
# ============================================================================
"""Usage: vt_share.py DATABASE [DATABASE]

Each database is a level, miu_tile or munising_miu, named by its block.
Cells are the standard cells without taps, fillers and decaps. With both
levels given, the whole macro (twelve tiles and the top) is reported too.
"""
import os
import re
import subprocess
import sys

SLVT_SHARE_MAX = 32.0
TILE_COUNT = 12
LEVELS = ("miu_tile", "munising_miu")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
WANTED = ("cells", "slvt", "slvt_sequential", "slvt_clock", "tiles")


class CheckError(Exception):
    pass


def measure(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such database")
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
               os.path.abspath(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out on {path}")
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    lines = result.stdout.splitlines()
    blocks = [line.split()[1] for line in lines if line.startswith("BLOCK ")]
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, key, value = line.split()
            figures[key] = int(value)
    if result.returncode != 0 or any(key not in figures for key in WANTED) or not figures["cells"]:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise CheckError(f"{path} could not be counted (openroad exit {result.returncode})")
    if len(blocks) != 1 or blocks[0] not in LEVELS:
        raise CheckError(f"{path} holds block {' '.join(blocks) or 'none'}, not a level of the macro")
    return blocks[0], figures


def launch():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    levels = {}
    for path in sys.argv[1:]:
        level, figures = measure(path)
        if level in levels:
            raise CheckError(f"two databases of {level}")
        levels[level] = figures
    rows = [(level, levels[level]) for level in LEVELS if level in levels]
    if len(levels) == 2:
        tile, top = levels["miu_tile"], levels["munising_miu"]
        if top["tiles"] != TILE_COUNT:
            raise CheckError(f"the top holds {top['tiles']} miu_tile instances, {TILE_COUNT} expected")
        rows.append(("whole macro", {key: TILE_COUNT * tile[key] + top[key] for key in WANTED[:4]}))

    # Flops, clock gates and clock buffers stay LVT.
    failed = []
    print(f"{'level':14s} {'cells':>9s} {'SLVT':>8s} {'share':>7s} {'SLVT flops':>11s} {'SLVT clock':>11s}")
    for name, figures in rows:
        share = 100.0 * figures["slvt"] / figures["cells"]
        figures["share"] = share
        print(f"{name:14s} {figures['cells']:9d} {figures['slvt']:8d} {share:6.2f}% "
              f"{figures['slvt_sequential']:11d} {figures['slvt_clock']:11d}")
        if share > SLVT_SHARE_MAX:
            failed.append(f"{name}: {share:.2f}% SLVT")
        if figures["slvt_sequential"] or figures["slvt_clock"]:
            failed.append(f"{name}: {figures['slvt_sequential']} SLVT flops or clock gates, "
                          f"{figures['slvt_clock']} SLVT cells driving clock nets")
    for line in failed:
        print(f"  miss: {line}")
    worst = max(rows[:len(levels)], key=lambda row: row[1]["share"])
    summary = f"SLVT share {worst[1]['share']:.2f}% at {worst[0]} (limit {SLVT_SHARE_MAX:g}% at each level)"
    print(f"{'FAIL' if failed else 'PASS'} vt: {summary}")
    return 1 if failed else 0


def inside(path):
    import odb

    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    print(f"BLOCK {block.getName()}")
    cells = slvt = sequential = clock = tiles = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            tiles += name == "miu_tile"
            continue
        if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_NAMES):
            continue
        cells += 1
        if not SLVT.search(name):
            continue
        slvt += 1
        if SEQUENTIAL.match(name):
            sequential += 1
        elif any(term.getIoType() == "OUTPUT" and term.getNet() is not None and term.getNet().getSigType() == "CLOCK"
                 for term in inst.getITerms()):
            clock += 1
    for key, value in (("cells", cells), ("slvt", slvt), ("slvt_sequential", sequential), ("slvt_clock", clock),
                       ("tiles", tiles)):
        print(f"FIGURE {key} {value}")


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        try:
            sys.exit(launch())
        except CheckError as error:
            print(f"FAIL vt: {error}")
            sys.exit(1)
    else:
        inside(sys.argv[1])
