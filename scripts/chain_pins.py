#!/usr/bin/env python3
# ============================================================================
# chain_pins.py  Chain pins north and south, tile pins on the spine
# ============================================================================
"""Usage: chain_pins.py TOP_DATABASE TILE_LEF

TOP_DATABASE is a placed or final database of munising_miu and TILE_LEF the
tile's abstract. Differences are printed one per line, and the exit code is
non-zero on any difference, missing pin or unreadable input.
"""
import os
import re
import subprocess
import sys

CHAIN_PORTS = [("cfg_in_valid", 1), ("cfg_in_sop", 1), ("cfg_in_data", 64)]
TILE_COUNT  = 12
COLUMN_SIZE = 6
M6_OFFSET   = 0.016
M6_PITCH    = 0.064
TOLERANCE   = 0.0005
SHOWN       = 20


# ----------------------------------------------------------------------------
# Outside openroad
# ----------------------------------------------------------------------------
def launch():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL chain_pins: no such file {path}")
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
               os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        sys.exit("FAIL chain_pins: openroad is not on the path")
    except subprocess.TimeoutExpired:
        sys.exit("FAIL chain_pins: openroad timed out after 600 s")
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL ", "  "))]
    print("\n".join(lines))
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    if result.returncode != 0 or [line.split(":")[0].split()[1] for line in verdicts] != ["chain", "lef", "tiles"]:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"FAIL chain_pins: openroad exited with {result.returncode} before every rule was judged")
    sys.exit(1 if any(line.startswith("FAIL ") for line in verdicts) else 0)


def report(name, problems, summary):
    for problem in problems[:SHOWN]:
        print(f"  {problem}")
    if len(problems) > SHOWN:
        print(f"  ... and {len(problems) - SHOWN} more")
    print(f"{'FAIL' if problems else 'PASS'} {name}: {summary}, {len(problems)} differences", flush=True)


# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------
def read_tile_lef(path):
    """(width, height, {signal pin: [(layer, x0, y0, x1, y1)]}) of MACRO miu_tile."""
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+miu_tile\s*$(.*?)^\s*END\s+miu_tile\s*$", text, re.S | re.M)
    if macro is None:
        raise ValueError(f"{path}: no MACRO miu_tile")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if size is None:
        raise ValueError(f"{path}: miu_tile has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
            continue
        shapes, layer = [], None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise ValueError(f"{path}: unparsed RECT in pin {pin.group(1)}")
                shapes.append((layer, *map(float, words[1:])))
        if not shapes:
            raise ValueError(f"{path}: pin {pin.group(1)} has no RECT")
        pins[pin.group(1)] = shapes
    if not pins:
        raise ValueError(f"{path}: miu_tile has no signal pins")
    return float(size.group(1)), float(size.group(2)), pins


def placed(shape, box, orientation, width, height):
    """A LEF shape of the tile moved to the instance's box."""
    layer, x0, y0, x1, y1 = shape
    if orientation in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orientation in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return layer, box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1


# ----------------------------------------------------------------------------
# Inside openroad
# ----------------------------------------------------------------------------
def pin_box(block, name):
    """(layer, x0, y0, x1, y1) of a port's one pin shape in um, or the reason why not."""
    term = block.findBTerm(name)
    if term is None:
        return None, "no such port"
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        return None, f"{len(boxes)} pin shapes"
    box = boxes[0]
    scale = block.getDbUnitsPerMicron()
    return (box.getTechLayer().getName(), box.xMin() / scale, box.yMin() / scale,
            box.xMax() / scale, box.yMax() / scale), None


def chain(block):
    """Each cfg_out pin lies on the south edge under its cfg_in pin."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    south, north = die.yMin() / scale, die.yMax() / scale
    names = [base if width == 1 else f"{base}[{bit}]" for base, width in CHAIN_PORTS for bit in range(width)]
    problems = []
    for name in names:
        partner = name.replace("cfg_in_", "cfg_out_")
        source, why = pin_box(block, name)
        if source is None:
            problems.append(f"{name}: {why}")
            continue
        target, why = pin_box(block, partner)
        if target is None:
            problems.append(f"{partner}: {why}")
            continue
        if abs(source[4] - north) > TOLERANCE:
            problems.append(f"{name}: top at y {source[4]:.3f} um, not on the north edge at {north:.3f} um")
        if abs(target[2] - south) > TOLERANCE:
            problems.append(f"{partner}: bottom at y {target[2]:.3f} um, not on the south edge at {south:.3f} um")
        if source[0] != target[0]:
            problems.append(f"{partner}: on {target[0]}, {name} on {source[0]}")
        if abs(source[1] - target[1]) > TOLERANCE or abs(source[3] - target[3]) > TOLERANCE:
            problems.append(f"{partner}: x {target[1]:.3f} to {target[3]:.3f} um, {name} x {source[1]:.3f} to {source[3]:.3f} um")
    known = set(names) | {name.replace("cfg_in_", "cfg_out_") for name in names}
    problems += [f"{term.getName()}: chain port without a partner" for term in block.getBTerms()
                 if term.getName().startswith(("cfg_in_", "cfg_out_")) and term.getName() not in known]
    report("chain", problems, f"{len(names)} cfg_in and cfg_out pairs")


def lef_against_database(block, lef):
    """The top was placed with the abstract that is given."""
    width, height, pins = lef
    scale = block.getDbUnitsPerMicron()
    master = block.getDb().findMaster("miu_tile")
    if master is None:
        report("lef", ["the database has no master miu_tile"], "tile abstract against the database")
        return False
    problems = []
    size = (master.getWidth() / scale, master.getHeight() / scale)
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        problems.append(f"miu_tile is {size[0]:.3f} x {size[1]:.3f} um in the database, {width:.3f} x {height:.3f} um in the LEF")
    held = {}
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        held[term.getName()] = sorted((box.getTechLayer().getName(), box.xMin() / scale, box.yMin() / scale,
                                       box.xMax() / scale, box.yMax() / scale)
                                      for pin in term.getMPins() for box in pin.getGeometry())
    for name in sorted(set(held) | set(pins)):
        if name not in held or name not in pins:
            problems.append(f"{name}: only in the {'LEF' if name in pins else 'database'}")
            continue
        mine = sorted(pins[name])
        if len(mine) != len(held[name]) or any(a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > TOLERANCE
                                               for a, b in zip(mine, held[name])):
            problems.append(f"{name}: shapes differ between the LEF and the database")
    off_edge = [name for name, shapes in pins.items() if any(abs(shape[3] - width) > TOLERANCE for shape in shapes)]
    problems += [f"{name}: not on the tile's east edge" for name in sorted(off_edge)]
    report("lef", problems, f"tile abstract of {len(pins)} signal pins against the database")
    return True


def tiles(block, lef):
    """Every tile faces the spine with its pins, each on one of the top's M6 tracks."""
    width, height, pins = lef
    scale = block.getDbUnitsPerMicron()
    columns, problems = {}, []
    for inst in block.getInsts():
        if inst.getMaster().getName() != "miu_tile":
            continue
        box = inst.getBBox()
        corners = (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
        columns.setdefault(round(corners[0], 3), []).append((inst.getName(), str(inst.getOrient()), corners))
    count = sum(len(members) for members in columns.values())
    if count != TILE_COUNT:
        problems.append(f"{count} tiles, {TILE_COUNT} expected")
    if len(columns) != 2:
        problems.append(f"{len(columns)} tile columns, 2 expected")

    # The west column stands R0 and MX, the east column MY and R180.
    for index, (x, members) in enumerate(sorted(columns.items())):
        if len(members) != COLUMN_SIZE:
            problems.append(f"column at x {x:.3f} um holds {', '.join(m[0] for m in members)}")
        allowed = ("R0", "MX") if index == 0 else ("MY", "R180")
        for name, orientation, corners in members:
            if orientation not in allowed:
                problems.append(f"{name}: {orientation} in the column at x {x:.3f} um, {' or '.join(allowed)} expected")
                continue
            spine_edge = corners[2] if index == 0 else corners[0]
            for pin, shapes in sorted(pins.items()):
                for shape in shapes:
                    layer, x0, y0, x1, y1 = placed(shape, corners[:2], orientation, width, height)
                    edge = x1 if index == 0 else x0
                    track = (((y0 + y1) / 2 - M6_OFFSET) / M6_PITCH)
                    if abs(edge - spine_edge) > TOLERANCE:
                        problems.append(f"{name} {pin}: not on the spine edge at x {spine_edge:.3f} um")
                    elif layer == "M6" and abs(track - round(track)) * M6_PITCH > TOLERANCE:
                        problems.append(f"{name} {pin}: centre y {(y0 + y1) / 2:.3f} um off the top's M6 tracks")
    report("tiles", problems, f"{len(columns)} tile columns, {len(pins)} pins each")


def inside():
    import odb

    database, lef_path = sys.argv[1:3]
    block = odb.read_db(odb.dbDatabase.create(), database).getChip().getBlock()
    chain(block)
    try:
        lef = read_tile_lef(lef_path)
    except (OSError, ValueError) as error:
        report("lef", [str(error)], "tile abstract unreadable")
        report("tiles", ["no tile abstract to judge against"], "tile columns not judged")
        return
    if lef_against_database(block, lef):
        tiles(block, lef)
    else:
        report("tiles", ["no tile master to judge against"], "tile columns not judged")


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        launch()
    else:
        inside()
