#!/usr/bin/env python3
# ============================================================================
# power_idle.py  Idle standard-cell power against sustained full load
# ============================================================================
"""Idle standard-cell power against sustained full load, at TT, from the gate-level workload."""
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CheckError, flavours, need, run_sta, ROOT  # noqa: E402

IDLE_SHARE_MAX = 15.0
PERIOD_PS = 1111
LIBRARY = "{home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib{gz}"
GROUPS = (("AO", "211120", ".gz"), ("OA", "211120", ".gz"), ("SIMPLE", "211120", ".gz"),
          ("INVBUF", "220122", ".gz"), ("SEQ", "220123", ""))
SRAM_MODEL = "tests/hub/fakeram7_256x256.sv"
BENCH = "tb/munising_miu_tb.sv"
WINDOWS = ("steady", "idle")
CELL_USE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.M)
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MARK = re.compile(r"^FIGURE (steady_start|steady_end|idle_start|idle_end)_ns (\S+)$")

# Liberty gives the clock gate a statetable that yosys does not model. The
# enable is held by a latch that is open while the clock is low.
CLOCK_GATE_MODEL = """module {name} (input ENA, input SE, input CLK, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not on PATH")
    with open(log) as output:
        text = output.read()
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}")
    return text


# ============================================================================
# Gate-level workload
# ============================================================================
def cell_models(netlists, out, timeout):
    """Verilog models of the cells that the netlists use, from the TT Liberty."""
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    libraries = [need(LIBRARY.format(home=home, group=group, vt=vt, date=date, gz=gz))
                 for vt in flavours(*netlists) for group, date, gz in GROUPS]
    cells = os.path.join(out, "cells.v")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as output:
        output.write("# written by scripts/power_idle.py\n")
        output.write("".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries))
        output.write(f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "cells.log"), timeout)

    with open(cells) as text:
        modelled = set(re.findall(r"^module (\S+?)\s*\(", text.read(), re.M))
    used = set()
    for netlist in netlists:
        with open(netlist) as text:
            used |= set(CELL_USE.findall(text.read()))
    extra = os.path.join(out, "extra_cells.v")
    with open(extra, "w") as output:
        output.write("// written by scripts/power_idle.py\n")
        for name in sorted(used - modelled):
            if CLOCK_GATE.match(name):
                output.write(CLOCK_GATE_MODEL.format(name=name))
            elif PHYSICAL.match(name):
                output.write(f"module {name} ();\nendmodule\n")
            else:
                raise CheckError(f"no model for cell {name}")
    return [cells, extra]


def build_bench(sources, models, out, threads, timeout):
    # Only the netlists' own nets are traced, because the cells' inner signals
    # would make the trace code ten times larger. Synthesis names most nets
    # with a leading underscore, which Verilator leaves out unless asked. The trace setup runs once,
    # so it is compiled without optimisation to save most of the build time.
    control = os.path.join(out, "trace.vlt")
    with open(control, "w") as output:
        output.write("// written by scripts/power_idle.py\n`verilator_config\n")
        for path in models + [need(SRAM_MODEL)]:
            output.write(f'tracing_off -file "{path}"\n')
    objects = os.path.join(out, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--trace-max-width", "4096",
               "-j", str(threads), "--top-module", "munising_miu_tb", "--Mdir", objects, "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-MULTIDRIVEN", "-Wno-MULTITOP",
               "-O1", "--x-assign", "fast", "--x-initial", "fast", "-MAKEFLAGS", "OPT_SLOW=-O0",
               control, *models, *sources, need(SRAM_MODEL), need(BENCH),
               os.path.join(ROOT, "scripts", "power_window.cpp")]
    run(command, os.path.join(out, "build.log"), timeout)
    return os.path.join(objects, "Vmunising_miu_tb")


def run_bench(binary, out, name, test, timeout, windows=None):
    """Runs the bench and returns its window marks in ns."""
    environment = dict(os.environ)
    if windows:
        environment["POWER_WINDOWS"] = " ".join(f"{path} {start * 1000:.0f} {end * 1000:.0f}"
                                                for path, start, end in windows)
    log = os.path.join(out, f"bench_{name}.log")
    text = run([binary, f"+test={test}"], log, timeout, environment)
    if "BENCH PASS" not in text or "POWER_WINDOW done" not in text:
        raise CheckError(f"the gate-level workload did not pass, see {log}")
    marks = {}
    recorded = {}
    for line in text.splitlines():
        match = MARK.match(line)
        if match:
            marks[match.group(1)] = float(match.group(2))
        if line.startswith("POWER_WINDOW ") and line != "POWER_WINDOW done":
            _, path, opened, closed = line.split()
            recorded[path] = (int(opened), int(closed))
    for key in ("steady_start", "steady_end", "idle_start", "idle_end"):
        if key not in marks:
            raise CheckError(f"the bench printed no FIGURE {key}_ns, see {log}")

    # A window may open or close up to one clock period off its marks, since
    # the bench stops on the falling edge before the last mark.
    for path, start, end in windows or []:
        opened, closed = recorded.get(path, (0, 0))
        if abs(opened - start * 1000) >= PERIOD_PS or abs(closed - end * 1000) >= PERIOD_PS:
            raise CheckError(f"{path} spans {opened} to {closed} ps, not {start * 1000:.0f} to {end * 1000:.0f}")
        print(f"  {os.path.basename(path)}: {opened / 1000:.3f} to {closed / 1000:.3f} ns recorded")
    return marks


def saif_activity(saif, scope, path):
    """Writes the toggles and high time of each net under scope, from a Verilator SAIF.

    sta's SAIF reader matches only ports and cell pins, and cannot read the
    dividers in a flat netlist's names, so the nets are passed on as a list
    that power_idle.tcl puts on their drivers. The writer counts a toggle for
    every net that is high when the window opens. A net that stays high has
    only that one, so it is taken off; a net that also toggles keeps it.
    """
    wanted = scope.strip("/").split("/")
    net = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    stack, duration, count = [], None, 0
    with open(saif) as source, open(path, "w") as output:
        output.write("# written by scripts/power_idle.py\n")
        for line in source:
            text = line.strip()
            match = net.match(text)
            if match:
                instances = [name for name in stack if name not in ("SAIFILE", "NET")]
                if instances[:1] == ["TOP"]:
                    instances = instances[1:]
                if instances[:len(wanted)] != wanted:
                    continue
                name, low, high, toggles = match.groups()
                if name.startswith("__V"):
                    continue
                if low == "0" and toggles == "1":
                    toggles = "0"
                where = "/".join(instances[len(wanted):]) or "."
                output.write(f"{where} {name} {toggles} {high}\n")
                count += 1
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(SAIFILE"):
                stack.append("SAIFILE")
            elif text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append("NET")
            elif text == ")":
                if not stack:
                    raise CheckError(f"{saif}: unbalanced parentheses")
                stack.pop()
    if stack or not duration or not count:
        raise CheckError(f"{saif}: unreadable, or no net under {scope}")
    with open(path, "a") as output:
        output.write(f"duration {duration}\n")
    return count


def activity(arguments, netlists, out):
    """Simulates the workload twice, first for the marks and then traced; returns the marks."""
    threads = min(arguments.threads, 4)
    models = cell_models(netlists, out, arguments.timeout)
    binary = build_bench(netlists, models, out, threads, 4 * arguments.timeout)
    marks = run_bench(binary, out, "marks", arguments.test, arguments.timeout)
    windows = [(os.path.join(out, f"{name}.saif"), marks[f"{name}_start"], marks[f"{name}_end"])
               for name in WINDOWS]
    again = run_bench(binary, out, "traced", arguments.test, arguments.timeout, windows)
    if again != marks:
        raise CheckError("the traced run marked other windows than the untraced one")
    with open(os.path.join(out, "marks.json"), "w") as output:
        json.dump(marks, output, indent=1)
    return marks


# ============================================================================
# Power at TT
# ============================================================================
def power(arguments, netlists, activities, out):
    spefs = [need(arguments.top_spef), need(arguments.tile_spef)]
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    environment = dict(os.environ, FLAT_CORNER="TT", FLAT_MODE="func", FLAT_VT=" ".join(flavours(*netlists)),
                       FLAT_TOP_NETLIST=netlists[0], FLAT_TILE_NETLIST=netlists[1],
                       FLAT_TOP_SPEF=spefs[0], FLAT_TILE_SPEF=spefs[1], FLAT_SDC=need(arguments.sdc),
                       FLAT_THREADS=str(min(arguments.threads, 4)),
                       POWER_STEADY_ACTIVITY=activities["steady"], POWER_IDLE_ACTIVITY=activities["idle"])
    log = os.path.join(out, "power.log")
    figures, lines = run_sta(os.path.join(ROOT, "scripts", "power_idle.tcl"), environment, log,
                             arguments.timeout, spefs)
    return figures, lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="the TT parasitics of the top")
    parser.add_argument("--tile-spef", required=True, help="the TT parasitics of the tile")
    parser.add_argument("--sdc", default="flow/sdc/munising_miu.sdc")
    parser.add_argument("--scope", default="munising_miu_tb/dut", help="the design's instance in the SAIF")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--activity", help="the folder of an earlier run whose SAIF files are used again")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlists = [need(arguments.top_netlist), need(arguments.tile_netlist)]
    if arguments.activity:
        folder = os.path.abspath(arguments.activity)
        with open(need(os.path.join(folder, "marks.json"))) as text:
            marks = json.load(text)
    else:
        folder = out
        marks = activity(arguments, netlists, out)
    activities = {}
    for name in WINDOWS:
        activities[name] = os.path.join(out, f"{name}.activity")
        nets = saif_activity(need(os.path.join(folder, f"{name}.saif")), arguments.scope, activities[name])
        print(f"  {name} window {marks[f'{name}_start']:.3f} to {marks[f'{name}_end']:.3f} ns, "
              f"{nets} nets in {os.path.relpath(folder)}/{name}.saif")

    figures, lines, log = power(arguments, netlists, activities, out)
    if figures.get("unannotated_drivers", 1):
        raise CheckError(f"drivers with loads lack parasitics, see {log}")
    rows = {}
    for name in WINDOWS:
        keys = [f"{name}_{group}_mw" for group in ("total", "sequential", "combinational", "clock", "macro", "pad")]
        keys += [f"{name}_{key}" for key in ("nets", "missing_nets", "annotated_pins", "unannotated_drivers")]
        missing = [key for key in keys if key not in figures]
        if missing:
            raise CheckError(f"{log}: no figure {missing[0]}")
        row = {key[len(name) + 1:]: figures[key] for key in keys}
        row["cells"] = row["total_mw"] - row["macro_mw"] - row["pad_mw"]
        rows[name] = row

    print(f"{'window':8s} {'sequential':>11s} {'combinational':>14s} {'clock':>8s} {'cells':>8s} {'SRAMs':>8s}"
          f"   (mW at TT)")
    for name, row in rows.items():
        print(f"{name:8s} {row['sequential_mw']:11.3f} {row['combinational_mw']:14.3f} {row['clock_mw']:8.3f} "
              f"{row['cells']:8.3f} {row['macro_mw']:8.3f}")

    # Each traced net must be found, and each driver must get a traced
    # activity, or the figures would rest on sta's default activity.
    for name, row in rows.items():
        print(f"  {name}: {row['nets']:.0f} traced nets, {row['missing_nets']:.0f} not in the design; "
              f"{row['annotated_pins']:.0f} drivers annotated, {row['unannotated_drivers']:.0f} left out")
        if row["missing_nets"] or row["unannotated_drivers"]:
            first = next((line for line in lines if line.startswith(("NOT_FOUND ", "NO_ACTIVITY "))), "")
            raise CheckError(f"the {name} activity does not cover the design ({first}), see {log}")
    if rows["steady"]["cells"] <= 0:
        raise CheckError("no standard-cell power under full load")
    share = 100.0 * rows["idle"]["cells"] / rows["steady"]["cells"]
    summary = (f"idle {rows['idle']['cells']:.3f} mW is {share:.1f}% of full load {rows['steady']['cells']:.3f} mW "
               f"(limit {IDLE_SHARE_MAX:g}%)")
    if share > IDLE_SHARE_MAX:
        print(f"FAIL idle power: {summary}")
        return 1
    print(f"PASS idle power: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL idle power: {error}")
        sys.exit(1)
