#!/usr/bin/env python3
# ============================================================================
# outline.py  Tile and top outline from measured cell areas
# ============================================================================
"""Usage: outline.py TILE_DATABASE TOP_DATABASE SRAM_LEF

The databases are the flow's own at the floorplan or grid stage
(2_1_floorplan or 2_2_pdn), because the outline is solved for the cell areas
of that stage. Cell areas leave out taps, end caps, tie cells, fill and decap,
which the floorplan stage adds after it has fixed the outline. The exit code
is non-zero when an input cannot be read, the outline misses a target or the
top database's die or logic column is not the derived one.
"""
import json
import math
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Targets and floorplan rules
# ----------------------------------------------------------------------------
TILE_UTILIZATION = 0.58
TOP_UTILIZATION  = 0.444
TILE_ROWS        = 196
MARGIN           = 0.54
ASPECT           = 1.3
ASPECT_TOLERANCE = 0.05
AREA_MAX         = 151150.0
CHANNEL_MAX      = 10.0
TILE_COUNT       = 12
SRAM_COUNT       = 4
GAP              = 9.952
EAST_CHANNEL     = 1.566
QUADRANT_PITCH   = 54.016

PHYSICAL = re.compile(r"^(TAPCELL|TIE|FILLER|FILLCELL|DECAP)")
STAGES = [(r"^2_1_", "floorplan"), (r"^2_2_", "grid")]


class InputError(Exception):
    pass


def stage_of(path):
    name = os.path.basename(path)
    return next((stage for pattern, stage in STAGES if re.match(pattern, name)), None)


# ----------------------------------------------------------------------------
# Measurement, inside openroad
# ----------------------------------------------------------------------------
def measure(path):
    import odb

    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    figures = {"block": block.getName(), "cell_area": 0.0, "cells": 0, "physical_area": 0.0, "macros": {},
               "die": [block.getDieArea().dx() / scale, block.getDieArea().dy() / scale]}
    for inst in block.getInsts():
        master = inst.getMaster()
        size = [master.getWidth() / scale, master.getHeight() / scale]
        if master.isBlock():
            macro = figures["macros"].setdefault(master.getName(), {"count": 0, "size": size, "spans": []})
            macro["count"] += 1
            macro["spans"].append([inst.getBBox().xMin() / scale, inst.getBBox().xMax() / scale])
        elif PHYSICAL.match(master.getName()):
            figures["physical_area"] += size[0] * size[1]
        else:
            figures["cell_area"] += size[0] * size[1]
            figures["cells"] += 1
    rows = list(block.getRows())
    if rows:
        site = rows[0].getSite()
        figures["site"] = [site.getWidth() / scale, site.getHeight() / scale]
    layer = block.getDb().getTech().findLayer("M4")
    figures["m4_pitch"] = layer.getPitch() / scale if layer is not None else 0.0
    return figures


def measured(tile_path, top_path):
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
               "--measure", os.path.abspath(tile_path), os.path.abspath(top_path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise InputError("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise InputError("openroad timed out after 900 s")
    lines = [line[9:] for line in result.stdout.splitlines() if line.startswith("MEASURED ")]
    if result.returncode != 0 or len(lines) != 2:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise InputError(f"openroad exited with {result.returncode} before both databases were measured")
    return [json.loads(line) for line in lines]


def sram_size(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    macro = re.search(r"^\s*MACRO\s+" + re.escape(name) + r"\s*$(.*?)^\s*END\s+" + re.escape(name) + r"\s*$",
                      text, re.S | re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M) if macro else None
    if size is None:
        raise InputError(f"{path}: no MACRO {name} with a SIZE")
    return float(size.group(1)), float(size.group(2))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def inputs(arguments):
    if len(arguments) != 3:
        raise InputError("three arguments expected\n" + __doc__)
    tile_path, top_path, lef_path = arguments
    for path in arguments:
        if not os.path.isfile(path):
            raise InputError(f"no such file {path}")
    if stage_of(tile_path) is None or stage_of(top_path) is None:
        raise InputError("each database must be a floorplan or grid stage database (2_1_floorplan or 2_2_pdn)")

    tile, top = measured(tile_path, top_path)
    if tile["block"] != "miu_tile" or top["block"] != "munising_miu":
        raise InputError(f"blocks {tile['block']} and {top['block']}, miu_tile and munising_miu expected")
    if tile["macros"] or tile["cells"] == 0:
        raise InputError(f"{tile_path}: {tile['cells']} cells and macros {list(tile['macros']) or 'none'}")
    srams = {name: macro for name, macro in top["macros"].items() if name != "miu_tile"}
    if top["macros"].get("miu_tile", {}).get("count") != TILE_COUNT or len(srams) != 1 \
            or next(iter(srams.values()))["count"] != SRAM_COUNT:
        raise InputError(f"{top_path}: macros {list(top['macros'])}, {TILE_COUNT} tiles and "
                         f"{SRAM_COUNT} SRAMs of one kind expected")
    if "site" not in top or top["m4_pitch"] <= 0 or top["cells"] == 0:
        raise InputError(f"{top_path}: no rows, no M4 pitch or no cells")

    sram_name, sram = next(iter(srams.items()))
    stack_west = min(span[0] for span in sram["spans"])
    west_tiles = [span[1] for span in top["macros"]["miu_tile"]["spans"] if span[1] <= stack_west + 0.0005]
    if not west_tiles:
        raise InputError(f"{top_path}: no tile west of the SRAM stack at x = {stack_west:.3f} um")
    top["logic_column"] = stack_west - max(west_tiles)
    width, height = sram_size(lef_path, sram_name)
    if abs(width - sram["size"][0]) > 0.0005 or abs(height - sram["size"][1]) > 0.0005:
        raise InputError(f"{sram_name} is {width:g} x {height:g} um in {lef_path}, "
                         f"{sram['size'][0]:g} x {sram['size'][1]:g} um in the database")
    return tile, top, sram_name, (width, height)


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Across: west tile column, logic column, SRAM stack, east tile column. Down
# each tile column: three tiles at the quadrant pitch, the gap and three more.
def outline(tile, top, sram):
    site_width, row_height = top["site"]
    sram_width, sram_height = sram

    # Tile
    tile_core_height = TILE_ROWS * row_height
    tile_core_width = math.floor(tile["cell_area"] / TILE_UTILIZATION / tile_core_height / site_width + 1e-9) * site_width
    tile_width, tile_height = tile_core_width + 2 * MARGIN, tile_core_height + 2 * MARGIN

    # Height from the stack, which stands on the first M4 track in the core
    pitch = top["m4_pitch"]
    stack_bottom = math.ceil(MARGIN / pitch - 1e-9) * pitch
    stack = SRAM_COUNT * sram_height
    core_height = math.ceil((stack_bottom - MARGIN + stack) / row_height - 1e-9) * row_height
    column_height = 6 * tile_height + 4 * (QUADRANT_PITCH - tile_height) + GAP

    # Width from the top's cells at utilization, gaps counted as free core
    macro_area = TILE_COUNT * tile_width * tile_height + SRAM_COUNT * sram_width * sram_height
    core_width = (top["cell_area"] / TOP_UTILIZATION + macro_area) / core_height
    core_width = math.floor(core_width / site_width + 1e-9) * site_width
    free = core_width * core_height - macro_area

    return {"tile_core": (tile_core_width, tile_core_height), "tile": (tile_width, tile_height),
            "stack": stack, "core": (core_width, core_height), "column_height": column_height,
            "logic_column": core_width - 2 * tile_width - sram_width - EAST_CHANNEL, "free": free,
            "die": (core_width + 2 * MARGIN, core_height + 2 * MARGIN)}


def table(rows):
    name = max(len(row[0]) for row in rows)
    value = max(len(row[1]) for row in rows)
    return "\n".join(f"  {row[0]:<{name}}  {row[1]:>{value}}  {row[2]}" for row in rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    tile, top, sram_name, sram = inputs(sys.argv[1:])
    tile_path, top_path, lef_path = sys.argv[1:]
    plan = outline(tile, top, sram)

    print(f"Inputs\n{'=' * 6}")
    print(table([
        ("tile cells", f"{tile['cell_area']:,.1f} um2", f"{tile['cells']:,} cells, {stage_of(tile_path)}, {tile_path}"),
        ("top cells", f"{top['cell_area']:,.1f} um2", f"{top['cells']:,} cells, {stage_of(top_path)}, {top_path}"),
        ("top taps and ties", f"{top['physical_area']:,.1f} um2", "in the top database"),
        ("SRAM", f"{sram[0]:g} x {sram[1]:g} um", f"{sram_name}, {lef_path}"),
        ("site", f"{top['site'][0]:g} x {top['site'][1]:g} um", "rows of the top"),
        ("top database die", f"{top['die'][0]:.3f} x {top['die'][1]:.3f} um", "as built"),
        ("top database column", f"{top['logic_column']:.3f} um", "west tiles to the SRAM stack, as built"),
    ]))

    tile_width, tile_height = plan["tile"]
    die_width, die_height = plan["die"]
    aspect = die_width / die_height
    area = die_width * die_height
    spacing = QUADRANT_PITCH - tile_height
    share = top["cell_area"] / plan["free"]
    print(f"\nOutline\n{'=' * 7}")
    print(table([
        ("tile core", f"{plan['tile_core'][0]:.3f} x {plan['tile_core'][1]:.3f} um",
         f"{TILE_ROWS} rows, {100 * tile['cell_area'] / (plan['tile_core'][0] * plan['tile_core'][1]):.1f}% cells"),
        ("tile", f"{tile_width:.3f} x {tile_height:.3f} um", f"margin {MARGIN:g} um"),
        ("SRAM stack", f"{plan['stack']:.3f} um", f"core {plan['core'][1]:.3f} um in whole rows"),
        ("tile column", f"{plan['column_height']:.3f} um", f"tiles of a quadrant {QUADRANT_PITCH:g} um apart, gap {GAP:g} um"),
        ("logic column", f"{plan['logic_column']:.3f} um",
         f"free core {plan['free']:,.1f} um2 with the gaps, {EAST_CHANNEL:g} um channel east of the stack"),
        ("top utilization", f"{100 * share:.1f}%",
         f"{100 * (top['cell_area'] + top['physical_area']) / plan['free']:.1f}% with the database's taps and ties"),
        ("die", f"{die_width:.3f} x {die_height:.3f} um", f"{area:,.0f} um2, aspect {aspect:.3f}"),
    ]))

    # Database against the derivation
    site_width, row_height = top["site"]
    built_area = top["die"][0] * top["die"][1]
    width_off = top["die"][0] - die_width
    height_off = top["die"][1] - die_height
    column_off = top["logic_column"] - plan["logic_column"]
    built = abs(width_off) <= site_width + 0.0005 and abs(height_off) <= row_height + 0.0005 \
        and abs(column_off) <= site_width + 0.0005

    print()
    failed = 0
    for name, passed, detail in [
            ("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.3f} : 1 (within {ASPECT_TOLERANCE:g} of {ASPECT:g})"),
            ("area", area <= AREA_MAX and built_area <= AREA_MAX,
             f"{area:,.0f} um2 derived, {built_area:,.0f} um2 built (at most {AREA_MAX:,.0f})"),
            ("built", built,
             f"database die {width_off:+.3f} um wide and {height_off:+.3f} um tall, logic column "
             f"{column_off:+.3f} um against the derived outline (at most one site, "
             f"{site_width:g} um across and {row_height:g} um up)"),
            ("channels", 0 <= spacing <= CHANNEL_MAX and GAP <= CHANNEL_MAX,
             f"{spacing:.3f} um between the tiles of a quadrant, gap {GAP:g} um (at most {CHANNEL_MAX:g})"),
            ("fit", plan["column_height"] <= plan["core"][1] and plan["logic_column"] > 0,
             f"tile column {plan['column_height']:.3f} um in a {plan['core'][1]:.3f} um core, "
             f"logic column {plan['logic_column']:.3f} um")]:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["--measure"]:
        for database in sys.argv[2:4]:
            print("MEASURED " + json.dumps(measure(database)), flush=True)
    else:
        try:
            sys.exit(main())
        except InputError as error:
            sys.exit(f"FAIL outline: {error}")
