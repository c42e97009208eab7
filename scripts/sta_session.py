# ============================================================================
# sta_session.py  Flat sta sessions for the timing and clock checks
# ============================================================================
import argparse
import os
import re
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|SL|R)\s")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
BLACK_BOX = re.compile(r"module (\S+) not found")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


class CheckError(Exception):
    pass


def flat_arguments(description, modes=("func",)):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with CORNER in place of the corner name")
    parser.add_argument("--tile-spef", required=True, help="path with CORNER in place of the corner name")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=list(modes))
    parser.add_argument("--sdc", default="flow/sdc/munising_miu.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    return parser


def flavours(*netlists):
    """Vt flavours named by the cells of the netlists, as Liberty names them."""
    found = set()
    for netlist in netlists:
        with open(netlist) as text:
            for line in text:
                match = CELL.match(line)
                if match:
                    found.add(FLAVOURS[match.group(2)])
    if not found:
        raise CheckError(f"no ASAP7 cell in {' or '.join(netlists)}")
    return sorted(found)


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    return os.path.abspath(path)


def run_flat(script, arguments, corner, mode, extra_env=None):
    """Runs one flat session and returns (figures, lines)."""
    top_spef = need(arguments.top_spef.replace("CORNER", corner))
    tile_spef = need(arguments.tile_spef.replace("CORNER", corner))
    top_netlist = need(arguments.top_netlist)
    tile_netlist = need(arguments.tile_netlist)
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    os.makedirs(arguments.out, exist_ok=True)
    name = os.path.splitext(os.path.basename(script))[0]
    log = os.path.join(arguments.out, f"{name}_{mode}_{corner}.log")
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_MODE=mode,
                       FLAT_VT=" ".join(flavours(top_netlist, tile_netlist)),
                       FLAT_TOP_NETLIST=top_netlist,
                       FLAT_TILE_NETLIST=tile_netlist,
                       FLAT_TOP_SPEF=top_spef,
                       FLAT_TILE_SPEF=tile_spef,
                       FLAT_SDC=need(arguments.sdc),
                       FLAT_THREADS=str(min(arguments.threads, 4)),
                       **(extra_env or {}))
    return run_sta(os.path.join(ROOT, "scripts", script), environment, log, arguments.timeout,
                   [top_spef, tile_spef])


def run_sta(script, environment, log, timeout, spefs=()):
    """Runs sta on a script that ends by printing SESSION DONE."""
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], cwd=ROOT,
                                    env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"sta timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError("sta is not on PATH")
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0 or not any(line.startswith("SESSION DONE") for line in lines):
        tail = [line for line in lines if line.lower().startswith("error")][-3:]
        raise CheckError(f"sta stopped (exit {result.returncode}) before the end, see {log}: {' '.join(tail)}")

    # Tap cells have no Liberty, so only they may link as black boxes.
    problems = []
    for line in lines:
        if line.lower().startswith("error"):
            problems.append(line)
        match = BLACK_BOX.search(line)
        if match and not PHYSICAL.match(match.group(1)):
            problems.append(line)
        if line.startswith("Warning") and any(spef in line for spef in spefs):
            problems.append(line)
    if problems:
        raise CheckError(f"{len(problems)} read or link problems in {log}, first: {problems[0]}")

    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                raise CheckError(f"unparsed figure line in {log}: {line}")
    print(f"  {os.path.relpath(log, ROOT)}: {time.time() - started:.0f} s")
    return figures, lines


def figure(figures, key, where):
    if key not in figures:
        raise CheckError(f"{where}: no figure {key}")
    return figures[key]
