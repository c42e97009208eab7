#!/usr/bin/env python3
# ============================================================================
# metal_spacing.py  M2 and M3 edge spacing over a whole layout
# ============================================================================
"""Usage: metal_spacing.py GDS CELL [--layers M2 M3] [--out DIR] [--threads N]

Measures every gap between facing edges of the merged metal of CELL, its
placed cells and macros included, against the kit's spacing rules S.1 to
S.5, which set the gap by the lengths of the two edges. Corner-to-corner
gaps (S.6) are not measured here. Exits 1 when any gap is short, 2 when the
layout cannot be read.
"""
import argparse
import collections
import os
import sys
import time

import klayout.db as kdb

LAYERS = {"M2": 20, "M3": 30}
# Datatypes 0 (drawing) and 251 (pins) hold metal in the platform's map.
METAL_DATATYPES = (0, 251)
DBU_UM = 0.00025

# Edge classes (nm): long over 36, middle 24 to 36, short under 24
LONG_FROM = 36
MIDDLE_FROM = 24

# Rule, first class, second class, least gap (nm), metric. The rule text
# gives no gap for a middle edge facing a short one, so S.3's 27 nm is
# taken for that pair as well.
RULES = (
    ("S.1", "long", "long", 18, "euclidian"),
    ("S.2", "long", "middle", 25, "projection"),
    ("S.2", "long", "short", 25, "projection"),
    ("S.3", "middle", "middle", 27, "projection"),
    ("S.3", "middle", "short", 27, "projection"),
    ("S.4-5", "short", "short", 31, "projection"),
)


class CheckError(Exception):
    pass


def nanometres(value, dbu):
    return int(round(value / 1000.0 / dbu))


def load(path, name):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such layout")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    cell = layout.cell(name)
    if cell is None:
        raise CheckError(f"{path} holds no cell {name}")
    return layout, cell


def metal(layout, cell, number, threads):
    region = kdb.Region()
    found = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in METAL_DATATYPES:
            region.insert(cell.begin_shapes_rec(index))
            found = True
    if not found:
        raise CheckError(f"the layout has no layer {number}")
    # The flow writes each wire's net as a shape property, and merge() keeps
    # shapes with different properties apart.
    region.remove_properties()
    region.threads = threads
    region.merge()
    return region


def classes(region, dbu):
    edges = region.edges()
    long_from = nanometres(LONG_FROM, dbu) + 1
    middle_from = nanometres(MIDDLE_FROM, dbu)
    return {
        "long": edges.with_length(long_from, None, False),
        "middle": edges.with_length(middle_from, long_from, False),
        "short": edges.with_length(0, middle_from, False),
    }


def check(edges, first, second, gap, metric, dbu):
    metric = kdb.Metrics.Euclidian if metric == "euclidian" else kdb.Metrics.Projection
    if first == second:
        pairs = edges[first].space_check(gap, False, metric)
    else:
        pairs = edges[first].separation_check(edges[second], gap, False, metric)
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        distance = pair.distance() * dbu * 1000.0
        found.append((distance, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return found


def launch():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("gds")
    parser.add_argument("cell")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS))
    parser.add_argument("--out", default=None)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    unknown = [layer for layer in arguments.layers if layer not in LAYERS]
    if unknown:
        raise CheckError(f"no rules for {' '.join(unknown)}")

    started = time.time()
    layout, cell = load(arguments.gds, arguments.cell)
    dbu = layout.dbu
    if abs(dbu - DBU_UM) > 1e-9:
        raise CheckError(f"the layout's unit is {dbu:g} um, the kit's {DBU_UM:g} um")

    markers = []
    counts = collections.Counter()
    for layer in arguments.layers:
        edges = classes(metal(layout, cell, LAYERS[layer], arguments.threads), dbu)
        for rule, first, second, gap, metric in RULES:
            found = check(edges, first, second, nanometres(gap, dbu), metric, dbu)
            counts[f"{layer}.{rule}"] += len(found)
            markers += [(f"{layer}.{rule}", first, second, gap) + each for each in found]

    box = cell.dbbox()
    print(f"{arguments.cell}: {box.width():.3f} x {box.height():.3f} um read whole, "
          f"layers {' '.join(arguments.layers)}, {time.time() - started:.0f} s")
    for layer in arguments.layers:
        for rule in dict.fromkeys(rule for rule, *_ in RULES):
            name = f"{layer}.{rule}"
            print(f"{name:10s} {counts[name]:8d}")

    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "markers.txt"), "w") as report:
            report.write("# rule edges least_nm gap_nm left bottom right top (um)\n")
            for rule, first, second, gap, distance, left, bottom, right, top in sorted(markers):
                report.write(f"{rule} {first}-{second} {gap} {distance:.1f} "
                             f"{left:.4f} {bottom:.4f} {right:.4f} {top:.4f}\n")
    for rule, first, second, gap, distance, left, bottom, right, top in sorted(markers)[:20]:
        print(f"  {rule} {first}-{second} {distance:.1f} nm < {gap} nm at "
              f"({(left + right) / 2:.3f}, {(bottom + top) / 2:.3f}) um")

    total = len(markers)
    print(f"{'FAIL' if total else 'PASS'} metal spacing: {total} short gaps")
    return 1 if total else 0


if __name__ == "__main__":
    try:
        sys.exit(launch())
    except CheckError as error:
        print(f"FAIL metal spacing: {error}")
        sys.exit(2)
