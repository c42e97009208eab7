#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed database
# ============================================================================
"""Usage: check_floorplan.py LEVEL DATABASE

LEVEL is miu_tile or munising_miu. The script reruns itself inside
``openroad -python`` to read the database, prints one line per rule and exits
non-zero when a rule fails or cannot be judged.
"""
import os
import re
import subprocess
import sys

TILE_UTILIZATION = (57.0, 59.5)
TOP_UTILIZATION = 52.0
SLVT_SHARE_MAX = 32.0
SRAM_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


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


def cells(block, rules):
    standard = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    logic = [inst for inst in standard if not re.match(r"^(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
    share = 100.0 * slvt / max(len(logic), 1)
    rules.judge("vt", share < SLVT_SHARE_MAX, f"SLVT on {slvt} of {len(logic)} cells ({share:.1f}%, below {SLVT_SHARE_MAX:g}%)")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    rules.judge("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    return logic


def scan(block, logic, rules):
    plain = [inst.getName() for inst in logic if PLAIN_FLOP.match(inst.getMaster().getName())]
    rules.judge("scan/flops", not plain, f"{len(plain)} flops or latches without scan" + (f", first {plain[0]}" if plain else ""))
    enable = block.findBTerm("scan_en")
    if enable is None:
        rules.judge("scan/enable", False, "no scan_en port")
        return
    scan_nets = {enable.getNet().getName()}
    # Port buffers sit between the scan_en pin and its tree.
    frontier = [enable.getNet()]
    while frontier:
        net = frontier.pop()
        for term in net.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None and output.getNet().getName() not in scan_nets:
                    scan_nets.add(output.getNet().getName())
                    frontier.append(output.getNet())
    loose = []
    for inst in logic:
        name = inst.getMaster().getName()
        if SCAN_FLOP.match(name) or name.startswith("ICG"):
            term = inst.findITerm("SE")
            if term.getNet() is None or term.getNet().getName() not in scan_nets:
                loose.append(inst.getName())
    rules.judge("scan/enable", not loose, f"{len(loose)} scan flops or clock gates with SE off the scan_en tree" + (f", first {loose[0]}" if loose else ""))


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
    if stage == "floorplan":
        low, high = TILE_UTILIZATION
        rules.judge("utilization", low <= share <= high, f"{share:.1f}% at floorplan ({low:g} to {high:g}%)")
    else:
        rules.judge("utilization", share < 75.0, f"{share:.1f}% after placement (below 75%)")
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
        if master == "fakeram7_256x256" and orientation not in SRAM_ORIENTATIONS:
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
    halo = 2.0
    crowded = 0
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    margin = round(halo * block.getDbUnitsPerMicron())
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(box.xMax() > m.xMin() - margin and box.xMin() < m.xMax() + margin and
               box.yMax() > m.yMin() - margin and box.yMin() < m.yMax() + margin for m in macros):
            crowded += 1
    rules.judge("keepout", crowded == 0, f"{crowded} cells within {halo:g} um of a macro")
    core = block.getCoreArea()
    occupied = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    share = utilization(block)
    rules.judge("utilization", share >= TOP_UTILIZATION,
                f"{share:.1f}% of the core that macros leave free (at least {TOP_UTILIZATION:g}%); "
                f"{100.0 * occupied / (core.dx() * core.dy()):.1f}% with the macros counted")


def inside():
    import odb

    level, path = sys.argv[1], sys.argv[2]
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    stage = "floorplan" if "floorplan" in os.path.basename(path) or "pdn" in os.path.basename(path) else "placed"
    rules = Rules()
    logic = cells(block, rules) if stage == "placed" else [i for i in block.getInsts() if not i.getMaster().isBlock()]
    scan(block, logic, rules)
    (tile if level == "miu_tile" else top)(block, rules, stage)
    print(f"RESULT {level} {stage}: {rules.failed} failed", flush=True)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        launch()
    else:
        inside()
