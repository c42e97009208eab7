#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Scan shift simulation through every chain
# ============================================================================
import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCH = 'tests/scan/scan_shift_tb.sv'
CLOCK_GATES = 'tests/scan/asap7_icg.v'
LIBERTY = 'platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*'
SRAM_MODELS = 'platforms/asap7/verilog'

TILE_MODULE = 'miu_tile'
TILE_INSTANCE = re.compile(r'^u_tile_(\d+)$')

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|FILLCELL|DECAP)')
SCAN_FLOP = re.compile(r'^SDF')
PLAIN_FLOP = re.compile(r'^DFF')
LATCH = re.compile(r'^D[HL]L')
CLOCK_GATE = re.compile(r'^ICG')

KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1',
            'tri', 'wand', 'wor', 'parameter', 'localparam', 'defparam'}

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(r'^(%s)\s+(?:#\s*\(.*?\)\s*)?(%s)\s*\(' % (IDENTIFIER, IDENTIFIER), re.S)
PORT = re.compile(r'^(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?'
                  r'(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$', re.S)

REPORT_CHAIN = re.compile(r'^chain\s+(\d+)\s+flops\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)$')

# Every line of the shift run must be one of these.
SAMPLE = re.compile(r'^S (\d+) ([01xzXZ]+) ([01xzXZ]+) ([01xzXZ]+)$')
RUN_BENIGN = (re.compile(r'^SHIFT DONE$'),
              re.compile(r'^\S*%s:\d+: \$finish called at \d+ \(1ps\)$' % re.escape(BENCH)))


def fail(message):
    print('SCAN FAIL ' + message)
    sys.exit(1)


def run(command, log, timeout):
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError:
        fail('%s not found' % command[0])
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b'').decode(errors='replace') + '\ntime-out after %d s\n' % timeout
        code = -1
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n' + text)
    return code, text, time.time() - start


def plain_name(name):
    """Instance name without Verilog or report escapes."""
    if name.startswith('\\'):
        return name[1:]
    return re.sub(r'\\(.)', r'\1', name)


# ============================================================================
# Netlist
# ============================================================================
def parse_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail('no netlist ' + path)
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        for body in re.split(r'\bendmodule\b', text):
            header = re.search(r'\bmodule\s+(%s)\s*(?:\((.*?)\))?\s*;' % IDENTIFIER, body, re.S)
            if not header:
                if body.strip():
                    fail('%s: text outside a module: %s' % (path, body.strip()[:60]))
                continue
            name = header.group(1)
            ports = {}
            instances = {}
            for statement in body[header.end():].split(';'):
                statement = statement.strip()
                if not statement:
                    continue
                word = statement.split(None, 1)[0]
                if word in ('input', 'output', 'inout'):
                    match = PORT.match(statement)
                    width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                    for port in match.group(4).split(','):
                        ports[port.strip()] = (match.group(1), width)
                    continue
                if word in KEYWORDS:
                    continue
                match = INSTANCE.match(statement)
                if not match:
                    fail('%s: module %s: unparsed statement: %s' % (path, name, statement[:80]))
                instance = plain_name(match.group(2))
                if instance in instances:
                    fail('%s: module %s: instance %s appears twice' % (path, name, instance))
                instances[instance] = (match.group(1), match.group(2))
            if name in modules:
                fail('module %s defined twice' % name)
            modules[name] = {'ports': ports, 'instances': instances}
    return modules


def leaf_counts(modules, name, memo=None, depth=0):
    """Leaf cells of a module with every module instance expanded."""
    memo = {} if memo is None else memo
    if depth > 16:
        fail('module hierarchy deeper than 16 at ' + name)
    if name not in memo:
        total = collections.Counter()
        for cell, _ in modules[name]['instances'].values():
            if cell in modules:
                total.update(leaf_counts(modules, cell, memo, depth + 1))
            else:
                total[cell] += 1
        memo[name] = total
    return memo[name]


def count_cells(leaves, pattern):
    return sum(number for cell, number in leaves.items() if pattern.match(cell))


# ============================================================================
# Chain reports of the flow
# ============================================================================
def read_chain_report(path):
    """Chain index to (length, first flop, last flop). Every line must parse."""
    if not os.path.isfile(path):
        fail('no chain report ' + path)
    chains = {}
    totals = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = REPORT_CHAIN.match(line)
        total = re.match(r'^scan: (\d+) flops in (\d+) chains of at most (\d+)$', line)
        if match:
            index = int(match.group(1))
            if index in chains:
                fail('%s:%d: chain %d listed twice' % (path, number, index))
            chains[index] = (int(match.group(2)), plain_name(match.group(3)), plain_name(match.group(4)))
        elif total:
            totals = (int(total.group(1)), int(total.group(2)))
        else:
            fail('%s:%d: unparsed line: %s' % (path, number, line[:80]))
    if not chains:
        fail('%s lists no chain' % path)
    if totals and totals != (sum(length for length, _, _ in chains.values()), len(chains)):
        fail('%s: its total line disagrees with its chain lines' % path)
    return chains


def expected_chains(modules, top, report, tile_report):
    """Chain index to (length, owner, probes). A probe is a flop named by the
    report, with its place in the chain counted from scan_in."""
    expected = {}

    def add(index, length, owner, prefix, module, first, last):
        probes = []
        for name, position in ((first, 0), (last, length - 1)):
            if name not in modules[module]['instances']:
                fail('%s: flop %s of chain %d is not in the netlist' % (module, name, index))
            cell, verilog_name = modules[module]['instances'][name]
            if not SCAN_FLOP.match(cell):
                fail('%s: %s of chain %d is a %s, not a scan flop' % (module, name, index, cell))
            probes.append((position, prefix + verilog_name + ' ', name))
        if index in expected:
            fail('chain %d is expected twice' % index)
        expected[index] = (length, owner, probes)

    for index, (length, first, last) in read_chain_report(report).items():
        add(index, length, top, '', top, first, last)

    if top != TILE_MODULE:
        tiles = {}
        for name, (cell, verilog_name) in modules[top]['instances'].items():
            if cell != TILE_MODULE:
                continue
            match = TILE_INSTANCE.match(name)
            if not match:
                fail('tile instance %s does not follow the name u_tile_<t>' % name)
            tiles[int(match.group(1))] = verilog_name
        if not tiles:
            fail('%s holds no %s instance' % (top, TILE_MODULE))
        if not tile_report:
            fail('the top needs the tile chain report (--tile-chains)')
        tile_chains = read_chain_report(tile_report)
        count = len(tile_chains)
        if sorted(tile_chains) != list(range(count)):
            fail('%s does not list chains 0 to %d' % (tile_report, count - 1))
        for tile, verilog_name in sorted(tiles.items()):
            for chain, (length, first, last) in tile_chains.items():
                add(tile * count + chain, length, 'u_tile_%d' % tile, verilog_name + '.', TILE_MODULE,
                    first, last)
    return expected


# ============================================================================
# Cell models
# ============================================================================
def flow_home():
    home = os.environ.get('FLOW_HOME')
    if not home or not os.path.isdir(home):
        fail('FLOW_HOME is not set to the flow folder')
    return home


def liberty_models(out):
    """Standard cells written by yosys from the TT Liberty files. The clock
    gates have no function there and come from the project's own model."""
    libraries = sorted(path for path in glob.glob(os.path.join(flow_home(), LIBERTY)) if 'FAKE' not in path)
    if not libraries:
        fail('no ASAP7 Liberty files under ' + os.path.join(flow_home(), LIBERTY))
    raw = os.path.join(out, 'asap7_cells_raw.v')
    script = os.path.join(out, 'cells.ys')
    with open(script, 'w') as handle:
        handle.write(''.join('read_liberty -ignore_miss_func %s\n' % library for library in libraries))
        handle.write('write_verilog -noattr %s\n' % raw)
    code, text, _ = run(['yosys', '-q', '-s', script], os.path.join(out, 'cells.log'), 900)
    if code != 0 or not os.path.isfile(raw):
        fail('yosys could not write cell models from Liberty (see %s)' % os.path.join(out, 'cells.log'))

    text = open(raw).read()
    if not re.search(r'^module SDFHx1_ASAP7_75t_L\(', text, re.M):
        fail('no SDFH model in the cells that yosys wrote to ' + raw)
    path = os.path.join(out, 'asap7_cells.v')
    with open(path, 'w') as handle:
        handle.write('// Generated by scripts/scan_shift_sim.py from the ASAP7 TT Liberty files\n' + text)
    os.remove(raw)
    return path


def defined_modules(path):
    text = open(path).read()
    names = set(re.findall(r'^\s*module\s+(%s)' % IDENTIFIER, text, re.M))
    names |= set(re.findall(r'^`ASAP7_ICG\((\w+)\)', text, re.M))
    return names


def model_files(out, leaves):
    cells = liberty_models(out)
    gates = os.path.join(ROOT, CLOCK_GATES)
    known = defined_modules(cells) | defined_modules(gates)
    files = [cells, gates]
    stubs = []
    missing = []
    for cell in sorted(leaves):
        if cell in known:
            continue
        if PHYSICAL.match(cell):
            stubs.append(cell)
            continue
        # The SRAM is on no chain, so the kit's empty model is enough.
        sram = os.path.join(flow_home(), SRAM_MODELS, cell + '.sv')
        if cell.startswith('fakeram') and os.path.isfile(sram):
            files.append(sram)
            continue
        missing.append(cell)
    if missing:
        fail('no model for cells %s' % ', '.join(missing))
    if stubs:
        path = os.path.join(out, 'physical_cells.v')
        with open(path, 'w') as handle:
            handle.write('// Generated by scripts/scan_shift_sim.py\n')
            handle.write(''.join('module %s ();\nendmodule\n' % cell for cell in stubs))
        files.append(path)
    return files


# ============================================================================
# Bench
# ============================================================================
def write_wrapper(out, modules, top, probes):
    """scan_dut holds every other input low and brings out the probed flops."""
    ports = modules[top]['ports']
    for name, direction in (('clk', 'input'), ('scan_en', 'input'), ('scan_in', 'input'), ('scan_out', 'output')):
        if ports.get(name, ('',))[0] != direction:
            fail('%s has no %s port %s' % (top, direction, name))
    width = ports['scan_in'][1]
    if width is None or width != ports['scan_out'][1] or width[1] != 0:
        fail('scan_in and scan_out of %s differ in width or do not start at 0' % top)
    chains = width[0] + 1

    connections = []
    for name, (direction, _) in ports.items():
        if name in ('clk', 'scan_en', 'scan_in', 'scan_out'):
            connections.append('.%s(%s)' % (name, name))
        elif direction == 'input':
            connections.append(".%s('0)" % name)
        else:
            connections.append('.%s()' % name)
    assigns = ''.join('  assign probe[%d] = u_top.%s.QN;\n' % (number, path)
                      for number, (_, _, path, _) in enumerate(probes))
    path = os.path.join(out, 'scan_dut.sv')
    with open(path, 'w') as handle:
        handle.write('// Generated by scripts/scan_shift_sim.py\n'
                     '`timescale 1ns/1ps\n'
                     'module scan_dut (\n'
                     '  input  logic clk,\n'
                     '  input  logic scan_en,\n'
                     '  input  logic [%d:0] scan_in,\n'
                     '  output logic [%d:0] scan_out,\n'
                     '  output logic [%d:0] probe\n'
                     ');\n\n'
                     '  %s u_top (\n    %s\n  );\n\n%s\nendmodule\n'
                     % (chains - 1, chains - 1, len(probes) - 1, top, ',\n    '.join(connections), assigns))
    return path, chains


def simulate(args, files, chains, probes):
    image = os.path.join(args.out, 'scan_sim.vvp')
    if os.path.exists(image):
        os.remove(image)
    command = ['iverilog', '-g2012', '-o', image, '-s', 'scan_shift_tb',
               '-Pscan_shift_tb.CHAINS=%d' % chains, '-Pscan_shift_tb.PROBES=%d' % probes,
               '-Pscan_shift_tb.CYCLES=%d' % args.cycles] + files + [os.path.join(ROOT, BENCH)]
    log = os.path.join(args.out, 'build.log')
    code, text, seconds = run(command, log, args.timeout)
    lines = [line for line in text.splitlines() if line.strip()]
    if code != 0 or lines or not os.path.isfile(image):
        for line in lines[:10]:
            print('  ' + line)
        fail('Icarus build exit %d with %d lines of messages after %.0f s (see %s)'
             % (code, len(lines), seconds, log))
    print('built with Icarus in %.0f s' % seconds)

    log = os.path.join(args.out, 'shift.log')
    code, text, seconds = run(['vvp', '-n', image, '+seed=%s' % args.seed], log, args.timeout)
    samples = []
    unknown = []
    for line in text.splitlines():
        match = SAMPLE.match(line)
        if match:
            if int(match.group(1)) != len(samples):
                fail('sample %s out of order in %s' % (match.group(1), log))
            if len(match.group(2)) != chains or len(match.group(3)) != chains or len(match.group(4)) != probes:
                fail('sample %s has the wrong width in %s' % (match.group(1), log))
            samples.append(match.group(2, 3, 4))
        elif line.strip() and not any(pattern.match(line) for pattern in RUN_BENIGN):
            unknown.append(line)
    if code != 0 or 'SHIFT DONE' not in text or len(samples) != args.cycles or unknown:
        for line in unknown[:10]:
            print('  ' + line)
        fail('shift run exit %d after %.0f s with %d of %d cycles and %d unexpected lines (see %s)'
             % (code, seconds, len(samples), args.cycles, len(unknown), log))
    print('shifted %d cycles in %.0f s' % (args.cycles, seconds))
    return samples


# ============================================================================
# Chains
# ============================================================================
def bit_series(samples, field, position):
    """(values, known) of one bit over all cycles, as integers."""
    values = known = 0
    for cycle, sample in enumerate(samples):
        bit = sample[field][position]
        if bit in '01':
            known |= 1 << cycle
            values |= int(bit) << cycle
    return values, known


def chain_delay(inputs, values, known, cycles, window):
    """Smallest L at which scan_out repeats scan_in from L cycles before, as
    it is or inverted, in every cycle from L on. (L, inverted) or None."""
    for delay in range(cycles - window + 1):
        mask = (1 << (cycles - delay)) - 1
        if (known >> delay) & mask != mask:
            continue
        difference = ((values >> delay) ^ inputs) & mask
        if difference in (0, mask):
            return delay, difference == mask
    return None


def check_probe(inputs, values, known, cycles, position):
    """Cycles in which the flop at this place in the chain does not hold the
    bit it must. QN of the flop at place i shows scan_in from i + 1 cycles
    before, inverted i + 1 times."""
    delay = position + 1
    if delay >= cycles:
        return cycles
    mask = (1 << (cycles - delay)) - 1
    expected = (inputs ^ (mask if delay % 2 else 0)) & mask
    wrong = (((values >> delay) ^ expected) | ~(known >> delay)) & mask
    return bin(wrong).count('1')


def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a netlist.')
    parser.add_argument('netlists', nargs='+', help='gate-level netlists, the top and any block it uses')
    parser.add_argument('--top', required=True, help='top module')
    parser.add_argument('--chains', required=True, help="the flow's chain report of the top")
    parser.add_argument('--tile-chains', help="the flow's chain report of the tile, for the top level")
    parser.add_argument('--out', required=True, help='build folder')
    parser.add_argument('--max-length', type=int, default=500, help='longest chain allowed')
    parser.add_argument('--cycles', type=int, help='shift cycles (default the limit plus 200)')
    parser.add_argument('--seed', default='1234abcd', help='pattern seed, hexadecimal')
    parser.add_argument('--timeout', type=int, default=3600, help='seconds for each tool')
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.netlists = [os.path.abspath(path) for path in args.netlists]
    args.cycles = args.cycles or args.max_length + 200
    window = 64
    if args.cycles < args.max_length + window:
        fail('--cycles must exceed the longest chain allowed by %d' % window)
    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(os.path.join(args.out, 'chains.txt')):
        os.remove(os.path.join(args.out, 'chains.txt'))
    start = time.time()

    # Netlist and expected chains
    modules = parse_netlists(args.netlists)
    if args.top not in modules:
        fail('no module %s in the netlists' % args.top)
    leaves = leaf_counts(modules, args.top)
    scan_flops = count_cells(leaves, SCAN_FLOP)
    plain_flops = count_cells(leaves, PLAIN_FLOP)
    latches = count_cells(leaves, LATCH)
    print('%s: %d cells, %d scan flops, %d flops without scan, %d latches, %d clock gates'
          % (args.top, sum(leaves.values()), scan_flops, plain_flops, latches, count_cells(leaves, CLOCK_GATE)))
    expected = expected_chains(modules, args.top, args.chains, args.tile_chains)
    probes = [(chain, position, path, name)
              for chain, (_, _, chain_probes) in sorted(expected.items())
              for position, path, name in chain_probes]
    wrapper, chains = write_wrapper(args.out, modules, args.top, probes)
    if sorted(expected) != list(range(chains)):
        fail('the chain reports cover %d chains, not exactly the scan ports 0 to %d of %s'
             % (len(expected), chains - 1, args.top))
    files = model_files(args.out, leaves) + args.netlists + [wrapper]

    problems = []
    if plain_flops or latches:
        problems.append('%d flops and %d latches have no scan input' % (plain_flops, latches))

    # Shift
    samples = simulate(args, files, chains, len(probes))
    cycles = len(samples)
    inputs = {}
    measured = {}
    for chain in range(chains):
        position = chains - 1 - chain
        series_in, known_in = bit_series(samples, 0, position)
        if known_in != (1 << cycles) - 1:
            fail('scan_in[%d] unknown in the bench' % chain)
        inputs[chain] = series_in
        measured[chain] = chain_delay(series_in, *bit_series(samples, 1, position), cycles, window)

    # Flops named by the reports, at their places
    right_probes = collections.Counter()
    for number, (chain, position, path, name) in enumerate(probes):
        values, known = bit_series(samples, 2, len(probes) - 1 - number)
        wrong = check_probe(inputs[chain], values, known, cycles, position)
        if wrong:
            problems.append('chain %d: %s is not at place %d, wrong in %d of %d cycles'
                            % (chain, name, position, wrong, cycles - position - 1))
        else:
            right_probes[chain] += 1

    # Length and polarity of each chain
    lines = ['// Generated by scripts/scan_shift_sim.py',
             'chain  owner          length  report  polarity       probes']
    for chain in range(chains):
        length, owner, chain_probes = expected[chain]
        found = measured[chain]
        delay, inverted = found if found else (None, None)
        polarity = 'broken' if found is None else 'inverting' if inverted else 'non-inverting'
        lines.append('%5d  %-13s  %6s  %6s  %-13s  %d of %d' % (chain, owner, delay, length, polarity,
                                                              right_probes[chain], len(chain_probes)))
        if found is None:
            problems.append('chain %d broken or longer than %d: scan_out repeats no delayed copy of scan_in'
                            % (chain, cycles - window))
            continue
        if delay > args.max_length:
            problems.append('chain %d holds %d flops, above %d' % (chain, delay, args.max_length))
        if delay == 0:
            problems.append('chain %d holds no flop' % chain)
        if inverted != bool(delay % 2):
            problems.append('chain %d of %d flops is %s' % (chain, delay, polarity))
        if delay != length:
            problems.append('chain %d holds %d flops, the chain report %d' % (chain, delay, length))

    # Every scan flop on exactly one chain
    lengths = [found[0] for found in measured.values() if found]
    if len(lengths) == chains and sum(lengths) != scan_flops:
        problems.append('chains hold %d flops, the netlist %d scan flops' % (sum(lengths), scan_flops))

    summary = ('%d chains, lengths %d to %d, %d flops on chains, %d scan flops, %d cycles, %.0f s'
               % (chains, min(lengths or [0]), max(lengths or [0]), sum(lengths), scan_flops, cycles,
                  time.time() - start))
    with open(os.path.join(args.out, 'chains.txt'), 'w') as handle:
        handle.write('\n'.join(lines + [summary] + problems) + '\n')
    print('\n'.join(lines[1:]))
    print(summary)
    for problem in problems[:40]:
        print('  ' + problem)
    if problems:
        fail('%d problems in %s (see %s)' % (len(problems), args.top, os.path.join(args.out, 'chains.txt')))
    print('SCAN PASS %s: %d chains, %d flops' % (args.top, chains, sum(lengths)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
