#!/usr/bin/env python3
# ============================================================================
# congestion_png.py  Congestion map of a global route from its guides
# ============================================================================
"""Usage: congestion_png.py DATABASE GUIDES PICTURE [--gcell UM] [--log FILE] [--covers]

DATABASE, GUIDES and FILE are the global-route stage's 5_1_grt.odb,
5_1_grt.guide and log. The map is an estimate from the guides, not the global
router's own count. Demand on a layer is the number of nets whose guides cross
a gcell's upper or right edge along the layer, as the router counts, or with
--covers the number whose guides cover the gcell. Capacity is the layer's tracks
through the gcell that no macro obstruction or supply shape of the layer
takes, derated by the flow's layer adjustment. The gcell defaults to the
smallest guide box.
"""
import bisect
import math
import os
import re
import struct
import subprocess
import sys
import zlib

FLOW_LIB = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
PANEL_SIDE = 900
BLACK, GREY, BLUE = (0, 0, 0), (205, 205, 205), (30, 90, 220)
ESTIMATE = "estimate from the global-route guides, not the router's own count"


def fail(message):
    print(f"FAIL congestion_png: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Database, read inside openroad
# ----------------------------------------------------------------------------
def inside(path):
    import odb

    database = odb.dbDatabase.create()
    block = odb.read_db(database, path).getChip().getBlock()
    tech = database.getTech()
    die = block.getDieArea()
    print(f"DESIGN {block.getName()} {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()} "
          f"{block.getDbUnitsPerMicron()}")

    lowest, highest = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    routed = {}
    for layer in tech.getLayers():
        level = layer.getRoutingLevel() if layer.getType() == "ROUTING" else 0
        print(f"TECH {layer.getName()} {level}")
        if lowest <= level <= highest:
            routed[layer.getName()] = layer
            print(f"LAYER {layer.getName()} {layer.getDirection()} {layer.getWidth()} {layer.getSpacing()}")
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        if layer.getName() in routed:
            across = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
            print(f"TRACKS {layer.getName()} {' '.join(map(str, across))}")

    # Macro obstructions
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        left, bottom, right, top = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        print(f"MACRO {inst.getName()} {left} {bottom} {right} {top}")
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            print(f"ERROR {inst.getName()} is {orient}, which is not handled")
            continue
        for shape in master.getObstructions():
            layer = shape.getTechLayer()
            if layer is None or layer.getName() not in routed:
                continue
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            if orient in ("MY", "R180"):
                x0, x1 = master.getWidth() - x1, master.getWidth() - x0
            if orient in ("MX", "R180"):
                y0, y1 = master.getHeight() - y1, master.getHeight() - y0
            print(f"BLOCK {layer.getName()} {left + x0} {bottom + y0} {left + x1} {bottom + y1}")

    # Supply shapes and signal nets
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for shape in wire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getName() in routed:
                        print(f"BLOCK {shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} "
                              f"{shape.xMax()} {shape.yMax()}")
        else:
            pins = len(net.getITerms()) + len(net.getBTerms())
            print(f"NET {pins} {net.getName()}")
    print("END")


def read_database(path):
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
               os.path.abspath(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out on {path}")
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("ERROR ")]
    if result.returncode != 0 or "END" not in lines or errors:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{path} could not be read (openroad exit {result.returncode}{', ' + errors[0] if errors else ''})")

    design = {"layers": {}, "tech": {}, "tracks": {}, "blocks": [], "macros": [], "nets": {}}
    for line in lines:
        key, _, rest = line.partition(" ")
        fields = rest.split()
        if key == "DESIGN":
            design["name"] = fields[0]
            design["die"] = tuple(map(int, fields[1:5]))
            design["dbu"] = int(fields[5])
        elif key == "TECH":
            design["tech"][fields[0]] = int(fields[1])
        elif key == "LAYER":
            design["layers"][fields[0]] = {"horizontal": fields[1] == "HORIZONTAL", "width": int(fields[2]),
                                           "spacing": int(fields[3])}
        elif key == "TRACKS":
            design["tracks"].setdefault(fields[0], []).extend(map(int, fields[1:]))
        elif key == "MACRO":
            design["macros"].append(tuple(map(int, fields[1:5])))
        elif key == "BLOCK":
            design["blocks"].append((fields[0], *map(int, fields[1:5])))
        elif key == "NET":
            design["nets"][rest.split(" ", 1)[1]] = int(fields[0])
    missing = [name for name in design["layers"] if not design["tracks"].get(name)]
    if "die" not in design or not design["layers"] or missing:
        fail(f"{path}: no die, routing layers or track grid ({' '.join(missing)})")
    return design


# ----------------------------------------------------------------------------
# Flow settings and router log
# ----------------------------------------------------------------------------
def layer_adjustments(design):
    """{layer: adjustment} from the global-route stage, block file last."""
    top = max(design["layers"], key=design["tech"].get)
    pattern = re.compile(r"set_global_routing_layer_adjustment\s+(M\d+)(?:-(M\d+|\$::env\(FLOW_TOP_LAYER\)))?"
                         r"\s+([0-9.]+)\s*$")
    adjustments = {}
    for path in (os.path.join(FLOW_LIB, "lib", "route_global.tcl"),
                 os.path.join(FLOW_LIB, design["name"], "route_global.tcl")):
        if not os.path.isfile(path):
            continue
        for line in open(path):
            line = line.strip()
            if not line.startswith("set_global_routing_layer_adjustment"):
                continue
            match = pattern.fullmatch(line)
            if match is None:
                fail(f"{path}: unparsed layer adjustment: {line}")
            first, last, value = match.groups()
            last = top if last is None or last.startswith("$") else last
            if first not in design["tech"] or last not in design["tech"]:
                fail(f"{path}: unknown layer in {line}")
            for name, level in design["tech"].items():
                if design["tech"][first] <= level <= design["tech"][last]:
                    adjustments[name] = float(value)
    if not adjustments:
        fail(f"no set_global_routing_layer_adjustment found under {FLOW_LIB}")
    return adjustments


def router_table(path):
    """{layer: (resource, demand, usage %)} of the log's last final congestion report."""
    if not os.path.isfile(path):
        fail(f"{path}: no such log")
    lines = open(path, errors="replace").read().splitlines()
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        fail(f"{path}: no final congestion report")
    table = {}
    row = re.compile(r"(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*\d+")
    for line in lines[starts[-1] + 1:]:
        if line.startswith(("Layer ", "-----")):
            continue
        match = row.fullmatch(line.strip())
        if match is None:
            fail(f"{path}: unparsed line in the congestion report: {line}")
        if match.group(1) == "Total":
            break
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
    return table


# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
def read_guides(path, design):
    """[(net, [(layer, x0, y0, x1, y1)])], every line parsed or a failure."""
    if not os.path.isfile(path):
        fail(f"{path}: no such guide file")
    x_min, y_min, x_max, y_max = design["die"]
    nets, net, boxes, state = [], None, None, "name"
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            fields = line.split()
            if state == "name" and len(fields) == 1 and fields[0] not in ("(", ")"):
                net, state = fields[0], "open"
            elif state == "open" and fields == ["("]:
                boxes, state = [], "box"
            elif state == "box" and fields == [")"]:
                if not boxes:
                    fail(f"{path}:{number}: net {net} has no guide boxes")
                nets.append((net, boxes))
                state = "name"
            elif state == "box" and len(fields) == 5 and all(re.fullmatch(r"-?\d+", field) for field in fields[:4]):
                x0, y0, x1, y1 = map(int, fields[:4])
                if not design["tech"].get(fields[4]):
                    fail(f"{path}:{number}: unknown routing layer {fields[4]}")
                if not (x_min <= x0 < x1 <= x_max and y_min <= y0 < y1 <= y_max):
                    fail(f"{path}:{number}: box {x0} {y0} {x1} {y1} is empty or outside the die")
                boxes.append((fields[4], x0, y0, x1, y1))
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()[:80]!r}")
    if state != "name":
        fail(f"{path}: ends inside the guides of net {net}")
    if not nets:
        fail(f"{path}: no guides")
    unknown = [name for name, _ in nets if name not in design["nets"]]
    if unknown:
        fail(f"{path}: {len(unknown)} guided nets are not in the database, first {unknown[0]}")
    guided = {name for name, _ in nets}
    unguided = [name for name, pins in design["nets"].items() if pins > 1 and name not in guided]
    if unguided:
        fail(f"{path}: {len(unguided)} nets of two or more pins have no guides, first {unguided[0]}")
    return nets


def gcell_size(nets, design):
    """Smallest guide box side, after checking that every box sits on its grid."""
    size = min(min(x1 - x0, y1 - y0) for _, boxes in nets for _, x0, y0, x1, y1 in boxes)
    x_min, y_min, x_max, y_max = design["die"]
    for name, boxes in nets:
        for layer, x0, y0, x1, y1 in boxes:
            for value, origin, edge in ((x0, x_min, x_max), (x1, x_min, x_max), (y0, y_min, y_max),
                                        (y1, y_min, y_max)):
                if (value - origin) % size and value != edge:
                    fail(f"guide of {name} on {layer} is off the {size / design['dbu']:g} um grid of the "
                         f"smallest box, so give --gcell")
    return size


# ----------------------------------------------------------------------------
# Demand and capacity
# ----------------------------------------------------------------------------
class Grid:
    def __init__(self, design, size):
        self.x_min, self.y_min, x_max, y_max = design["die"]
        self.size = size
        self.columns = max(1, (x_max - self.x_min) // size)
        self.rows = max(1, (y_max - self.y_min) // size)
        self.cells = self.columns * self.rows

    # The last column and row take the remainder of the die, as the router's do.
    def column(self, x):
        return min(max((x - self.x_min) // self.size, 0), self.columns - 1)

    def row(self, y):
        return min(max((y - self.y_min) // self.size, 0), self.rows - 1)

    def bounds(self, index):
        column, row = index % self.columns, index // self.columns
        return (self.x_min + column * self.size, self.y_min + row * self.size,
                self.x_min + (column + 1) * self.size, self.y_min + (row + 1) * self.size)


def demand(nets, grid, design, layers):
    """Nets per gcell and layer, counted where the guides cover the gcell and
    where they cross its upper or right edge along the layer's direction."""
    order = {name: number for number, name in enumerate(layers)}
    covers = [0] * (len(layers) * grid.cells)
    crossings = [0] * (len(layers) * grid.cells)
    skipped = {}
    for _, boxes in nets:
        covered, crossed = set(), set()
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in order:
                skipped[layer] = skipped.get(layer, 0) + 1
                continue
            base = order[layer] * grid.cells
            columns = range(grid.column(x0), grid.column(x1 - 1) + 1)
            rows = range(grid.row(y0), grid.row(y1 - 1) + 1)
            horizontal = design["layers"][layer]["horizontal"]
            for row in rows:
                start = base + row * grid.columns
                covered.update(start + column for column in columns)
                if horizontal:
                    crossed.update(start + column for column in columns[:-1])
                elif row != rows[-1]:
                    crossed.update(start + column for column in columns)
        for index in covered:
            covers[index] += 1
        for index in crossed:
            crossings[index] += 1
    pieces = [slice(number * grid.cells, (number + 1) * grid.cells) for number in range(len(layers))]
    return [(covers[piece], crossings[piece]) for piece in pieces], skipped


def capacity(design, grid, name, adjustment):
    """Free tracks of a layer per gcell, derated by the adjustment."""
    layer = design["layers"][name]
    horizontal = layer["horizontal"]
    origin = grid.y_min if horizontal else grid.x_min
    tracks = sorted(set(design["tracks"][name]))
    along = grid.columns if horizontal else grid.rows
    across_cell = grid.row if horizontal else grid.column
    along_cell = grid.column if horizontal else grid.row

    # A wire on a track must keep its spacing from the shape, so the shape
    # takes every track closer than spacing plus half a wire to its edge.
    margin = layer["spacing"] + layer["width"] // 2
    blocked = bytearray(len(tracks) * along)
    for shape_layer, x0, y0, x1, y1 in design["blocks"]:
        if shape_layer != name:
            continue
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first, last = along_cell(start), along_cell(end - 1)
        for track in range(bisect.bisect_right(tracks, low - margin), bisect.bisect_left(tracks, high + margin)):
            blocked[track * along + first:track * along + last + 1] = b"\x01" * (last - first + 1)

    members = {}
    for track, position in enumerate(tracks):
        if position >= origin:
            members.setdefault(across_cell(position), []).append(track)
    # The router rounds each gcell's derated capacity down.
    derate = 1.0 - adjustment
    result = [0] * grid.cells
    for across, group in members.items():
        taken = map(sum, zip(*(blocked[track * along:(track + 1) * along] for track in group)))
        for cell, count in enumerate(taken):
            column, row = (cell, across) if horizontal else (across, cell)
            result[row * grid.columns + column] = math.floor((len(group) - count) * derate + 1e-9)
    return result


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def colour(ratio):
    if ratio is None:
        return GREY
    if ratio > 1.0:
        return BLACK
    fade = round(255 * (1.0 - ratio))
    return (255, fade, fade)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def draw(path, grid, panels, macros):
    scale = max(1, PANEL_SIDE // max(grid.columns, grid.rows))
    gap = 8
    panel_width, height = grid.columns * scale, grid.rows * scale
    width = 2 * panel_width + gap
    pixels = bytearray(bytes(GREY) * (width * height))

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            at = 3 * (y * width + x)
            pixels[at:at + 3] = bytes(rgb)

    for panel, worst in enumerate(panels):
        offset = panel * (panel_width + gap)
        for index, ratio in enumerate(worst):
            rgb = bytes(colour(ratio)) * scale
            column, row = index % grid.columns, index // grid.columns
            for line in range(scale):
                y = height - 1 - (row * scale + line)
                at = 3 * (y * width + offset + column * scale)
                pixels[at:at + 3 * scale] = rgb

        # Macro outlines
        for x0, y0, x1, y1 in macros:
            left = offset + (x0 - grid.x_min) * scale // grid.size
            right = offset + (x1 - grid.x_min) * scale // grid.size - 1
            bottom = height - 1 - (y0 - grid.y_min) * scale // grid.size
            top = height - (y1 - grid.y_min) * scale // grid.size
            for x in range(left, right + 1):
                paint(x, bottom, BLUE)
                paint(x, top, BLUE)
            for y in range(top, bottom + 1):
                paint(left, y, BLUE)
                paint(right, y, BLUE)
    write_png(path, width, height, pixels)
    return width, height


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def option(arguments, name):
    if name not in arguments:
        return arguments, None
    at = arguments.index(name)
    if at + 1 >= len(arguments):
        sys.exit(__doc__)
    return arguments[:at] + arguments[at + 2:], arguments[at + 1]


def main():
    arguments = sys.argv[1:]
    crossings = "--covers" not in arguments
    arguments = [argument for argument in arguments if argument != "--covers"]
    arguments, gcell = option(arguments, "--gcell")
    arguments, log = option(arguments, "--log")
    if len(arguments) != 3 or any(argument.startswith("--") for argument in arguments):
        sys.exit(__doc__)
    database, guides, picture = arguments
    if not os.path.isfile(database):
        fail(f"{database}: no such database")
    design = read_database(database)
    router = router_table(log) if log else None
    adjustments = layer_adjustments(design)
    nets = read_guides(guides, design)
    dbu = design["dbu"]
    if gcell is None:
        size, origin = gcell_size(nets, design), "smallest guide box"
    else:
        try:
            size, origin = round(float(gcell) * dbu), "--gcell"
        except ValueError:
            sys.exit(__doc__)
        if size <= 0:
            fail(f"gcell of {gcell} um")
    grid = Grid(design, size)
    layers = sorted(design["layers"], key=design["tech"].get)
    if router is not None:
        absent = [name for name in layers if name not in router]
        if absent:
            fail(f"{log}: no row for {' '.join(absent)} in the congestion report")

    demands, skipped = demand(nets, grid, design, layers)
    capacities = [capacity(design, grid, name, adjustments.get(name, 0.0)) for name in layers]
    measure = "crossings" if crossings else "covers"

    print(f"congestion_png: {ESTIMATE}")
    print(f"design     {design['name']}, die {(design['die'][2] - design['die'][0]) / dbu:.3f} x "
          f"{(design['die'][3] - design['die'][1]) / dbu:.3f} um")
    print(f"gcell      {size / dbu:.3f} um ({origin}), {grid.columns} x {grid.rows}")
    print(f"guides     {len(nets)} nets, {sum(len(boxes) for _, boxes in nets)} boxes, "
          "every net of two or more pins guided")
    for name, count in sorted(skipped.items(), key=lambda item: design["tech"][item[0]]):
        print(f"           {count} boxes on {name} below or above the routing layers, not counted")
    print("demand     nets that cover a gcell (covers) or cross its edge along the layer (crossings),")
    print(f"           the map and the over, no track and worst columns use {measure}")
    print()

    # Per-layer summary
    columns = [("layer", "", "6s"), ("dir", "", ">4s"), ("adjust", "", ">7s"), ("capacity", "tracks", ">10s"),
               ("covers", "nets", ">9s"), ("usage", "%", ">7s"), ("crossings", "nets", ">10s"), ("usage", "%", ">7s"),
               ("over", "100%", ">7s"), ("no", "track", ">7s"), ("worst", "%", ">7s")]
    if router is not None:
        columns += [("router", "resource", ">10s"), ("router", "demand", ">9s"), ("router", "usage %", ">9s")]
    for row in (0, 1):
        print("".join(format(column[row], column[2]) for column in columns))
    worst = {}
    panels = {True: [None] * grid.cells, False: [None] * grid.cells}
    for number, name in enumerate(layers):
        covers, crossed = demands[number]
        need, room = (crossed if crossings else covers), capacities[number]
        horizontal = design["layers"][name]["horizontal"]
        panel = panels[horizontal]
        over, trackless, layer_worst = 0, 0, 0.0
        for index in range(grid.cells):
            if need[index] == 0 and room[index] <= 0:
                continue
            if room[index] > 0:
                ratio, kind = need[index] / room[index], "worst"
                layer_worst = max(layer_worst, ratio)
            else:
                ratio, kind = math.inf, "no track"
                trackless += 1
            over += ratio > 1.0
            if panel[index] is None or ratio > panel[index]:
                panel[index] = ratio
            if (ratio, need[index]) > worst.get(kind, ((-1.0, 0), None))[0]:
                worst[kind] = ((ratio, need[index]), (name, index, need[index], room[index]))
        line = (f"{name:6s}{'H' if horizontal else 'V':>4s}{adjustments.get(name, 0.0):7.2f}{sum(room):10d}"
                f"{sum(covers):9d}{percent(sum(covers), sum(room)):7.2f}"
                f"{sum(crossed):10d}{percent(sum(crossed), sum(room)):7.2f}"
                f"{over:7d}{trackless:7d}{100 * layer_worst:7.0f}")
        if router is not None:
            line += "{:10d}{:9d}{:9.2f}".format(*router[name])
        print(line)

    total_room = sum(map(sum, capacities))
    total_covers, total_crossed = (sum(sum(pair[side]) for pair in demands) for side in (0, 1))
    line = (f"{'total':17s}{total_room:10d}{total_covers:9d}{percent(total_covers, total_room):7.2f}"
            f"{total_crossed:10d}{percent(total_crossed, total_room):7.2f}")
    if router is not None:
        resource, used = (sum(router[name][side] for name in layers) for side in (0, 1))
        line += f"{'':21s}{resource:10d}{used:9d}{percent(used, resource):9.2f}"
    print(line)
    print()

    for kind in ("worst", "no track"):
        if kind in worst:
            name, index, need, room = worst[kind][1]
            x0, y0, x1, y1 = (value / dbu for value in grid.bounds(index))
            amount = f"demand {need} nets, capacity {room} tracks" if room > 0 else f"{need} nets on no free track"
            print(f"{kind:11s}{name} gcell ({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f}) um, {amount}")
    width, height = draw(picture, grid, [panels[True], panels[False]], design["macros"])
    print(f"picture    {picture}, {width} x {height} pixels, {measure} over capacity, {ESTIMATE}")
    print("           horizontal layers left, vertical layers right, worst layer per gcell,")
    print("           white 0% to red 100%, black over 100%, grey where no layer has a free track,")
    print(f"           {len(design['macros'])} macro outlines in blue")
    return 0


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        sys.exit(main())
    else:
        inside(sys.argv[1])
