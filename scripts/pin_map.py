#!/usr/bin/env python3
# ============================================================================
# pin_map.py  Pin map of the macro from its routed database
# ============================================================================
"""Usage: pin_map.py DATABASE CSV

DATABASE is the routed database of munising_miu (6_final.odb). CSV receives
one row per pin shape, and a table of the pins per edge and layer is printed.
The exit code is non-zero, and no CSV is written, when a pin has no shape, a
signal pin does not touch exactly one die edge, or a record from openroad
cannot be read.
"""
import os
import subprocess
import sys

RECORD   = "pin_map"
EDGES    = ("north", "south", "west", "east")
COLUMNS  = "name,direction,edge,layer,x_um,y_um,width_um"
SUPPLIES = ("POWER", "GROUND")
SHOWN    = 20


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------------
# Records from openroad
# ----------------------------------------------------------------------------
# pin_map units DBU_PER_UM
# pin_map die X0 Y0 X1 Y1
# pin_map term NAME SIGNAL_TYPE IO_TYPE SHAPES
# pin_map shape NAME LAYER X0 Y0 X1 Y1
# pin_map end TERMS
def read_records(lines):
    """(units, die, {name: [signal type, io type, shape count, shapes]}) from the session's output."""
    units, die, terms, ended = None, None, {}, None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] != [RECORD]:
            continue
        try:
            kind, values = words[1], words[2:]
            if kind == "units" and len(values) == 1:
                units = int(values[0])
            elif kind == "die" and len(values) == 4:
                die = tuple(int(value) for value in values)
            elif kind == "term" and len(values) == 4:
                name, signal, io, count = values
                if name in terms:
                    raise ValueError(f"port {name} given twice")
                terms[name] = [signal, io, int(count), []]
            elif kind == "shape" and len(values) == 6:
                name, layer = values[:2]
                if name not in terms:
                    raise ValueError(f"shape of unknown port {name}")
                terms[name][3].append((layer, *(int(value) for value in values[2:])))
            elif kind == "end" and len(values) == 1:
                ended = int(values[0])
            else:
                raise ValueError("unknown record")
        except (IndexError, ValueError) as error:
            raise RecordError(f"line {number} of the openroad output: {error}: {line.strip()}")
    if units is None or die is None or ended is None:
        raise RecordError("the openroad output ends before the units, the die or the end record")
    if ended != len(terms):
        raise RecordError(f"openroad counted {ended} ports, {len(terms)} were read")
    for name, (signal, io, count, shapes) in terms.items():
        if count != len(shapes):
            raise RecordError(f"{name}: {count} shapes counted, {len(shapes)} read")
    return units, die, terms


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
def edges_touched(shape, die):
    layer, x0, y0, x1, y1 = shape
    touched = []
    if y1 == die[3]:
        touched.append("north")
    if y0 == die[1]:
        touched.append("south")
    if x0 == die[0]:
        touched.append("west")
    if x1 == die[2]:
        touched.append("east")
    return touched


def pin_rows(units, die, terms):
    """CSV rows and problems. Supply pins are straps over the die, so their edge is none."""
    rows, problems = [], []
    for name, (signal, io, count, shapes) in sorted(terms.items()):
        if not shapes:
            problems.append(f"{name}: no pin shape")
            continue
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(io, io.lower())
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape
            centre = ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
            if signal in SUPPLIES:
                rows.append((name, direction, "none", layer, *centre, min(x1 - x0, y1 - y0) / units))
                continue
            touched = edges_touched(shape, die)
            if not touched:
                problems.append(f"{name}: {layer} shape at ({x0 / units:.3f}, {y0 / units:.3f}) "
                                f"to ({x1 / units:.3f}, {y1 / units:.3f}) um is not on the die edge")
                continue
            if len(touched) > 1:
                problems.append(f"{name}: shape touches the {' and '.join(touched)} edges")
                continue
            edge = touched[0]
            width = (x1 - x0) if edge in ("north", "south") else (y1 - y0)
            rows.append((name, direction, edge, layer, *centre, width / units))
    return rows, problems


def map_order(row):
    name, direction, edge, layer, x, y, width = row
    if edge == "none":
        return (len(EDGES), x, name)
    along = x if edge in ("north", "south") else y
    return (EDGES.index(edge), along, name)


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_csv(path, database, units, die, rows):
    size = f"{(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um"
    partial = path + ".partial"
    with open(partial, "w") as output:
        output.write(f"# Generated by scripts/pin_map.py from {database} (die {size})\n")
        output.write(COLUMNS + "\n")
        for name, direction, edge, layer, x, y, width in sorted(rows, key=map_order):
            output.write(f"{name},{direction},{edge},{layer},{x:.3f},{y:.3f},{width:.3f}\n")
    os.replace(partial, path)


def print_summary(rows):
    ports, straps = {}, {}
    for name, direction, edge, layer, x, y, width in rows:
        if edge == "none":
            straps.setdefault((name, layer), []).append(x)
        else:
            ports.setdefault((edge, layer), set()).add(name)
    rule = "=====  =====  ====="
    print(rule)
    print("Edge   Layer  Pins")
    print(rule)
    for edge, layer in sorted(ports, key=lambda key: (EDGES.index(key[0]), key[1])):
        print(f"{edge.capitalize():5s}  {layer:5s}  {len(ports[(edge, layer)]):5d}")
    print(rule)
    for (name, layer), places in sorted(straps.items()):
        print(f"{name} {len(places)} straps on {layer}")


# ----------------------------------------------------------------------------
# Outside openroad
# ----------------------------------------------------------------------------
def launch():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database, csv_path = sys.argv[1:]
    if not os.path.isfile(database):
        sys.exit(f"FAIL pin_map: no such file {database}")
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
               os.path.abspath(database)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        sys.exit("FAIL pin_map: openroad is not on the path")
    except subprocess.TimeoutExpired:
        sys.exit("FAIL pin_map: openroad timed out after 600 s")
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"FAIL pin_map: openroad exited with {result.returncode}")

    try:
        units, die, terms = read_records(result.stdout.splitlines())
    except RecordError as error:
        sys.exit(f"FAIL pin_map: {error}")
    rows, problems = pin_rows(units, die, terms)
    if not terms:
        problems.append("the database has no ports")
    if problems:
        for problem in problems[:SHOWN]:
            print(f"  {problem}")
        if len(problems) > SHOWN:
            print(f"  ... and {len(problems) - SHOWN} more")
        if os.path.exists(csv_path):
            os.remove(csv_path)
        sys.exit(f"FAIL pin_map: {len(problems)} of {len(terms)} ports unmapped, no pin map written")

    write_csv(csv_path, database, units, die, rows)
    print_summary(rows)
    edge_pins = sum(1 for row in rows if row[2] != "none")
    print(f"PASS pin_map: {len(terms)} ports, {edge_pins} signal pin shapes on the die edges, {csv_path}")


# ----------------------------------------------------------------------------
# Inside openroad
# ----------------------------------------------------------------------------
def inside():
    import odb

    block = odb.read_db(odb.dbDatabase.create(), sys.argv[1]).getChip().getBlock()
    die = block.getDieArea()
    print(f"{RECORD} units {block.getDbUnitsPerMicron()}")
    print(f"{RECORD} die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}")
    terms = block.getBTerms()
    for term in terms:
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        print(f"{RECORD} term {term.getName()} {term.getSigType()} {term.getIoType()} {len(boxes)}")
        for box in boxes:
            print(f"{RECORD} shape {term.getName()} {box.getTechLayer().getName()} "
                  f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    print(f"{RECORD} end {len(terms)}", flush=True)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        launch()
    else:
        inside()
