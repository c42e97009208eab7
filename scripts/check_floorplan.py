#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed database
# ============================================================================
"""Usage: check_floorplan.py LEVEL DATABASE

LEVEL is miu_tile or munising_miu. DATABASE is one of the flow's own, named as
the flow names it: a floorplan (2_1_floorplan, 2_2_pdn), a global placement
(3_1_place_global) or a legalised placement (3_2_place_resized, 3_3_place and
later). The script reruns itself inside ``openroad -python`` to read the
database, prints one line per rule and exits non-zero when a rule fails or
cannot be judged.
"""
import os
import re
import subprocess
import sys

# Global placement adds port buffers and keeps some of its timing buffers, so
# the tile may sit up to 3 points above its floorplan figure before repair.
TILE_UTILIZATION = {"floorplan": (57.0, 59.5), "global": (57.0, 61.0), "placed": (0.0, 75.0)}
TOP_UTILIZATION = 52.0
SLVT_SHARE_MAX = 32.0
MACRO_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
KEEPOUT = 2.0
MAX_ROUTING_LAYER = {"miu_tile": "M6", "munising_miu": "M7"}
TILE_CHAINS = 16
TILE_COUNT = 12
TOP_CHAINS = 224
CHAIN_LENGTH_MAX = 500
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")


def launch():
    if len(sys.argv) != 3 or sys.argv[1] not in ("miu_tile", "munising_miu"):
        sys.exit(__doc__)
    if not os.path.isfile(sys.argv[2]):
        sys.exit(f"FAIL {sys.argv[2]}: no such database")
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "4", os.path.abspath(__file__), *sys.argv[1:]]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("FAIL check_floorplan: openroad timed out")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    print("\n".join(verdicts))
    if result.returncode != 0 or not verdicts or not any(line.startswith("RESULT ") for line in result.stdout.splitlines()):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("FAIL check_floorplan: the database could not be judged")
    sys.exit(1 if any(line.startswith("FAIL ") for line in verdicts) else 0)


class Rules:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        self.failed += not passed


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def pin_shapes(block):
    """{pin name: (layer, x, y)} at each pin's first box centre, in um."""
    shapes = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        boxes = pins[0].getBoxes() if pins else []
        if not boxes:
            shapes[term.getName()] = None
            continue
        box = boxes[0]
        shapes[term.getName()] = (box.getTechLayer().getName(),
                                  microns((box.xMin() + box.xMax()) / 2, block),
                                  microns((box.yMin() + box.yMax()) / 2, block))
    return shapes


def edge_of(x, y, width, height):
    sides = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(sides, key=sides.get)


def cells(block, rules, stage):
    standard = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    logic = [inst for inst in standard if not re.match(r"^(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
    share = 100.0 * slvt / max(len(logic), 1)
    rules.judge("vt", share < SLVT_SHARE_MAX, f"SLVT on {slvt} of {len(logic)} cells ({share:.1f}%, below {SLVT_SHARE_MAX:g}%)")
    if stage != "floorplan":
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        rules.judge("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    return logic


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


def scan(block, level, logic, rules):
    plain = [inst.getName() for inst in logic if PLAIN_FLOP.match(inst.getMaster().getName())]
    rules.judge("scan/flops", not plain, f"{len(plain)} flops or latches without scan" + (f", first {plain[0]}" if plain else ""))
    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        rules.judge("scan/enable", False, "no scan_en port or net")
    else:
        # Port buffers sit between the scan_en pin and its tree.
        scan_nets = set()
        frontier = [enable.getNet()]
        while frontier:
            net = frontier.pop()
            if net.getName() in scan_nets:
                continue
            scan_nets.add(net.getName())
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
                if term.getNet() is None or term.getNet().getName() not in scan_nets:
                    loose.append(inst.getName())
        rules.judge("scan/enable", not loose, f"{len(loose)} scan flops or clock gates with SE off the scan_en tree" + (f", first {loose[0]}" if loose else ""))

    flops = [inst for inst in logic if SCAN_FLOP.match(inst.getMaster().getName())]
    inputs, outputs = bus(block, "scan_in"), bus(block, "scan_out")
    wanted = TILE_CHAINS if level == "miu_tile" else TOP_CHAINS
    if sorted(inputs) != list(range(wanted)) or sorted(outputs) != list(range(wanted)):
        rules.judge("scan/chains", False, f"{len(inputs)} scan_in and {len(outputs)} scan_out ports ({wanted} each wanted)")
        return
    own = list(range(wanted)) if level == "miu_tile" else list(range(TILE_CHAINS * TILE_COUNT, TOP_CHAINS))
    if level == "munising_miu":
        tile_chains(block, inputs, outputs, rules)

    open_inputs = sum(inst.findITerm("SI").getNet() is None for inst in flops)
    if open_inputs == len(flops):
        # Unstitched: the flop count per chain is the most that can be judged.
        longest = -(-len(flops) // len(own))
        rules.judge("scan/chains", longest <= CHAIN_LENGTH_MAX,
                    f"not stitched, {len(flops)} scan flops on {len(own)} chains give at least {longest} "
                    f"on the longest (at most {CHAIN_LENGTH_MAX})")
    elif open_inputs:
        rules.judge("scan/chains", False, f"partly stitched, {open_inputs} of {len(flops)} SI pins open")
    else:
        trace_chains(block, flops, inputs, outputs, own, rules)


def tile_chains(block, inputs, outputs, rules):
    """Chains 16t to 16t + 15 run from the top's pins through tile t alone."""
    wrong = []
    tiles = 0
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
            if out is None or out.getNet() is None or \
                    outputs[base + bit].getName() not in {term.getName() for net in buffered(out.getNet()) for term in net.getBTerms()}:
                wrong.append(f"{inst.getName()}/scan_out[{bit}] to scan_out[{base + bit}]")
    rules.judge("scan/tiles", tiles == TILE_COUNT and not wrong,
                f"{tiles} tiles, {len(wrong)} tile chain ends not wired to their own pins" + (f", first {wrong[0]}" if wrong else ""))


def trace_chains(block, flops, inputs, outputs, own, rules):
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
            net = nexts[0].findITerm("QN").getNet()
        else:
            broken.append(f"scan_in[{index}] stops at an open pin after {length} flops")
    longest = max(lengths.values(), default=0)
    stray = len(flops) - len(visited)
    rules.judge("scan/chains", not broken and not stray and longest <= CHAIN_LENGTH_MAX,
                f"{len(own)} chains traced, longest {longest} flops (at most {CHAIN_LENGTH_MAX}), "
                f"{stray} scan flops off every chain, {len(broken)} broken" + (f", first: {broken[0]}" if broken else ""))


def routing(block, level, rules):
    tech = block.getDb().getTech()

    def layer(number):
        found = tech.findRoutingLayer(number) if number > 0 else None
        return found.getName() if found is not None else "unset"

    signal, clock = layer(block.getMaxRoutingLayer()), layer(block.getMaxLayerForClock())
    wanted = MAX_ROUTING_LAYER[level]
    rules.judge("routing/layers", signal == wanted and 0 < block.getMaxLayerForClock() <= block.getMaxRoutingLayer(),
                f"signals up to {signal}, clock up to {clock} (up to {wanted} wanted)")


def utilization(block):
    core = block.getCoreArea()
    free = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            free -= box.getDX() * box.getDY()
        else:
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / free


def keepout(block, stage, rules):
    """No row and, once legal, no cell within the keep-out band of a macro."""
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    margin = round(KEEPOUT * block.getDbUnitsPerMicron())

    def near(box, reach):
        return any(box.xMax() > m.xMin() - reach and box.xMin() < m.xMax() + reach and
                   box.yMax() > m.yMin() - reach and box.yMin() < m.yMax() + reach for m in macros)

    rows = sum(near(row.getBBox(), margin) for row in block.getRows())
    cells = [inst.getBBox() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if stage == "global":
        # Global placement leaves cells between rows and over macros, which
        # legalisation moves onto rows. Rows stop at the band, so only the
        # rows can be held here.
        over = sum(near(box, 0) for box in cells)
        rules.judge("keepout", rows == 0, f"{len(macros)} macros, {rows} rows within {KEEPOUT:g} um of a macro "
                                          f"({over} cells over a macro before legalisation)")
    else:
        crowded = sum(near(box, margin) for box in cells)
        rules.judge("keepout", rows == 0 and crowded == 0,
                    f"{len(macros)} macros, {rows} rows and {crowded} cells within {KEEPOUT:g} um of a macro")


def tile(block, rules, stage):
    die = block.getDieArea()
    width, height = microns(die.dx(), block), microns(die.dy(), block)
    shapes = pin_shapes(block)
    misplaced = [name for name, shape in shapes.items() if shape is None or edge_of(shape[1], shape[2], width, height) != "south"]
    rules.judge("pins/side", shapes and not misplaced, f"{len(shapes)} signal pins, {len(misplaced)} off the south edge" + (f", first {misplaced[0]}" if misplaced else ""))
    layers = sorted({shape[0] for shape in shapes.values() if shape})
    rules.judge("pins/layers", set(layers) <= {"M3", "M5"}, f"signal pins on {', '.join(layers)} (M3 and M5 allowed)")
    supplies = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
                for pin in term.getBPins() for box in pin.getBoxes()}
    rules.judge("supply/layer", supplies == {"M6"}, f"supply pins on {', '.join(sorted(supplies)) or 'nothing'} (M6 only)")
    share = utilization(block)
    low, high = TILE_UTILIZATION[stage]
    rules.judge("utilization", low <= share <= high, f"{share:.1f}% at stage {stage} ({low:g} to {high:g}%)")
    aspect = height / width
    rules.judge("outline", aspect > 2.0, f"{width:.2f} x {height:.2f} um, tall and narrow ({aspect:.2f} : 1)")


def top(block, rules, stage):
    die = block.getDieArea()
    width, height = microns(die.dx(), block), microns(die.dy(), block)
    shapes = pin_shapes(block)
    wanted = {"job_": "west", "res_": "east", "cfg_in_": "north", "cfg_out_": "south", "scan_": "north", "clk": "north", "rst_n": "north"}
    wrong = []
    for name, shape in shapes.items():
        side = next((edge for prefix, edge in wanted.items() if name.startswith(prefix)), None)
        if shape is None or side is None or edge_of(shape[1], shape[2], width, height) != side:
            wrong.append(name)
    rules.judge("pins/side", shapes and not wrong, f"{len(shapes)} signal pins, {len(wrong)} off their edge" + (f", first {wrong[0]}" if wrong else ""))
    unmatched = []
    for name, shape in shapes.items():
        if name.startswith("cfg_in_"):
            partner = shapes.get(name.replace("cfg_in_", "cfg_out_"))
            if shape is None or partner is None or partner[0] != shape[0] or abs(partner[1] - shape[1]) > 0.0005:
                unmatched.append(name)
    rules.judge("pins/chain", not unmatched, f"{len(unmatched)} chain pins without a partner at the same x and layer")
    layers = sorted({shape[0] for shape in shapes.values() if shape})
    rules.judge("pins/layers", set(layers) <= {"M4", "M5", "M6", "M7"}, f"signal pins on {', '.join(layers)}")
    strip = None
    wrong = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        orientation = inst.getOrient()
        box = inst.getBBox()
        if master == "fakeram7_256x256" and orientation not in MACRO_ORIENTATIONS:
            wrong.append(f"{inst.getName()} {orientation}")
        if master == "miu_tile":
            north = microns(box.yMin(), block) > height / 2
            if orientation != ("R0" if north else "MX"):
                wrong.append(f"{inst.getName()} {orientation}")
            edge = microns(box.yMin() if north else box.yMax(), block)
            strip = (strip or set()) | {round(edge, 3)}
        if master in ("fakeram7_256x256", "miu_tile") and not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} not fixed")
    rules.judge("macros", not wrong and strip is not None and len(strip) == 2,
                f"{len(wrong)} macros wrongly oriented or not fixed" + (f", first {wrong[0]}" if wrong else "") + f"; tile pin edges at y {sorted(strip or [])}")
    core = block.getCoreArea()
    occupied = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    share = utilization(block)
    rules.judge("utilization", share >= TOP_UTILIZATION,
                f"{share:.1f}% of the core that macros leave free (at least {TOP_UTILIZATION:g}%); "
                f"{100.0 * occupied / (core.dx() * core.dy()):.1f}% with the macros counted")


def stage_of(path):
    name = os.path.basename(path)
    if name.startswith(("2_1_", "2_2_")):
        return "floorplan"
    if name.startswith("3_1_"):
        return "global"
    if re.match(r"^[3-9]_\d+_", name):
        return "placed"
    return None


def inside():
    import odb

    level, path = sys.argv[1], sys.argv[2]
    stage = stage_of(path)
    if stage is None:
        print(f"FAIL stage: {os.path.basename(path)} is not named as a flow stage", flush=True)
        return
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    rules = Rules()
    logic = cells(block, rules, stage)
    scan(block, level, logic, rules)
    routing(block, level, rules)
    keepout(block, stage, rules)
    (tile if level == "miu_tile" else top)(block, rules, stage)
    print(f"RESULT {level} {stage}: {rules.failed} failed", flush=True)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        launch()
    else:
        inside()
