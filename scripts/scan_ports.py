#!/usr/bin/env python3
# ============================================================================
# scan_ports.py  Scan ports reach only scan pins in the stitched top
# ============================================================================
"""Usage: scan_ports.py TOP_DATABASE

TOP_DATABASE is a database of munising_miu from the tree stage on, after the
chains are stitched. In func the top times its scan ports for hold alone,
which holds only while scan_in reaches nothing but scan inputs, scan_out is
driven by nothing but a chain's last flop, and every scan enable follows
scan_en. Buffers and inverters are followed. Offending pins are printed one
per line, and the exit code is non-zero on any of them, a missing port or an
unreadable input.
"""
import os
import subprocess
import sys

CHAINS = 224
SHOWN  = 20
PASSING = ("BUF", "INV", "HB")


# ----------------------------------------------------------------------------
# Outside openroad
# ----------------------------------------------------------------------------
def launch():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"FAIL scan_ports: no such file {sys.argv[1]}")
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
               os.path.abspath(sys.argv[1])]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        sys.exit("FAIL scan_ports: openroad is not on the path")
    except subprocess.TimeoutExpired:
        sys.exit("FAIL scan_ports: openroad timed out after 600 s")
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL ", "  "))]
    print("\n".join(lines))
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    if result.returncode != 0 or [line.split(":")[0].split()[1] for line in verdicts] != ["inputs", "outputs", "enables"]:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"FAIL scan_ports: openroad exited with {result.returncode} before every rule was judged")
    sys.exit(1 if any(line.startswith("FAIL ") for line in verdicts) else 0)


def report(name, problems, summary):
    for problem in problems[:SHOWN]:
        print(f"  {problem}")
    if len(problems) > SHOWN:
        print(f"  ... and {len(problems) - SHOWN} more")
    print(f"{'FAIL' if problems else 'PASS'} {name}: {summary}, {len(problems)} offending pins", flush=True)


# ----------------------------------------------------------------------------
# Inside openroad
# ----------------------------------------------------------------------------
def passes(inst):
    return inst.getMaster().getName().startswith(PASSING)


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_of(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def name_of(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def loads(net):
    """Input pins at the end of a net, through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            following = output_of(inst) if passes(inst) else None
            if following is not None:
                pending.append(following)
            else:
                found.append(iterm)
    return found


def source(net):
    """The driver at the start of a net, through buffers and inverters."""
    for _ in range(100):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None if drivers else (net.getBTerms()[0] if net.getBTerms() else None)
        inst = drivers[0].getInst()
        if not passes(inst):
            return drivers[0]
        net = input_of(inst)
        if net is None:
            return None
    return None


def scan_input(iterm):
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    if inst.getMaster().getName() == "miu_tile":
        return pin.startswith("scan_in[")
    return inst.getMaster().getName().startswith("SDF") and pin == "SI"


def chain_end(iterm):
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    if inst.getMaster().getName() == "miu_tile":
        return pin.startswith("scan_out[")
    return inst.getMaster().getName().startswith("SDF") and pin in ("Q", "QN")


def check(block):
    ports = {}
    for term in block.getBTerms():
        for prefix in ("scan_in[", "scan_out["):
            if term.getName().startswith(prefix):
                ports.setdefault(prefix, []).append(term)

    problems = []
    inputs = ports.get("scan_in[", [])
    for term in inputs:
        net = term.getNet()
        found = loads(net) if net is not None else []
        if not found:
            problems.append(f"{term.getName()} reaches no pin")
        problems += [f"{term.getName()} reaches {name_of(iterm)}" for iterm in found if not scan_input(iterm)]
    if len(inputs) != CHAINS:
        problems.append(f"{len(inputs)} scan_in ports, {CHAINS} expected")
    report("inputs", problems, f"{len(inputs)} scan_in ports to SI and tile scan_in pins only")

    problems = []
    outputs = ports.get("scan_out[", [])
    for term in outputs:
        net = term.getNet()
        driver = source(net) if net is not None else None
        if driver is None or not hasattr(driver, "getMTerm"):
            problems.append(f"{term.getName()} has no cell driver")
        elif not chain_end(driver):
            problems.append(f"{term.getName()} driven by {name_of(driver)}")
    if len(outputs) != CHAINS:
        problems.append(f"{len(outputs)} scan_out ports, {CHAINS} expected")
    report("outputs", problems, f"{len(outputs)} scan_out ports driven by a flop's output or a tile scan_out pin")

    problems = []
    enable = block.findBTerm("scan_en")
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith(("SDF", "ICG", "miu_tile")):
            continue
        iterm = inst.findITerm("scan_en" if master == "miu_tile" else "SE")
        if iterm is None:
            continue
        count += 1
        net = iterm.getNet()
        start = source(net) if net is not None else None
        if enable is None or start is None or hasattr(start, "getMTerm") or start.getName() != "scan_en":
            problems.append(f"{name_of(iterm)} does not follow scan_en")
    report("enables", problems, f"{count} SE pins of scan flops and clock gates and tile scan_en pins follow scan_en")


def inside():
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"FAIL scan_ports: no block in {sys.argv[1]}")
    check(block)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401  present only inside openroad -python
    except ImportError:
        launch()
    else:
        inside()
