#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed database
# ============================================================================
"""Usage: check_floorplan.py LEVEL DATABASE [--config CONFIG_MK]

LEVEL is miu_tile or munising_miu. DATABASE keeps the flow's stage name
(2_1_floorplan, 2_2_pdn, 3_1_place_global, 3_3_place and later). CONFIG_MK
defaults to flow/LEVEL/config.mk. One line is printed per rule, and the exit
code is non-zero when a rule fails or cannot be judged.
"""
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
LEVELS            = ("miu_tile", "munising_miu")
TOP_LAYER         = {"miu_tile": "M6", "munising_miu": "M7"}
TILE_UTILIZATION  = {"floorplan": (57.0, 59.5), "global": (57.0, 61.0)}
# The top's cells are solved for 44.4% of its free core. Taps and ties add
# about 0.7% at floorplan, the placer's buffers and the clock trunk about 7%
# by global route.
TOP_UTILIZATION   = {"floorplan": (44.0, 46.0), "global": (44.0, 49.0), "placed": (44.0, 55.0)}
TOP_ASPECT        = (1.25, 1.35)
SLVT_SHARE_MAX    = 32.0
KEEPOUT           = 0.81
CHANNEL_MAX       = 10.0
CORRIDOR          = (5.5, 6.5)
CORRIDOR_LAYERS   = ("M4", "M6")
CLOCK_OFFSET_MAX  = 1.0
GAP_MIN           = 1.0
TILE_CHAINS       = 16
TILE_COUNT        = 12
TOP_CHAINS        = 224
CHAIN_LENGTH_MAX  = 500
PIN_TOLERANCE     = 0.0005

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL     = re.compile(r"^(FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Outside openroad
# ----------------------------------------------------------------------------
def launch():
    arguments = sys.argv[1:]
    config = None
    if "--config" in arguments:
        at = arguments.index("--config")
        config = arguments[at + 1] if at + 1 < len(arguments) else None
        arguments = arguments[:at] + arguments[at + 2:]
        if config is None:
            sys.exit(__doc__)
    if len(arguments) != 2 or arguments[0] not in LEVELS:
        sys.exit(__doc__)
    level, database = arguments
    config = config or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", level, "config.mk")
    for path in (database, config):
        if not os.path.isfile(path):
            sys.exit(f"FAIL check_floorplan: no such file {path}")

    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1",
               os.path.abspath(__file__), level, os.path.abspath(database), os.path.abspath(config)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        sys.exit("FAIL check_floorplan: openroad is not on the path")
    except subprocess.TimeoutExpired:
        sys.exit("FAIL check_floorplan: openroad timed out after 900 s")
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    print("\n".join(verdicts))
    summary = [line for line in lines if line.startswith("RESULT ")]
    if result.returncode != 0 or not verdicts or len(summary) != 1:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"FAIL check_floorplan: openroad exited with {result.returncode} before every rule was judged")
    print(summary[0])
    sys.exit(1 if any(line.startswith("FAIL ") for line in verdicts) else 0)


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(path):
    """{variable: value} of the simple assignments in a config.mk."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"([A-Za-z_]\w*)\s*(:=|\?=|=)\s*(.*)", line)
        if match is None:
            raise ValueError(f"{path}: unparsed line: {line[:60]}")
        settings[match.group(1)] = match.group(3).strip()
    return settings


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def settings_rules(level, path, rules):
    try:
        settings = read_settings(path)
    except (OSError, ValueError) as error:
        rules.judge("settings", False, str(error))
        return None
    wanted = int(TOP_LAYER[level][1:])
    signal = layer_range(settings.get(f"{level}_SIGNAL_LAYERS"))
    clock = layer_range(settings.get(f"{level}_CLOCK_LAYERS"))
    top = settings.get(f"{level}_TOP_LAYER")
    rules.judge("settings/layers", signal is not None and clock is not None and signal[1] == wanted
                and signal[0] <= clock[0] <= clock[1] <= signal[1] and top == TOP_LAYER[level],
                f"signals {settings.get(f'{level}_SIGNAL_LAYERS')}, clock {settings.get(f'{level}_CLOCK_LAYERS')}, "
                f"top layer {top} (up to {TOP_LAYER[level]} wanted)")
    scan = settings.get(f"{level}_SCAN")
    rules.judge("settings/scan", scan == "1", f"{level}_SCAN is {scan}")
    limit = settings.get(f"{level}_MAX_UTIL", "")
    rules.judge("settings/utilization", limit.isdigit(), f"{level}_MAX_UTIL is {limit or 'unset'}")
    return {"signal": signal, "clock": clock, "max_util": float(limit) if limit.isdigit() else None}


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
class Rules:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        self.failed += not passed


def first(names):
    return f", first {names[0]}" if names else ""


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def pin_shapes(block):
    """{signal port: (layer, x, y, width)} at the first box of each pin, in um."""
    shapes = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            shapes[term.getName()] = None
            continue
        box = boxes[0]
        shapes[term.getName()] = (box.getTechLayer().getName(),
                                  microns((box.xMin() + box.xMax()) / 2, block),
                                  microns((box.yMin() + box.yMax()) / 2, block),
                                  microns(box.getDX(), block))
    return shapes


def edge_of(x, y, width, height):
    sides = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(sides, key=sides.get)


def buffered(net):
    """Nets reached from net through buffers, net included."""
    reached, frontier = {}, [net]
    while frontier:
        current = frontier.pop()
        if current.getName() in reached:
            continue
        reached[current.getName()] = current
        for term in current.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and BUFFER.match(inst.getMaster().getName()):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    frontier.append(output.getNet())
    return list(reached.values())


def bus(block, name):
    """{index: port} for the bits of a port bus."""
    bits = {}
    for term in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\\?\[(\d+)\\?\]", term.getName())
        if match:
            bits[int(match.group(1))] = term
    return bits


def utilization(block):
    """Standard cells and taps over the core that the macros leave free, in %.

    Fill and decap cells, which the final stage adds to close the rows, are
    not counted."""
    core = block.getCoreArea()
    free = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            free -= box.getDX() * box.getDY()
        elif not FILL.match(master.getName()):
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / free


# ----------------------------------------------------------------------------
# Rules for both levels
# ----------------------------------------------------------------------------
def cells(block, rules, stage):
    standard = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    logic = [inst for inst in standard if not PHYSICAL.match(inst.getMaster().getName())]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
    share = 100.0 * slvt / max(len(logic), 1)
    rules.judge("vt", logic and share <= SLVT_SHARE_MAX,
                f"SLVT on {slvt} of {len(logic)} cells ({share:.1f}%, at most {SLVT_SHARE_MAX:g}%)")
    if stage != "floorplan":
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        rules.judge("placed", not unplaced, f"{len(unplaced)} instances unplaced{first(unplaced)}")
    return logic


def scan(block, level, logic, rules):
    plain = [inst.getName() for inst in logic if PLAIN_FLOP.match(inst.getMaster().getName())]
    rules.judge("scan/flops", not plain, f"{len(plain)} flops or latches without scan{first(plain)}")

    # Port buffers and the tree's inverters sit between scan_en and the pins.
    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        rules.judge("scan/enable", False, "no scan_en port or net")
    else:
        tree, frontier = set(), [enable.getNet()]
        while frontier:
            net = frontier.pop()
            if net.getName() in tree:
                continue
            tree.add(net.getName())
            for term in net.getITerms():
                inst = term.getInst()
                if term.isInputSignal() and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                    output = inst.getFirstOutput()
                    if output is not None and output.getNet() is not None:
                        frontier.append(output.getNet())
        loose = []
        for inst in logic:
            name = inst.getMaster().getName()
            if SCAN_FLOP.match(name) or name.startswith("ICG"):
                term = inst.findITerm("SE")
                if term is None or term.getNet() is None or term.getNet().getName() not in tree:
                    loose.append(inst.getName())
        rules.judge("scan/enable", not loose,
                    f"{len(loose)} scan flops or clock gates with SE off the scan_en tree{first(loose)}")

    flops = [inst for inst in logic if SCAN_FLOP.match(inst.getMaster().getName())]
    inputs, outputs = bus(block, "scan_in"), bus(block, "scan_out")
    wanted = TILE_CHAINS if level == "miu_tile" else TOP_CHAINS
    if sorted(inputs) != list(range(wanted)) or sorted(outputs) != list(range(wanted)):
        rules.judge("scan/chains", False, f"{len(inputs)} scan_in and {len(outputs)} scan_out ports ({wanted} each wanted)")
        return
    own = list(range(wanted)) if level == "miu_tile" else list(range(TILE_CHAINS * TILE_COUNT, TOP_CHAINS))
    if level == "munising_miu":
        tile_chains(block, inputs, outputs, rules)
    if not flops:
        rules.judge("scan/chains", False, "no scan flops")
        return

    open_inputs = sum(inst.findITerm("SI").getNet() is None for inst in flops)
    if open_inputs == len(flops):
        # Before stitching, the flop count per chain is all that can be judged.
        longest = -(-len(flops) // len(own))
        rules.judge("scan/chains", longest <= CHAIN_LENGTH_MAX,
                    f"not stitched, {len(flops)} scan flops on {len(own)} chains give at least {longest} "
                    f"on the longest (at most {CHAIN_LENGTH_MAX})")
    elif open_inputs:
        rules.judge("scan/chains", False, f"partly stitched, {open_inputs} of {len(flops)} SI pins open")
    else:
        trace_chains(flops, inputs, outputs, own, rules)


def tile_chains(block, inputs, outputs, rules):
    """Chains 16t to 16t + 15 run from the top's pins through tile t alone."""
    wrong, tiles = [], 0
    for inst in block.getInsts():
        match = re.fullmatch(r"u_tile_(\d+)", inst.getName())
        if inst.getMaster().getName() != "miu_tile" or not match:
            continue
        tiles += 1
        base = TILE_CHAINS * int(match.group(1))
        for bit in range(TILE_CHAINS):
            into = inst.findITerm(f"scan_in[{bit}]")
            out = inst.findITerm(f"scan_out[{bit}]")
            source = inputs[base + bit].getNet()
            if into is None or into.getNet() is None or source is None or \
                    into.getNet().getName() not in {net.getName() for net in buffered(source)}:
                wrong.append(f"scan_in[{base + bit}] to {inst.getName()}/scan_in[{bit}]")
            if out is None or out.getNet() is None or outputs[base + bit].getName() not in \
                    {term.getName() for net in buffered(out.getNet()) for term in net.getBTerms()}:
                wrong.append(f"{inst.getName()}/scan_out[{bit}] to scan_out[{base + bit}]")
    rules.judge("scan/tiles", tiles == TILE_COUNT and not wrong,
                f"{tiles} tiles, {len(wrong)} tile chain ends not wired to their own pins{first(wrong)}")


def trace_chains(flops, inputs, outputs, own, rules):
    """Follows each stitched chain from its scan_in pin, flop by flop."""
    lengths, broken, visited = {}, [], set()
    for index in own:
        net, length = inputs[index].getNet(), 0
        while net is not None:
            reached = buffered(net)
            nexts = [term.getInst() for n in reached for term in n.getITerms()
                     if term.getMTerm().getName() == "SI" and SCAN_FLOP.match(term.getInst().getMaster().getName())]
            ports = {term.getName() for n in reached for term in n.getBTerms()}
            if len(nexts) > 1 or (nexts and nexts[0].getName() in visited):
                broken.append(f"scan_in[{index}] forks or loops after {length} flops")
                break
            if not nexts:
                if outputs[index].getName() not in ports:
                    broken.append(f"scan_in[{index}] ends after {length} flops off scan_out[{index}]")
                lengths[index] = length
                break
            visited.add(nexts[0].getName())
            length += 1
            output = nexts[0].findITerm("QN")
            net = output.getNet() if output is not None else None
        else:
            broken.append(f"scan_in[{index}] stops at an open pin after {length} flops")
    longest = max(lengths.values(), default=0)
    stray = len(flops) - len(visited)
    rules.judge("scan/chains", not broken and not stray and longest <= CHAIN_LENGTH_MAX,
                f"{len(own)} chains traced, longest {longest} flops (at most {CHAIN_LENGTH_MAX}), "
                f"{stray} scan flops off every chain, {len(broken)} broken" + (f", first: {broken[0]}" if broken else ""))


def routing(block, settings, rules):
    """The database keeps the layers that config.mk set at floorplan."""
    tech = block.getDb().getTech()

    def name(number):
        found = tech.findRoutingLayer(number) if number > 0 else None
        return found.getName() if found is not None else "unset"

    held = (name(block.getMinRoutingLayer()), name(block.getMaxRoutingLayer()),
            name(block.getMinLayerForClock()), name(block.getMaxLayerForClock()))
    wanted = None
    if settings and settings["signal"] and settings["clock"]:
        wanted = tuple(f"M{number}" for number in settings["signal"] + settings["clock"])
    rules.judge("routing/layers", held == wanted,
                f"signals {held[0]} to {held[1]}, clock {held[2]} to {held[3]} in the database; "
                + (f"config.mk sets {wanted[0]} to {wanted[1]} and {wanted[2]} to {wanted[3]}" if wanted else "no layers in config.mk"))


def keepout(block, stage, rules):
    """No row and, once legal, no cell within the keep-out band of a macro."""
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    margin = round(KEEPOUT * block.getDbUnitsPerMicron())

    def near(box, reach):
        return any(box.xMax() > m.xMin() - reach and box.xMin() < m.xMax() + reach and
                   box.yMax() > m.yMin() - reach and box.yMin() < m.yMax() + reach for m in macros)

    rows = sum(near(row.getBBox(), margin) for row in block.getRows())
    placed = [inst.getBBox() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if stage == "global":
        # Global placement leaves cells over macros, which legalisation moves
        # onto the rows, so only the rows are held before then.
        over = sum(near(box, 0) for box in placed)
        rules.judge("keepout", rows == 0, f"{len(macros)} macros, {rows} rows within {KEEPOUT:g} um of a macro "
                                          f"({over} cells over a macro before legalisation)")
    else:
        crowded = sum(near(box, margin) for box in placed)
        rules.judge("keepout", rows == 0 and crowded == 0,
                    f"{len(macros)} macros, {rows} rows and {crowded} cells within {KEEPOUT:g} um of a macro")


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
def tile(block, rules, stage, settings):
    die = block.getDieArea()
    width, height = microns(die.dx(), block), microns(die.dy(), block)
    shapes = pin_shapes(block)
    misplaced = [name for name, shape in shapes.items() if shape is None or edge_of(shape[1], shape[2], width, height) != "east"]
    rules.judge("pins/side", shapes and not misplaced, f"{len(shapes)} signal pins, {len(misplaced)} off the east edge{first(misplaced)}")
    layers = sorted({shape[0] for shape in shapes.values() if shape})
    rules.judge("pins/layers", layers == ["M6"], f"signal pins on {', '.join(layers) or 'nothing'} (M6 only)")
    clock = shapes.get("clk")
    core = block.getCoreArea()
    middle = microns((core.yMin() + core.yMax()) / 2, block)
    rules.judge("pins/clock", clock is not None and abs(clock[2] - middle) <= CLOCK_OFFSET_MAX,
                f"clk at y {clock[2]:.3f} um, the edge's middle at {middle:.3f} um (within {CLOCK_OFFSET_MAX:g})" if clock
                else "no clk pin")
    corridor(block, shapes, rules)
    supplies = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
                for pin in term.getBPins() for box in pin.getBoxes()}
    rules.judge("supply/layer", supplies == {"M6"}, f"supply pins on {', '.join(sorted(supplies)) or 'nothing'} (M6 only)")

    # Repair may grow the tile up to the flow's own limit after global placement.
    share = utilization(block)
    limit = settings["max_util"] if settings and settings["max_util"] else 0.0
    low, high = TILE_UTILIZATION.get(stage, (0.0, limit))
    rules.judge("utilization", low < high and low <= share <= high, f"{share:.1f}% at stage {stage} ({low:g} to {high:g}%)")


def corridor(block, shapes, rules):
    """M4 and M6 stay empty along the south edge, across the full width."""
    die = block.getDieArea()
    tops = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName()
        if box.xMin() <= die.xMin() and box.xMax() >= die.xMax() and box.yMin() <= die.yMin():
            tops[layer] = max(tops.get(layer, 0.0), microns(box.yMax(), block))
    height = min((tops.get(layer, 0.0) for layer in CORRIDOR_LAYERS), default=0.0)
    rules.judge("corridor/obstruction", CORRIDOR[0] <= height <= CORRIDOR[1],
                f"M4 and M6 obstructed over the full width up to {height:.3f} um "
                f"({CORRIDOR[0]:g} to {CORRIDOR[1]:g} wanted)")
    limit = round(height * block.getDbUnitsPerMicron())
    inside = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()]
                else:
                    layers = [wire.getTechLayer()]
                if wire.yMin() < limit and any(layer.getName() in CORRIDOR_LAYERS for layer in layers):
                    inside += 1
        if net.getWire() is not None:
            for shape in odb_wire_boxes(net):
                if shape[0] in CORRIDOR_LAYERS and shape[1] < limit:
                    inside += 1
    pins = [name for name, shape in shapes.items() if shape and shape[2] < height]
    rules.judge("corridor/empty", height > 0 and inside == 0 and not pins,
                f"{inside} supply or signal shapes on M4 or M6 and {len(pins)} pins below {height:.3f} um{first(pins)}")


def odb_wire_boxes(net):
    """(layer, yMin) of the routed segments of a net's wire."""
    import odb
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                continue
            boxes.append((shape.getTechLayer().getName(), shape.yMin()))
    return boxes


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def top(block, rules, stage, settings):
    die = block.getDieArea()
    width, height = microns(die.dx(), block), microns(die.dy(), block)
    aspect = width / height
    rules.judge("outline", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                f"{width:.3f} x {height:.3f} um, {aspect:.2f} : 1 ({TOP_ASPECT[0]:g} to {TOP_ASPECT[1]:g} wanted)")

    shapes = pin_shapes(block)
    sides = {"job_": "west", "res_": "east", "cfg_in_": "north", "cfg_out_": "south", "scan_": "north", "clk": "north", "rst_n": "north"}
    wrong = []
    for name, shape in shapes.items():
        side = next((edge for prefix, edge in sides.items() if name.startswith(prefix)), None)
        if shape is None or side is None or edge_of(shape[1], shape[2], width, height) != side:
            wrong.append(name)
    rules.judge("pins/side", shapes and not wrong, f"{len(shapes)} signal pins, {len(wrong)} off their edge{first(wrong)}")
    unmatched = []
    for name, shape in shapes.items():
        if name.startswith("cfg_in_"):
            partner = shapes.get(name.replace("cfg_in_", "cfg_out_"))
            if shape is None or partner is None or partner[0] != shape[0] or abs(partner[1] - shape[1]) > PIN_TOLERANCE \
                    or abs(partner[3] - shape[3]) > PIN_TOLERANCE:
                unmatched.append(name)
    chain = sum(name.startswith("cfg_in_") for name in shapes)
    rules.judge("pins/chain", chain and not unmatched,
                f"{chain} cfg_in pins, {len(unmatched)} without a cfg_out partner at the same x, layer and width{first(unmatched)}")
    layers = sorted({shape[0] for shape in shapes.values() if shape})
    rules.judge("pins/layers", layers and set(layers) <= {"M4", "M5", "M6", "M7"}, f"signal pins on {', '.join(layers) or 'nothing'} (M4 to M7 allowed)")
    straps_under_pins(block, rules)

    # West tiles are R0 above the gap and MX below it, east tiles MY and R180,
    # so that every tile's pin edge faces the spine and its corridor the gap.
    wrong, tiles, srams, stack = [], [], 0, set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "fakeram7_256x256":
            srams += 1
            stack.add(round(microns(inst.getBBox().xMin(), block), 3))
            if inst.getOrient() != "R0":
                wrong.append(f"{inst.getName()} {inst.getOrient()}")
        if master == "miu_tile":
            tiles.append(inst)
        if master in ("fakeram7_256x256", "miu_tile") and inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} not fixed")
    stack_west = min(stack, default=0.0)
    middle = height / 2
    for inst in tiles:
        box = inst.getBBox()
        west = microns(box.xMax(), block) <= stack_west
        north = microns(box.yMin(), block) > middle
        wanted = {(True, True): "R0", (True, False): "MX", (False, True): "MY", (False, False): "R180"}[(west, north)]
        if inst.getOrient() != wanted:
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
    rules.judge("macros", len(tiles) == TILE_COUNT and srams == 4 and len(stack) == 1 and not wrong,
                f"{len(tiles)} tiles, {srams} SRAMs in {len(stack)} stack column(s), "
                f"{len(wrong)} wrongly oriented or not fixed{first(wrong)}")
    gaps = channels(block, tiles, rules)
    pin_bands(block, shapes, tiles, gaps, stack_west, rules)

    core = block.getCoreArea()
    occupied = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    share = utilization(block)
    low, high = TOP_UTILIZATION[stage]
    rules.judge("utilization", low <= share <= high,
                f"{share:.1f}% of the core that macros leave free at stage {stage} ({low:g} to {high:g}%), "
                f"{100.0 * occupied / (core.dx() * core.dy()):.1f}% with the macros counted")


def straps_under_pins(block, rules):
    """An M7 signal pin must not stand in line with an M7 supply strap.

    M7 pins stand over the tiles, whose obstruction leaves no lower layer for
    a jog. Pins on M4 to M6 lie beside the strip or the SRAM stack, where the
    router can step down a layer, so they are only counted.
    """
    spacing = round(0.04 * block.getDbUnitsPerMicron())
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in (w for swire in net.getSWires() for w in swire.getWires() if not w.isVia()):
            straps.setdefault(wire.getTechLayer().getName(), []).append(wire)
    if not straps:
        rules.judge("pins/straps", False, "no supply wires in the database")
        return
    blocked = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for box in (box for pin in term.getBPins() for box in pin.getBoxes()):
            layer = box.getTechLayer().getName()
            vertical = box.getDY() > box.getDX()
            for wire in straps.get(layer, []):
                if vertical and wire.getDY() > wire.getDX():
                    crossing = wire.xMin() < box.xMax() + spacing and box.xMin() < wire.xMax() + spacing
                else:
                    crossing = not vertical and wire.getDX() > wire.getDY() and \
                        wire.yMin() < box.yMax() + spacing and box.yMin() < wire.yMax() + spacing
                if crossing:
                    blocked.setdefault(layer, []).append(term.getName())
                    break
    upper = blocked.get("M7", [])
    others = ", ".join(f"{len(names)} on {layer}" for layer, names in sorted(blocked.items()) if layer != "M7")
    rules.judge("pins/straps", not upper, f"{len(upper)} M7 signal pins in line with an M7 supply strap{first(upper)}"
                + (f" ({others} in line on lower layers)" if others else ""))


def channels(block, tiles, rules):
    """Tiles of a column abut but for one gap, at the same height in both columns.

    Tiles of a quadrant stand 0.016 um apart to keep their pins on the top's
    tracks; only a spacing over GAP_MIN counts as a gap."""
    columns = {}
    for inst in tiles:
        box = inst.getBBox()
        columns.setdefault(round(microns(box.xMin(), block), 3), []).append(box)
    widest, overlaps, gaps = 0.0, 0, []
    for boxes in columns.values():
        boxes.sort(key=lambda box: box.yMin())
        for lower, upper in zip(boxes, boxes[1:]):
            channel = microns(upper.yMin() - lower.yMax(), block)
            overlaps += channel < 0
            widest = max(widest, channel)
            if channel > GAP_MIN:
                gaps.append((round(microns(lower.yMax(), block), 3), round(microns(upper.yMin(), block), 3)))
    same = len(columns) == 2 and len(gaps) == 2 and gaps[0] == gaps[1]
    rules.judge("channels", overlaps == 0 and widest <= CHANNEL_MAX and same,
                f"{len(columns)} tile columns, widest channel {widest:.3f} um (at most {CHANNEL_MAX:g}), "
                f"{overlaps} overlaps, gaps {', '.join(f'{low:.3f} to {high:.3f}' for low, high in gaps) or 'none'} um")
    return gaps[0] if same else None


def pin_bands(block, shapes, tiles, gap, stack_west, rules):
    """Job and result pins across the gap and its corridors, north pins over the spine."""
    if gap is None:
        rules.judge("pins/bands", False, "no common gap to hold the job and result pins to")
        rules.judge("pins/spine", False, "no common gap, so the spine was not judged")
        return
    low, high = gap[0] - CORRIDOR[1], gap[1] + CORRIDOR[1]
    outside = [name for name, shape in shapes.items()
               if shape and name.startswith(("job_", "res_")) and not low <= shape[2] <= high]
    rules.judge("pins/bands", not outside,
                f"{len(outside)} job or result pins outside {low:.3f} to {high:.3f} um{first(outside)}")
    west = max(microns(inst.getBBox().xMax(), block) for inst in tiles if microns(inst.getBBox().xMax(), block) <= stack_west)
    east = min(microns(inst.getBBox().xMin(), block) for inst in tiles if microns(inst.getBBox().xMin(), block) >= stack_west)
    astray = [name for name, shape in shapes.items()
              if shape and name.startswith(("cfg_", "scan_", "clk", "rst_n")) and not west <= shape[1] <= east]
    rules.judge("pins/spine", not astray,
                f"{len(astray)} chain, scan, clock or reset pins outside the spine, {west:.3f} to {east:.3f} um{first(astray)}")


# ----------------------------------------------------------------------------
# Inside openroad
# ----------------------------------------------------------------------------
def stage_of(path):
    name = os.path.basename(path)
    if name.startswith(("2_1_", "2_2_")):
        return "floorplan"
    if name.startswith("3_1_"):
        return "global"
    if re.match(r"^([3-6]_\d+_|6_final)", name):
        return "placed"
    return None


def inside():
    import odb

    level, path, config = sys.argv[1:4]
    rules = Rules()
    stage = stage_of(path)
    if stage is None:
        rules.judge("stage", False, f"{os.path.basename(path)} is not named as a flow stage")
        print(f"RESULT {level}: {rules.failed} failed", flush=True)
        return
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    rules.judge("design", block.getName() == level, f"block {block.getName()} at stage {stage}")
    settings = settings_rules(level, config, rules)
    logic = cells(block, rules, stage)
    scan(block, level, logic, rules)
    routing(block, settings, rules)
    keepout(block, stage, rules)
    (tile if level == "miu_tile" else top)(block, rules, stage, settings)
    print(f"RESULT {level} {stage}: {rules.failed} failed", flush=True)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        launch()
    else:
        inside()
