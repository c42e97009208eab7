#!/usr/bin/env python3
# ============================================================================
# sta_model.py  Tile timing views against the routed tile
# ============================================================================
"""Port arcs of the tile's timing views against the routed tile's own timing."""
import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CheckError, flavours, need, run_sta, ROOT  # noqa: E402

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.03
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock",
         "min_clock_tree_path": "clock_tree_min", "max_clock_tree_path": "clock_tree_max"}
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
    """Value of a scalar or load-indexed table at the given load."""
    name, arguments, attributes, _ = group
    numbers = lambda key: [float(value) for entry in attributes.get(key, []) for part in entry
                           for value in part.split(",")]
    values = numbers("values")
    if arguments and arguments[0] == "scalar":
        return values[0]
    index = numbers("index_1")
    if len(index) != len(values) or len(index) < 2 or "index_2" in attributes:
        raise CheckError(f"Liberty: table {name} is not indexed by load alone")
    i = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    share = (load - index[i - 1]) / (index[i] - index[i - 1])
    return values[i - 1] + share * (values[i] - values[i - 1])


def liberty_arcs(path, load):
    with open(path) as text:
        groups, _ = parse_group(tokens(text.read()))
    cells = [child for group in groups if group[0] == "library" for child in group[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != ["miu_tile"]:
        raise CheckError(f"{path}: {len(cells)} cells, miu_tile alone expected")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [child for child in group[3] if child[0] == "pin"]
    arcs = {}
    for _, arguments, _, children in pins:
        pin = arguments[0]
        for timing in (child for child in children if child[0] == "timing"):
            kind = KINDS.get(timing[2].get("timing_type", "combinational"))
            if kind is None:
                raise CheckError(f"{path}: {pin} has a {timing[2].get('timing_type')} arc, which is not compared")
            if kind.startswith("clock_tree"):
                if pin != "clk":
                    raise CheckError(f"{path}: clock tree arc on {pin}")
            elif timing[2].get("related_pin") != "clk":
                raise CheckError(f"{path}: {pin} has an arc from {timing[2].get('related_pin')}")
            for values in timing[3]:
                if values[0] in ("rise_transition", "fall_transition"):
                    continue
                if values[0] in ("rise_constraint", "fall_constraint"):
                    edge = values[0].split("_")[0]
                elif values[0] in ("cell_rise", "cell_fall"):
                    edge = values[0].split("_")[1]
                else:
                    raise CheckError(f"{path}: {pin} has a table {values[0]}, which is not compared")
                arcs[(pin, kind, edge)] = table(values, load)
    if not arcs:
        raise CheckError(f"{path}: no port arcs")
    return arcs


# ============================================================================
# Comparison
# ============================================================================
def measured_arcs(lines, log):
    arcs = {}
    for line in lines:
        if line.startswith("ARC "):
            parts = line.split()
            if len(parts) != 5:
                raise CheckError(f"unparsed line in {log}: {line}")
            arcs[(parts[1], parts[2], parts[3])] = float(parts[4])
    if not arcs:
        raise CheckError(f"{log}: no arcs measured")
    return arcs


def compare(corner, view, layout):
    """Rows of (pin, kind, edge, view, layout, difference, allowed), and arcs found on one side only."""
    rows, misses = [], []
    for (pin, kind, edge), value in sorted(view.items()):
        # A view has one clock-to-output per edge, and it is the late one.
        key = (pin, "clock_max" if kind == "clock" else kind, edge)
        if key not in layout:
            misses.append(f"{corner} {pin} {kind} {edge}: in the view, not timed on the layout")
            continue
        routed = layout[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(routed))
        rows.append((pin, kind, edge, value, routed, value - routed, allowed))
    for (pin, kind, edge) in sorted(layout):
        name = "clock" if kind.startswith("clock_m") else kind
        if (pin, name, edge) not in view:
            misses.append(f"{corner} {pin} {kind} {edge}: timed on the layout, missing from the view")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with CORNER in place of the corner name")
    parser.add_argument("--liberty", required=True, help="path with CORNER in place of the corner name")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--sdc", default="flow/sdc/miu_tile.sdc")
    parser.add_argument("--load", type=float, default=10.0, help="fF at each output, as the SDC sets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    netlist = need(arguments.netlist)
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    os.makedirs(arguments.out, exist_ok=True)
    failed, summary, worst_all = [], [], None
    for corner in arguments.corners:
        view = liberty_arcs(need(arguments.liberty.replace("CORNER", corner)), arguments.load)
        spef = need(arguments.spef.replace("CORNER", corner))
        log = os.path.join(arguments.out, f"sta_model_{corner}.log")
        environment = dict(os.environ, MODEL_CORNER=corner, MODEL_VT=" ".join(flavours(netlist)),
                           MODEL_NETLIST=netlist, MODEL_SPEF=spef, MODEL_SDC=need(arguments.sdc),
                           MODEL_THREADS=str(min(arguments.threads, 4)))
        figures, lines = run_sta(os.path.join(ROOT, "scripts", "sta_model.tcl"), environment, log,
                                 arguments.timeout, [spef])
        if figures.get("unannotated_drivers", 1):
            raise CheckError(f"{log}: drivers with loads lack parasitics")
        layout = measured_arcs(lines, log)
        rows, misses = compare(corner, view, layout)
        failed += misses

        table_path = os.path.join(arguments.out, f"sta_model_{corner}.tsv")
        with open(table_path, "w") as output:
            output.write("# written by scripts/sta_model.py\n")
            output.write("pin\tarc\tedge\tview_ps\tlayout_ps\tdifference_ps\tallowed_ps\n")
            for row in rows:
                output.write("%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
        failed += [f"{corner} {pin} {kind} {edge}: view {value:.2f} ps, layout {routed:.2f} ps "
                   f"({difference:+.2f}, allowed {allowed:.2f})"
                   for pin, kind, edge, value, routed, difference, allowed in rows if abs(difference) > allowed]
        for kind in ("setup", "hold", "clock", "clock_tree_min", "clock_tree_max"):
            chosen = [row for row in rows if row[1] == kind]
            if not chosen:
                failed.append(f"{corner}: no {kind} arc compared")
                continue
            worst = max(chosen, key=lambda row: abs(row[5]) / row[6])
            summary.append((corner, kind, len(chosen), sum(abs(row[5]) > row[6] for row in chosen), worst))
            if worst_all is None or abs(worst[5]) / worst[6] > abs(worst_all[1][5]) / worst_all[1][6]:
                worst_all = (corner, worst)
        early_late = [layout[(pin, "clock_max", edge)] - layout[(pin, "clock_min", edge)]
                      for (pin, kind, edge) in layout if kind == "clock_min" and (pin, "clock_max", edge) in layout]
        print(f"  {corner}: clock to output spreads up to {max(early_late, default=0.0):.1f} ps between early "
              f"and late on the layout; arcs in {os.path.relpath(table_path)}")

    print()
    print(f"{'corner':6s} {'arc':14s} {'count':>6s} {'outside':>8s}  "
          f"worst (pin edge view layout difference allowed, ps)")
    for corner, kind, count, outside, worst in summary:
        pin, _, edge, value, routed, difference, allowed = worst
        print(f"{corner:6s} {kind:14s} {count:6d} {outside:8d}  {pin} {edge} {value:.2f} {routed:.2f} "
              f"{difference:+.2f} {allowed:.2f}")
    for line in failed[:40]:
        print(f"  miss: {line}")
    if len(failed) > 40:
        print(f"  miss: {len(failed) - 40} more")
    if worst_all is None:
        raise CheckError("no arc compared")
    corner, (pin, kind, edge, value, routed, difference, allowed) = worst_all
    line = (f"worst {pin} {kind} {edge} at {corner} differs by {difference:+.2f} ps "
            f"(limit {allowed:.2f} ps, {TOLERANCE_PS:g} ps or {100 * TOLERANCE_SHARE:g}%)")
    print(f"{'FAIL' if failed else 'PASS'} timing views: {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL timing views: {error}")
        sys.exit(1)
