#!/usr/bin/env python3
# ============================================================================
# outline.py  Tile and top outline from measured cell areas
# ============================================================================
"""Usage: outline.py TILE_DATABASE TOP_DATABASE SRAM_LEF [options]

The databases are the flow's own, named by stage (2_1_floorplan to
6_final). Cell areas leave out fill, decap and tap cells. The exit code is
non-zero when an input cannot be read or no outline meets the targets.
"""
import argparse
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
TOP_UTILIZATION  = 0.52
ASPECT           = 1.3
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX      = 10.0
TILE_MARGIN      = 0.54
TOP_MARGIN       = 0.54
TILE_COLUMNS     = 6
TILE_COUNT       = 12
SRAM_COUNT       = 4
MACRO_GRID       = 0.144
STRIP_LIMIT      = 200.0

# Job and result pins alternate on M4 and M6 within the strip, 1 um clear of
# its ends, and take at most this share of the two layers' tracks.
PIN_LAYERS      = ("M4", "M6")
PIN_TRACK_SHARE = 0.6
PIN_END         = 1.0

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
STAGES = [(r"^2_\d_", "floorplan, before placement"), (r"^3_\d_", "placement"),
          (r"^4_\d_", "placement with clock tree"), (r"^5_1_", "global route"), (r"^(5_2_|6_final)", "routed")]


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
    tech = block.getDb().getTech()
    scale = block.getDbUnitsPerMicron()
    area = lambda width, height: width * height / scale / scale
    figures = {"block": block.getName(), "logic_area": 0.0, "logic_cells": 0, "physical_area": 0.0, "macros": {}}
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            figures["macros"][master.getName()] = figures["macros"].get(master.getName(), 0) + 1
            macro_area += area(master.getWidth(), master.getHeight())
            figures.setdefault("macro_sizes", {})[master.getName()] = (master.getWidth() / scale, master.getHeight() / scale)
        elif PHYSICAL.match(master.getName()):
            figures["physical_area"] += area(master.getWidth(), master.getHeight())
        else:
            figures["logic_area"] += area(master.getWidth(), master.getHeight())
            figures["logic_cells"] += 1
    core = block.getCoreArea()
    figures["free_core"] = area(core.dx(), core.dy()) - macro_area
    figures["die"] = (block.getDieArea().dx() / scale, block.getDieArea().dy() / scale)
    rows = list(block.getRows())
    if rows:
        site = rows[0].getSite()
        figures["site"] = (site.getWidth() / scale, site.getHeight() / scale)
    figures["pitch"] = {}
    for name in PIN_LAYERS:
        layer = tech.findLayer(name)
        if layer is not None and layer.getPitch() > 0:
            figures["pitch"][name] = layer.getPitch() / scale
    ports = [term.getName() for term in block.getBTerms()]
    figures["west_pins"] = sum(name.startswith("job_") for name in ports)
    figures["east_pins"] = sum(name.startswith("res_") for name in ports)
    return figures


def measured(tile_path, top_path):
    """Runs measure() on both databases in one openroad session."""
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


# ----------------------------------------------------------------------------
# SRAM abstract
# ----------------------------------------------------------------------------
def sram_size(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    macro = re.search(r"^\s*MACRO\s+" + re.escape(name) + r"\s*$(.*?)^\s*END\s+" + re.escape(name) + r"\s*$", text, re.S | re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M) if macro else None
    if size is None:
        raise InputError(f"{path}: no MACRO {name} with a SIZE")
    return float(size.group(1)), float(size.group(2))


# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------
# Across the die: three tile columns, the logic channel, the SRAM stack and
# three more tile columns. Down the die: the south tile row (MX), the strip
# and the north tile row (R0), with the four SRAMs in one stack centred on the
# strip. With tile core width w, height h, area A and margin m, the tile rows
# set the die height when 2 (h + 2m) + strip is above the stack, and then
#   6 (w + 2m) + across = aspect (2 (h + 2m) + down),  w h = A
# Otherwise the stack sets the height and w follows from the aspect alone.
def snap(value, step):
    return math.ceil(value / step - 1e-6) * step


def arrangement(tile_core_area, strip, sram, settings, site):
    site_width, row_height = site
    sram_width, sram_height = sram
    margin = TILE_MARGIN
    edges = 2 * (TOP_MARGIN + settings.edge)
    across = edges + 4 * settings.tile_channel + settings.channel + sram_width
    down = edges + strip
    stack = SRAM_COUNT * sram_height

    linear = 12 * margin - 4 * ASPECT * margin + across - ASPECT * down
    width = (-linear + math.sqrt(linear * linear + 48 * ASPECT * tile_core_area)) / 12
    stack_bound = 2 * (tile_core_area / width + 2 * margin) + strip < stack
    if stack_bound:
        width = (ASPECT * (stack + edges) - across) / TILE_COLUMNS - 2 * margin
    core_width = math.floor(width / site_width + 1e-9) * site_width
    core_height = math.ceil(tile_core_area / core_width / row_height - 1e-9) * row_height
    tile_width, tile_height = core_width + 2 * margin, core_height + 2 * margin

    # Column positions as the top's floorplan snaps them
    die_width = TOP_MARGIN + settings.edge
    for column in range(TILE_COLUMNS):
        if column == TILE_COLUMNS // 2:
            die_width = math.floor((die_width - settings.tile_channel + settings.channel) / MACRO_GRID + 1e-6) * MACRO_GRID
            die_width += sram_width
        die_width = snap(die_width, MACRO_GRID) + tile_width + (settings.tile_channel if column < TILE_COLUMNS - 1 else 0)
    die_width = snap(die_width + TOP_MARGIN + settings.edge, site_width)
    die_height = snap(edges + max(2 * tile_height + strip, stack), row_height)

    core = (die_width - 2 * TOP_MARGIN) * (die_height - 2 * TOP_MARGIN)
    free = core - TILE_COUNT * tile_width * tile_height - SRAM_COUNT * sram_width * sram_height
    return {"across": across, "down": down, "core_width": core_width, "core_height": core_height,
            "tile_width": tile_width, "tile_height": tile_height, "die_width": die_width,
            "die_height": die_height, "free": free, "stack": stack, "strip": strip, "stack_bound": stack_bound}


def rows(table):
    width = max(len(row[0]) for row in table)
    value = max(len(row[1]) for row in table)
    return "\n".join(f"  {name:<{width}}  {amount:>{value}}  {source}" for name, amount, source in table)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     formatter_class=argparse.RawDescriptionHelpFormatter, epilog=__doc__)
    parser.add_argument("tile_database")
    parser.add_argument("top_database")
    parser.add_argument("sram_lef")
    parser.add_argument("--channel", type=float, default=CHANNEL_MAX, help="logic channel beside the SRAM pins, um")
    parser.add_argument("--tile-channel", type=float, default=0.0, help="channel between neighbouring tiles, um")
    parser.add_argument("--edge", type=float, default=0.0, help="space between the core edge and the tiles, um")
    settings = parser.parse_args()
    if settings.channel > CHANNEL_MAX or settings.tile_channel > CHANNEL_MAX:
        parser.error(f"channels are at most {CHANNEL_MAX:g} um")

    # Inputs
    for path in (settings.tile_database, settings.top_database, settings.sram_lef):
        if not os.path.isfile(path):
            raise InputError(f"no such file {path}")
    tile_stage, top_stage = stage_of(settings.tile_database), stage_of(settings.top_database)
    if tile_stage is None or top_stage is None:
        raise InputError("each database must keep its flow stage name (2_1_floorplan to 6_final)")
    tile, top = measured(settings.tile_database, settings.top_database)
    if tile["block"] != "miu_tile" or top["block"] != "munising_miu":
        raise InputError(f"blocks {tile['block']} and {top['block']}, miu_tile and munising_miu expected")
    if tile["macros"] or tile["logic_cells"] == 0:
        raise InputError(f"{settings.tile_database}: {tile['logic_cells']} cells and macros {tile['macros'] or 'none'}")
    srams = {name: count for name, count in top["macros"].items() if name != "miu_tile"}
    if top["macros"].get("miu_tile") != TILE_COUNT or len(srams) != 1 or sum(srams.values()) != SRAM_COUNT:
        raise InputError(f"{settings.top_database}: macros {top['macros']}, {TILE_COUNT} tiles and {SRAM_COUNT} SRAMs of one kind expected")
    sram_name = next(iter(srams))
    sram = sram_size(settings.sram_lef, sram_name)
    if max(abs(a - b) for a, b in zip(sram, top["macro_sizes"][sram_name])) > 0.0005:
        raise InputError(f"{sram_name} is {sram[0]:g} x {sram[1]:g} um in {settings.sram_lef}, "
                         f"{top['macro_sizes'][sram_name][0]:g} x {top['macro_sizes'][sram_name][1]:g} um in the database")
    if "site" not in top or set(top["pitch"]) != set(PIN_LAYERS):
        raise InputError(f"{settings.top_database}: no rows, or no pitch for {' and '.join(PIN_LAYERS)}")
    if not top["west_pins"] or not top["east_pins"] or top["free_core"] <= 0:
        raise InputError(f"{settings.top_database}: no job_ or res_ ports, or no free core")

    site = tuple(top["site"])
    tile_core_area = tile["logic_area"] / TILE_UTILIZATION

    # Taps and end caps scale with the rows, so they are carried over as the
    # share of the free core that they take in the measured top.
    tap_share = top["physical_area"] / top["free_core"]
    west, east = top["west_pins"], top["east_pins"]
    tracks = sum(1.0 / top["pitch"][layer] for layer in PIN_LAYERS)
    strip_min = max(west, east) / (tracks * PIN_TRACK_SHARE) + 2 * PIN_END
    strip_min = math.ceil(strip_min / site[1] - 1e-9) * site[1]

    print(f"Inputs\n{'=' * 6}")
    print(rows([
        ("tile database", tile_stage, settings.tile_database),
        ("tile cell area", f"{tile['logic_area']:,.1f} um2", f"{tile['logic_cells']:,} cells"),
        ("tile core at utilization", f"{tile_core_area:,.1f} um2", f"at {100 * TILE_UTILIZATION:g}%"),
        ("top database", top_stage, settings.top_database),
        ("top cell area", f"{top['logic_area']:,.1f} um2", f"{top['logic_cells']:,} cells"),
        ("top taps and end caps", f"{100 * tap_share:.2f}%", f"{top['physical_area']:,.1f} um2 of {top['free_core']:,.1f} um2 free core"),
        ("SRAM outline", f"{sram[0]:g} x {sram[1]:g} um", f"{sram_name}, {settings.sram_lef}"),
        ("site", f"{site[0]:g} x {site[1]:g} um", "rows of the top"),
        ("west and east pins", f"{west}, {east}", "ports job_* and res_*"),
        ("M4 and M6 pitch", f"{top['pitch']['M4']:g}, {top['pitch']['M6']:g} um", "technology of the top"),
    ]))

    # The strip is the one free height, and utilization falls as it grows,
    # so the tallest strip that still reaches the target is taken.
    def utilization(plan):
        return top["logic_area"] / plan["free"] + tap_share

    sram_shape = (sram[0], sram[1])
    lowest = arrangement(tile_core_area, strip_min, sram_shape, settings, site)
    plan, strip = lowest, strip_min
    while strip < STRIP_LIMIT:
        trial = arrangement(tile_core_area, strip, sram_shape, settings, site)
        if utilization(trial) < TOP_UTILIZATION:
            break
        plan = trial
        strip = round(strip + site[1], 6)

    share = max(west, east) / ((plan["strip"] - 2 * PIN_END) * tracks)
    aspect = plan["die_width"] / plan["die_height"]
    print(f"\nOutline\n{'=' * 7}")
    print(rows([
        ("arrangement", "1 SRAM stack", f"{SRAM_COUNT} x {sram_name} across the strip, {settings.channel:g} um logic channel"),
        ("tile channel, edge", f"{settings.tile_channel:g}, {settings.edge:g} um", f"core margin {TOP_MARGIN:g} um"),
        ("smallest strip", f"{strip_min:.2f} um", f"{max(west, east)} pins on {100 * PIN_TRACK_SHARE:g}% of the M4 and M6 tracks"),
        ("strip", f"{plan['strip']:.2f} um", f"{100 * share:.0f}% of the tracks for the edge pins"),
        ("tile core", f"{plan['core_width']:.3f} x {plan['core_height']:.3f} um", f"across {plan['across']:.2f}, down {plan['down']:.2f}"),
        ("tile outline", f"{plan['tile_width']:.3f} x {plan['tile_height']:.3f} um", f"margin {TILE_MARGIN:g} um"),
        ("SRAM stack", f"{plan['stack']:.1f} um", "sets the die height" if plan["stack_bound"] else "within the tile rows and strip"),
        ("die", f"{plan['die_width']:.3f} x {plan['die_height']:.3f} um", f"aspect {aspect:.2f}"),
        ("free core", f"{plan['free']:,.0f} um2", "core less tiles and SRAMs"),
        ("top utilization", f"{100 * utilization(plan):.1f}%", f"cells and taps, target {100 * TOP_UTILIZATION:g}%"),
    ]))
    print(f"\nflow/miu_tile/floorplan.tcl: across {plan['across']:.2f}, down {plan['down']:.2f}")
    print(f"flow/munising_miu/floorplan.tcl: strip_height {plan['strip']:.2f}, channel {settings.channel:g}\n")

    failed = 0
    for name, passed, detail in [
            ("utilization", utilization(lowest) >= TOP_UTILIZATION,
             f"smallest strip ({strip_min:.2f} um) gives {100 * utilization(lowest):.1f}% (at least {100 * TOP_UTILIZATION:g}%)"),
            ("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.2f} : 1 (within {ASPECT_TOLERANCE:g} of {ASPECT:g})")]:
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
