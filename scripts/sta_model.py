#!/usr/bin/env python3
# ============================================================================
# sta_model.py  Timing models of a level against its routing
# ============================================================================
"""Port arcs of a level's timing models against the routed level's own timing."""
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CheckError, figure, flavours, need, run_sta, ROOT  # noqa: E402

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.03
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock",
         "min_clock_tree_path": "clock_tree_min", "max_clock_tree_path": "clock_tree_max",
         "combinational": "combinational"}
REQUIRED = ("setup", "hold", "clock", "clock_tree_min", "clock_tree_max")
# The layout's late value stands for both, since a model has one delay per edge.
LATE = {"clock": "clock_max", "combinational": "combinational_max"}
EARLY = {"clock_max": "clock_min", "combinational_max": "combinational_min"}
MODEL_KIND = {"clock_max": "clock", "clock_min": "clock",
              "combinational_max": "combinational", "combinational_min": "combinational"}
SCAN_CHAINS = {"miu_tile": 16, "munising_miu": 224}
MODES = ("func", "shift")
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


# ============================================================================
# Liberty
# ============================================================================
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"Liberty: cannot read near '{text[position:position + 40]}'")
            return
        position = match.end()
        if not match.group(1):
            yield match.group(2) or match.group(3) or match.group(4)


def parse_group(stream):
    """(children, attributes) of one group's body; a child is (name, arguments, attributes, children)."""
    groups, attributes = [], {}
    while True:
        token = next(stream, None)
        if token is None or token == "}":
            return groups, attributes
        following = next(stream, None)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            attributes[token] = " ".join(value).strip('"')
        elif following == "(":
            arguments = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    arguments.append(part.strip('"'))
            after = next(stream, None)
            if after == "{":
                children, inner = parse_group(stream)
                groups.append((token, arguments, inner, children))
            else:
                attributes.setdefault(token, []).append(arguments)
                if after not in (";", None):
                    raise CheckError(f"Liberty: unexpected '{after}' after {token}(...)")
        else:
            raise CheckError(f"Liberty: unexpected '{following}' after '{token}'")


def table(group, load):
    """Value of a scalar or load-indexed table at the given load, or None for another table."""
    _, arguments, attributes, _ = group
    numbers = lambda key: [float(value) for entry in attributes.get(key, []) for part in entry
                           for value in part.split(",")]
    values = numbers("values")
    if arguments and arguments[0] == "scalar" and len(values) == 1:
        return values[0]
    index = numbers("index_1")
    if len(index) != len(values) or len(index) < 2 or "index_2" in attributes:
        return None
    i = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    share = (load - index[i - 1]) / (index[i] - index[i - 1])
    return values[i - 1] + share * (values[i] - values[i - 1])


def liberty_arcs(path, cell, load):
    """Arcs by (pin, kind, related pin, edge) and the arcs that cannot be read for comparison."""
    with open(path) as text:
        groups, _ = parse_group(tokens(text.read()))
    cells = [child for group in groups if group[0] == "library" for child in group[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [cell]:
        raise CheckError(f"{path}: cells {[found[1] for found in cells]}, {cell} alone expected")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [child for child in group[3] if child[0] == "pin"]
    arcs, unread = {}, []
    for _, arguments, attributes, children in pins:
        pin = arguments[0]
        # STA adds an output pin's own capacitance, the model's wire to the
        # port, to the load that the level above puts on it.
        pin_load = load
        if attributes.get("direction") == "output":
            pin_load += float(attributes.get("capacitance", 0.0))
        for timing in (child for child in children if child[0] == "timing"):
            timing_type = timing[2].get("timing_type", "combinational")
            kind = KINDS.get(timing_type, timing_type)
            related = timing[2].get("related_pin", "-")
            for values in timing[3]:
                if values[0] in ("rise_transition", "fall_transition"):
                    continue
                if values[0] in ("rise_constraint", "fall_constraint"):
                    edge = values[0].split("_")[0]
                elif values[0] in ("cell_rise", "cell_fall"):
                    edge = values[0].split("_")[1]
                else:
                    unread.append(f"{arc_name(pin, timing_type, related, values[0])}: table not compared")
                    continue
                value = table(values, pin_load)
                if value is None:
                    unread.append(f"{arc_name(pin, timing_type, related, values[0])}: neither a scalar nor "
                                  f"a table by load alone")
                    continue
                arcs[(pin, kind, related, edge)] = value
    if not arcs:
        raise CheckError(f"{path}: no port arcs")
    return arcs, unread


def scan_arcs(arcs):
    """scan_in pins with a setup arc and scan_out pins with a delay arc."""
    setup = {pin for pin, kind, _, _ in arcs if pin.startswith("scan_in[") and kind == "setup"}
    delay = {pin for pin, kind, _, _ in arcs if pin.startswith("scan_out[") and kind == "clock"}
    return len(setup), len(delay)


# ============================================================================
# Comparison
# ============================================================================
def measured_arcs(lines, log):
    arcs = {}
    for line in lines:
        if line.startswith("ARC "):
            parts = line.split()
            if len(parts) != 6:
                raise CheckError(f"unparsed line in {log}: {line}")
            try:
                arcs[tuple(parts[1:5])] = float(parts[5])
            except ValueError:
                raise CheckError(f"unparsed line in {log}: {line}")
    return arcs


def arc_name(pin, kind, related, edge):
    source = "" if related in ("clk", "-") else f" from {related}"
    return f"{pin}{source} {kind} {edge}"


def compare(corner, view, layout):
    """Rows of (pin, kind, related, edge, view, layout, difference, allowed), and arcs found on one side only."""
    rows, misses = [], []
    for (pin, kind, related, edge), value in sorted(view.items()):
        key = (pin, LATE.get(kind, kind), related, edge)
        if key not in layout:
            misses.append(f"{corner} {arc_name(pin, kind, related, edge)}: in the model, not timed on the layout")
            continue
        routed = layout[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(routed))
        rows.append((pin, kind, related, edge, value, routed, value - routed, allowed))
    for (pin, kind, related, edge) in sorted(layout):
        if (pin, MODEL_KIND.get(kind, kind), related, edge) not in view:
            misses.append(f"{corner} {arc_name(pin, kind, related, edge)}: timed on the layout, not in the model")
    return rows, misses


def options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", required=True, choices=sorted(SCAN_CHAINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with CORNER in place of the corner name")
    parser.add_argument("--liberty", required=True, help="path with CORNER in place of the corner name")
    parser.add_argument("--tile-liberty", default=os.path.join(ROOT, "build/flow/miu_tile/miu_tile_CORNER.lib"),
                        help="the tile's models for the top, with CORNER in place of the corner name")
    parser.add_argument("--sram-liberty", help="the SRAM's typical model for the top "
                        "(default: fakeram7_256x256.lib of the ASAP7 platform)")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--sdc", help="default: flow/sdc/CELL.sdc")
    parser.add_argument("--load", type=float, default=10.0, help="fF on each output port, as the SDC sets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    return parser.parse_args()


def main(arguments):
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    netlist = need(arguments.netlist)
    sdc = need(arguments.sdc or os.path.join(ROOT, "flow", "sdc", f"{arguments.cell}.sdc"))
    sram = arguments.sram_liberty or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                                                  "fakeram7_256x256.lib")
    expected = SCAN_CHAINS[arguments.cell]
    os.makedirs(arguments.out, exist_ok=True)
    failed, summary, counts, worst_all = [], [], [], None
    for corner in arguments.corners:
        # Model and its scan arcs
        view, unread = liberty_arcs(need(arguments.liberty.replace("CORNER", corner)), arguments.cell,
                                    arguments.load)
        failed += [f"{corner} {line}" for line in unread]
        scan_setup, scan_delay = scan_arcs(view)
        counts.append((corner, scan_setup, scan_delay))
        if scan_setup < expected:
            failed.append(f"{corner}: {expected - scan_setup} of {expected} scan_in pins have no setup arc")
        if scan_delay < expected:
            failed.append(f"{corner}: {expected - scan_delay} of {expected} scan_out pins have no delay arc")

        # Macros of the top
        # The SRAM's model has no clock tree arcs, so only the tile's
        # insertion is added to its clock pin.
        macros, insertion = [], []
        if arguments.cell == "munising_miu":
            tile = need(arguments.tile_liberty.replace("CORNER", corner))
            macros = [tile, need(sram)]
            tile_arcs, _ = liberty_arcs(tile, "miu_tile", arguments.load)
            for edge in ("rise", "fall"):
                early = tile_arcs.get(("clk", "clock_tree_min", "-", edge))
                late = tile_arcs.get(("clk", "clock_tree_max", "-", edge))
                if early is None or late is None:
                    raise CheckError(f"{tile}: clk has no clock tree arcs for its {edge}")
                insertion += ["miu_tile", edge, f"{early:.3f}", f"{late:.3f}"]

        # Layout in func and in shift
        spef = need(arguments.spef.replace("CORNER", corner))
        layout = {}
        for mode in MODES:
            log = os.path.join(arguments.out, f"sta_model_{corner}_{mode}.log")
            environment = dict(os.environ, MODEL_CELL=arguments.cell, MODEL_CORNER=corner, MODEL_MODE=mode,
                               MODEL_VT=" ".join(flavours(netlist)), MODEL_MACRO_LIBS=" ".join(macros),
                               MODEL_MACRO_INSERTION=" ".join(insertion),
                               MODEL_NETLIST=netlist, MODEL_SPEF=spef, MODEL_SDC=sdc,
                               MODEL_THREADS=str(min(arguments.threads, 4)))
            figures, lines = run_sta(os.path.join(ROOT, "scripts", "sta_model.tcl"), environment, log,
                                     arguments.timeout, [spef])
            if figure(figures, "unannotated_drivers", log):
                raise CheckError(f"{log}: drivers with loads lack parasitics")
            measured = measured_arcs(lines, log)
            if not measured:
                raise CheckError(f"{log}: no arcs measured")
            if layout.keys() & measured.keys():
                raise CheckError(f"{log}: arcs measured in both modes")
            layout.update(measured)
        rows, misses = compare(corner, view, layout)
        failed += misses

        table_path = os.path.join(arguments.out, f"sta_model_{corner}.tsv")
        with open(table_path, "w") as output:
            output.write("# written by scripts/sta_model.py\n")
            output.write("pin\tarc\trelated\tedge\tmodel_ps\tlayout_ps\tdifference_ps\tallowed_ps\n")
            for row in rows:
                output.write("%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
        failed += [f"{corner} {arc_name(pin, kind, related, edge)}: model {value:.2f} ps, layout {routed:.2f} ps "
                   f"({difference:+.2f}, allowed {allowed:.2f})"
                   for pin, kind, related, edge, value, routed, difference, allowed in rows
                   if abs(difference) > allowed]
        for kind in list(REQUIRED) + sorted({row[1] for row in rows} - set(REQUIRED)):
            chosen = [row for row in rows if row[1] == kind]
            if not chosen:
                failed.append(f"{corner}: no {kind} arc compared")
                continue
            worst = max(chosen, key=lambda row: abs(row[6]) / row[7])
            summary.append((corner, kind, len(chosen), sum(abs(row[6]) > row[7] for row in chosen), worst))
            if worst_all is None or abs(worst[6]) / worst[7] > abs(worst_all[1][6]) / worst_all[1][7]:
                worst_all = (corner, worst)
        spreads = [late - layout[(pin, EARLY[kind], related, edge)]
                   for (pin, kind, related, edge), late in layout.items()
                   if kind in EARLY and (pin, EARLY[kind], related, edge) in layout]
        print(f"  {corner}: outputs spread up to {max(spreads, default=0.0):.1f} ps between early and late "
              f"on the layout; arcs in {os.path.relpath(table_path)}")

    print()
    print(f"{'corner':6s} {'arc':14s} {'count':>6s} {'outside':>8s}  "
          f"worst (pin edge model layout difference allowed, ps)")
    for corner, kind, count, outside, worst in summary:
        pin, _, related, edge, value, routed, difference, allowed = worst
        source = "" if related in ("clk", "-") else f" from {related}"
        print(f"{corner:6s} {kind:14s} {count:6d} {outside:8d}  {pin}{source} {edge} {value:.2f} {routed:.2f} "
              f"{difference:+.2f} {allowed:.2f}")
    print()
    print(f"{'corner':6s} {'scan_in with setup':>20s} {'scan_out with delay':>20s}")
    for corner, scan_setup, scan_delay in counts:
        print(f"{corner:6s} {f'{scan_setup} of {expected}':>20s} {f'{scan_delay} of {expected}':>20s}")
    failures_path = os.path.join(arguments.out, "sta_model_failures.txt")
    with open(failures_path, "w") as output:
        output.writelines(f"{line}\n" for line in failed)
    for line in failed[:40]:
        print(f"  fail: {line}")
    if len(failed) > 40:
        print(f"  fail: {len(failed) - 40} more in {os.path.relpath(failures_path)}")
    if worst_all is None:
        raise CheckError("no arc compared")
    corner, (pin, kind, related, edge, value, routed, difference, allowed) = worst_all
    line = (f"{arguments.cell}: worst {arc_name(pin, kind, related, edge)} at {corner} differs by "
            f"{difference:+.2f} ps (limit {allowed:.2f} ps, {TOLERANCE_PS:g} ps or {100 * TOLERANCE_SHARE:g}%), "
            f"failures: {len(failed)}")
    print(f"{'FAIL' if failed else 'PASS'} timing views: {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    chosen = options()
    try:
        sys.exit(main(chosen))
    except CheckError as error:
        print(f"FAIL timing views: {chosen.cell}: {error}")
        sys.exit(1)
