#!/usr/bin/env python3
# ============================================================================
# schedule.py  modulo schedule generator for miu_tile
# ============================================================================

import argparse
import itertools
import math
import os
import random
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "miu_schedule_pkg.sv")

# ============================================================================
# Units and frame
# ============================================================================

FMA_LATENCY = 5
RCP_LATENCY = 11
RCP_SPACING = 6
INTERVAL = {2: 64, 3: 48}
SLOT_TARGETS = (24, 32, 40, 48, 56, 64)
TILES = 12
SLOTS = 2
RESULT_ENTRIES = 2

# A result entry is free again 4 cycles after up_valid rises when the
# collector grants at once (link register, grant register, two beats).
ENTRY_TURNAROUND = 4

RESTARTS = 3
STEPS = 2000000
GIVE_UP = 4

# Job length that keeps the uncontended latency within 144 cycles (38 cycles
# of hub, links and tile input around the tile computation).
LENGTH_LIMIT = 106
LIFETIME_WEIGHT = 0.05
SEED = 20240611

FMA_OPCODES = {"FMA": 0, "MUL": 1, "ADD": 2, "MIN": 3, "MAX": 4, "CMPLE": 5}
RCP_OPCODES = {"RCP": 0, "RSQRT": 1}

# graph operand order to FMA ports, and the pair that may be exchanged
PORTS_OF = {"FMA": "abc", "MUL": "ab", "ADD": "ac", "MIN": "ab", "MAX": "ab", "CMPLE": "ab"}
SWAP_OF = {"FMA": "ab", "MUL": "ab", "ADD": "ac", "MIN": "ab", "MAX": "ab"}
PORT_NUMBER = {"a": 0, "b": 1, "c": 2}
RCP_UNIT = 3
RCP_PORT = 9
UNITS = 4
PORTS = 10

ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000
INPUT_WORDS = 41

# result fields: id, name, least significant bit, width
FIELDS = [
    ("tnear", 32, 32),
    ("hit", 24, 1),
    ("ox", 64, 32),
    ("oy", 96, 32),
    ("oz", 128, 32),
    ("dx", 160, 32),
    ("dy", 192, 32),
    ("dz", 224, 32),
]
FIELD_ID = {name: index for index, (name, _, _) in enumerate(FIELDS)}

SELECT_BITS = 6
WORK_BITS = 7
CYCLE_BITS = 8


class ScheduleError(Exception):
    pass


# ============================================================================
# Graph
# ============================================================================

class Node:
    def __init__(self, unit, opcode, sources, neg_p, neg_c, value, field, copy=False):
        self.unit = unit
        self.opcode = opcode
        self.sources = list(sources)
        self.neg_p = int(bool(neg_p))
        self.neg_c = int(bool(neg_c))
        self.value = value
        self.field = field
        self.copy = copy
        self.time = None
        self.pipe = None
        self.swap = False

    @property
    def latency(self):
        return FMA_LATENCY if self.unit == "fma" else RCP_LATENCY


def is_input(name):
    return re.fullmatch(r"in\d+", name) is not None


def is_constant(name):
    return name.startswith("k:")


def constant_value(name):
    return int(name[2:], 16) & 0xFFFFFFFF


def field_of(name):
    if not name.startswith("out."):
        return None
    field = name[4:]
    if field not in FIELD_ID:
        raise ScheduleError("unknown result field %s" % name)
    return FIELD_ID[field]


def load_graph(ops):
    nodes = []
    producer = {}
    for op in ops:
        unit = op.unit.lower()
        opcode = op.op.upper()
        if unit == "fma" and opcode not in FMA_OPCODES:
            raise ScheduleError("%s: opcode %s is not an FMA-pipe operation" % (op.name, opcode))
        if unit == "rcp" and opcode not in RCP_OPCODES:
            raise ScheduleError("%s: opcode %s is not an RCP-unit operation" % (op.name, opcode))
        if unit not in ("fma", "rcp"):
            raise ScheduleError("%s: unknown unit %s" % (op.name, op.unit))
        if unit == "fma":
            used = "".join(port for port, source in zip("abc", op.srcs) if source is not None)
        else:
            used = "x" if len(op.srcs) == 1 and op.srcs[0] is not None else ""
        if used != (PORTS_OF[opcode] if unit == "fma" else "x"):
            raise ScheduleError("%s: %s reads ports %s" % (op.name, opcode, used))
        sources = [source for source in op.srcs if source is not None]
        value = op.dst
        if value in producer or is_input(value) or is_constant(value):
            raise ScheduleError("%s: value %s defined twice" % (op.name, value))
        for source in sources:
            if is_input(source):
                if int(source[2:]) >= INPUT_WORDS:
                    raise ScheduleError("%s: no input word %s" % (op.name, source))
            elif not is_constant(source) and source not in producer:
                raise ScheduleError("%s: %s read before it is defined" % (op.name, source))
        node = Node(unit, opcode, sources, op.neg_p, op.neg_c, value, field_of(value))
        node.name = op.name
        producer[value] = node
        nodes.append(node)
    fields = sorted(node.field for node in nodes if node.field is not None)
    if fields != list(range(len(FIELDS))):
        raise ScheduleError("graph must write every result field once, writes %s" % fields)
    return nodes, producer


def earliest_start(nodes, producer):
    earliest = {}
    for node in nodes:
        start = 0
        for source in node.sources:
            if source in producer:
                parent = producer[source]
                start = max(start, earliest[parent] + parent.latency)
        earliest[node] = start
    return earliest


# ============================================================================
# Copies
# ============================================================================

def copy_node(source, name):
    node = Node("fma", "MUL", [source, "k:%08x" % ONE], 0, 0, name, None, copy=True)
    node.name = name
    return node


def plan_copies(base, interval, deadline, margin):
    """Graph with copies of input words read late and relays of long-lived values."""
    nodes, producer = fresh_nodes(base)
    earliest = earliest_start(nodes, producer)
    copies = {}
    planned = []
    for node in nodes:
        for index, source in enumerate(node.sources):
            if is_input(source) and earliest[node] > deadline - margin:
                if source not in copies:
                    copies[source] = copy_node(source, "copy." + source)
                    planned.append(copies[source])
                node.sources[index] = copies[source].value
    nodes = planned + nodes
    producer = {n.value: n for n in nodes}
    nodes = topological(nodes, producer)

    # a value whose producer must read the slot but whose reader cannot start
    # within one frame of it is carried by a relay
    earliest = earliest_start(nodes, producer)
    relays = {}
    result = []
    for node in nodes:
        result.append(node)
    for node in list(result):
        for index, source in enumerate(node.sources):
            parent = producer.get(source)
            if parent is None or not reads_slot(parent):
                continue
            latest_write = deadline + parent.latency - 1
            if earliest[node] > latest_write + interval:
                if source not in relays:
                    relays[source] = copy_node(source, "relay." + source)
                    result.append(relays[source])
                node.sources[index] = relays[source].value
    producer = {n.value: n for n in result}
    return topological(result, producer), producer


def reads_slot(node):
    return any(is_input(s) for s in node.sources)


def topological(nodes, producer):
    order = []
    done = set()

    def visit(node):
        if node.value in done:
            return
        for source in node.sources:
            if source in producer:
                visit(producer[source])
        done.add(node.value)
        order.append(node)

    for node in nodes:
        visit(node)
    return order


# ============================================================================
# Modulo scheduling
# ============================================================================

class Annealer:
    """Start times by simulated annealing.

    Every move keeps the difference constraints (data dependence, register
    lifetime of at most one frame, slot deadline, horizon). The cost counts
    unit overflow and, in the second pass, register lifetime.
    """

    def __init__(self, nodes, producer, pipes, interval, horizon, deadline):
        self.nodes = nodes
        self.pipes = pipes
        self.interval = interval
        count = len(nodes)
        self.count = count
        index = {node: i for i, node in enumerate(nodes)}
        self.latency = [node.latency for node in nodes]
        self.rcp = [node.unit == "rcp" for node in nodes]
        self.preds = [[] for _ in range(count)]
        self.succs = [[] for _ in range(count)]
        for node in nodes:
            for source in node.sources:
                if source in producer:
                    parent = index[producer[source]]
                    if parent not in self.preds[index[node]]:
                        self.preds[index[node]].append(parent)
                        self.succs[parent].append(index[node])
        self.high = [horizon - self.latency[i] for i in range(count)]
        for i, node in enumerate(nodes):
            if reads_slot(node):
                self.high[i] = min(self.high[i], deadline)
        self.overflow = None
        self.feasible = self.settle()

    def span(self, i):
        return self.latency[i] - 1 + self.interval

    def settle(self):
        """Earliest times meeting every difference constraint, or False."""
        time = [0] * self.count
        for _ in range(self.count + 2):
            changed = False
            for i in range(self.count):
                for p in self.preds[i]:
                    if time[i] < time[p] + self.latency[p]:
                        time[i] = time[p] + self.latency[p]
                        changed = True
                for c in self.succs[i]:
                    if time[i] < time[c] - self.span(i):
                        time[i] = time[c] - self.span(i)
                        changed = True
            if not changed:
                break
        for _ in range(self.count + 2):
            changed = False
            for i in range(self.count):
                for c in self.succs[i]:
                    if self.high[i] > self.high[c] - self.latency[i]:
                        self.high[i] = self.high[c] - self.latency[i]
                        changed = True
            if not changed:
                break
        self.time = time
        return all(time[i] <= self.high[i] for i in range(self.count))

    def window(self, i):
        time = self.time
        low = 0
        high = self.high[i]
        for p in self.preds[i]:
            low = max(low, time[p] + self.latency[p])
            high = min(high, time[p] + self.span(p))
        for c in self.succs[i]:
            high = min(high, time[c] - self.latency[i])
            low = max(low, time[c] - self.span(i))
        return low, high

    def lifetime(self, i):
        if not self.succs[i]:
            return 0
        return max(self.time[c] for c in self.succs[i]) - self.time[i] - self.latency[i] + 1

    def run(self, rng, steps, weight=0.0):
        pipes = self.pipes
        interval = self.interval
        time = self.time
        fma = [0] * interval
        rcp = [0] * interval
        for i in range(self.count):
            if self.rcp[i]:
                for k in range(RCP_SPACING):
                    rcp[(time[i] + k) % interval] += 1
            else:
                fma[time[i] % interval] += 1

        def excess(load, cap):
            return load - cap if load > cap else 0

        overflow = sum(excess(x, pipes) for x in fma) + sum(excess(x, 1) for x in rcp)
        first, last = 1.5, 0.02
        for step in range(steps):
            if not weight and (overflow == 0 or (step == steps // 2 and overflow > GIVE_UP)):
                break
            temperature = first * (last / first) ** (step / steps)
            i = rng.randrange(self.count)
            low, high = self.window(i)
            if low >= high:
                continue
            new = rng.randint(low, high)
            old = time[i]
            if new == old:
                continue
            delta = 0
            if self.rcp[i]:
                for k in range(RCP_SPACING):
                    r = (old + k) % interval
                    delta -= excess(rcp[r], 1)
                    rcp[r] -= 1
                    delta += excess(rcp[r], 1)
                for k in range(RCP_SPACING):
                    r = (new + k) % interval
                    delta -= excess(rcp[r], 1)
                    rcp[r] += 1
                    delta += excess(rcp[r], 1)
            else:
                a, b = old % interval, new % interval
                if a != b:
                    delta = (excess(fma[a] - 1, pipes) - excess(fma[a], pipes)
                             + excess(fma[b] + 1, pipes) - excess(fma[b], pipes))
                fma[a] -= 1
                fma[b] += 1
            cost = 10.0 * delta
            if weight and delta > 0:
                cost = math.inf
            elif weight:
                touched = [i] + self.preds[i]
                before = sum(self.lifetime(j) for j in touched)
                time[i] = new
                after = sum(self.lifetime(j) for j in touched)
                time[i] = old
                cost += weight * (after - before)
            if cost <= 0 or (cost < math.inf and rng.random() < math.exp(-cost / temperature)):
                time[i] = new
                overflow += delta
            elif self.rcp[i]:
                for k in range(RCP_SPACING):
                    rcp[(new + k) % interval] -= 1
                    rcp[(old + k) % interval] += 1
            else:
                fma[new % interval] -= 1
                fma[old % interval] += 1
        self.overflow = overflow
        return overflow == 0


class Config:
    def __init__(self, pipes):
        self.pipes = pipes
        self.interval = INTERVAL[pipes]


def copy_plans(base, interval, deadline, pipes):
    plans = []
    seen = set()
    for margin in (0, 4, 8, 12, 16, 24, 32, 48):
        nodes, producer = plan_copies(base, interval, deadline, margin)
        names = tuple(sorted(n.value for n in nodes if n.copy))
        if names in seen:
            continue
        seen.add(names)
        if Annealer(nodes, producer, pipes, interval, 3 * interval, deadline).feasible:
            plans.append((nodes, producer))
    return plans


def schedule(base, pipes, slot_targets=SLOT_TARGETS, length_limit=LENGTH_LIMIT):
    """Smallest slot target whose schedule keeps the job within the length limit."""
    config = Config(pipes)
    interval = config.interval
    nodes0, producer0 = fresh_nodes(base)
    config.critical_path = max(earliest_start(nodes0, producer0)[n] + n.latency for n in nodes0)
    rng = random.Random(SEED + pipes)
    config.explored = []

    def attempt(plan, horizon, deadline):
        for _ in range(RESTARTS):
            annealer = Annealer(plan[0], plan[1], pipes, interval, horizon, deadline)
            if annealer.feasible and annealer.run(rng, STEPS):
                return annealer
        return None

    def shortest(plan, low, high, deadline, known):
        found = known
        while low < high:
            middle = (low + high) // 2
            result = attempt(plan, middle, deadline)
            if result is None:
                low = middle + 1
            else:
                found = (middle, result)
                high = middle
        return found

    # input reads stay in the job's first frame
    slot_targets = [target for target in slot_targets if target <= interval]
    if not slot_targets:
        raise ScheduleError("no slot target within the %d-cycle frame" % interval)
    best = None
    for target in slot_targets:
        deadline = target - 1
        found = None
        for plan in copy_plans(base, interval, deadline, pipes):
            result = attempt(plan, length_limit, deadline)
            if result is None:
                continue
            low = max(earliest_start(*plan)[n] + n.latency for n in plan[0])
            horizon, result = shortest(plan, low, length_limit, deadline, (length_limit, result))
            if found is None or horizon < found[0]:
                found = (horizon, result, plan, target)
        config.explored.append((target, found[0] if found else None))
        if found is not None:
            best = found
            break

    if best is None:
        # no slot target keeps the limit: take the shortest job of the last target
        deadline = slot_targets[-1] - 1
        for plan in copy_plans(base, interval, deadline, pipes):
            for horizon in range(length_limit + 1, 3 * interval + 1, 4):
                result = attempt(plan, horizon, deadline)
                if result is not None:
                    found = shortest(plan, horizon - 3, horizon, deadline, (horizon, result))
                    if best is None or found[0] < best[0]:
                        best = (found[0], found[1], plan, slot_targets[-1])
                    break
    if best is None:
        raise ScheduleError("no schedule for FMA_PIPES = %d within three frames" % pipes)

    horizon, annealer, plan, target = best
    annealer.run(rng, STEPS, weight=LIFETIME_WEIGHT)
    if annealer.overflow:
        raise ScheduleError("lifetime pass left a unit overflow")
    nodes = plan[0]
    for node, time in zip(nodes, annealer.time):
        node.time = time
    config.slot_target = target
    config.nodes = sorted(nodes, key=lambda n: (n.time, n.unit, n.value))
    config.copies = sum(1 for n in config.nodes if n.copy)
    config.job_length = max(n.time + n.latency for n in config.nodes)
    config.stages = -(-config.job_length // interval)
    reads = [n.time for n in config.nodes for s in n.sources if is_input(s)]
    config.slot_release = max(reads) + 1 if reads else 1
    return config


def fresh_nodes(base):
    return clone(base)


def clone(nodes):
    copies = []
    producer = {}
    for node in nodes:
        twin = Node(node.unit, node.opcode, node.sources, node.neg_p, node.neg_c,
                    node.value, node.field, node.copy)
        twin.name = node.name
        producer[twin.value] = twin
        copies.append(twin)
    return copies, producer


# ============================================================================
# Working registers
# ============================================================================

def lifetimes(nodes, interval):
    last = {}
    for node in nodes:
        for source in node.sources:
            if not is_input(source) and not is_constant(source):
                last[source] = max(last.get(source, -1), node.time)
    arcs = {}
    for node in nodes:
        if node.value in last:
            write = node.time + node.latency - 1
            if last[node.value] - write > interval or last[node.value] <= write:
                raise ScheduleError("%s lives %d cycles" % (node.value, last[node.value] - write))
            mask = 0
            for time in range(write + 1, last[node.value] + 1):
                mask |= 1 << (time % interval)
            arcs[node.value] = (write + 1, mask)
    return arcs


def max_live(nodes, interval):
    try:
        arcs = lifetimes(nodes, interval)
    except ScheduleError:
        return 1 << 20
    counts = [0] * interval
    for _, mask in arcs.values():
        for residue in range(interval):
            if mask >> residue & 1:
                counts[residue] += 1
    return max(counts) if counts else 0


def port_numbers(node, pipe, swap):
    """Read port of each source of a node placed on a pipe."""
    if node.unit == "rcp":
        return [RCP_PORT]
    ports = list(PORTS_OF[node.opcode])
    if swap:
        first, second = SWAP_OF[node.opcode]
        i, j = ports.index(first), ports.index(second)
        ports[i], ports[j] = ports[j], ports[i]
    return [3 * pipe + PORT_NUMBER[port] for port in ports]


def operand_uses(node, pipe, swap, register):
    return [(port, source_id(source, register))
            for port, source in zip(port_numbers(node, pipe, swap), node.sources)]


def source_id(source, register):
    if is_input(source):
        return (0, int(source[2:]))
    if is_constant(source):
        return (2, constant_value(source))
    return (1, register[source])


def unit_of(node, pipe):
    return RCP_UNIT if node.unit == "rcp" else pipe


class Network:
    """Source sets of the read ports and writer sets of registers and fields."""

    def __init__(self):
        self.ports = defaultdict(Counter)
        self.writers = defaultdict(Counter)

    def contributions(self, node, pipe, swap, register):
        items = [("p", port, source) for port, source in operand_uses(node, pipe, swap, register)]
        unit = unit_of(node, pipe)
        if node.value in register:
            items.append(("w", ("r", register[node.value]), unit))
        if node.field is not None:
            items.append(("w", ("f", node.field), unit))
        return items

    def table(self, kind):
        return self.ports if kind == "p" else self.writers

    def add(self, items, sign=1):
        for kind, key, member in items:
            counter = self.table(kind)[key]
            counter[member] += sign
            if counter[member] == 0:
                del counter[member]

    def delta(self, items):
        seen = set()
        cost = 0
        for kind, key, member in items:
            if (kind, key, member) in seen:
                continue
            seen.add((kind, key, member))
            if member not in self.table(kind)[key]:
                cost += 1
        return cost

    def cost(self):
        ports = sum(len(c) for c in self.ports.values())
        writers = sum(max(len(c) - 1, 0) for c in self.writers.values())
        return ports + writers


def placements(group, pipes):
    for chosen in itertools.permutations(range(pipes), len(group)):
        options = [(False, True) if n.opcode in SWAP_OF else (False,) for n in group]
        for swaps in itertools.product(*options):
            yield chosen, swaps


def optimise_ports(config, register):
    interval = config.interval
    groups = defaultdict(list)
    for node in config.nodes:
        if node.unit == "fma":
            groups[node.time % interval].append(node)
    network = Network()
    for residue in sorted(groups):
        for pipe, node in enumerate(groups[residue]):
            if node.pipe is None:
                node.pipe = pipe
            network.add(network.contributions(node, node.pipe, node.swap, register))
    for node in config.nodes:
        if node.unit == "rcp":
            network.add(network.contributions(node, 0, False, register))
    for _ in range(30):
        changed = False
        for residue in sorted(groups):
            group = groups[residue]
            for node in group:
                network.add(network.contributions(node, node.pipe, node.swap, register), -1)
            current = (tuple(n.pipe for n in group), tuple(n.swap for n in group))
            best = None
            for chosen, swaps in placements(group, config.pipes):
                items = []
                for node, pipe, swap in zip(group, chosen, swaps):
                    items += network.contributions(node, pipe, swap, register)
                score = (network.delta(items), (chosen, swaps) != current)
                if best is None or score < best[0]:
                    best = (score, chosen, swaps)
            _, chosen, swaps = best
            if (chosen, swaps) != current:
                changed = True
            for node, pipe, swap in zip(group, chosen, swaps):
                node.pipe = pipe
                node.swap = swap
                network.add(network.contributions(node, pipe, swap, register))
        if not changed:
            break
    return network


def allocate(config, arcs, steer=False):
    """Circular-arc first fit; with steer, prefer registers the reading ports already select."""
    producers = {n.value: n for n in config.nodes}
    readers = defaultdict(list)
    for node in config.nodes if steer else ():
        pipe = node.pipe if node.unit == "fma" else 0
        for port, source in zip(port_numbers(node, pipe, node.swap), node.sources):
            readers[source].append(port)
    occupancy = []
    register = {}
    port_sources = defaultdict(set)
    writers = defaultdict(set)
    for name in sorted(arcs, key=lambda name: (arcs[name][0], name)):
        mask = arcs[name][1]
        unit = unit_of(producers[name], producers[name].pipe)
        free = [r for r, used in enumerate(occupancy) if not used & mask]
        if not free:
            occupancy.append(0)
            free = [len(occupancy) - 1]
        choice = free[0]
        if steer:
            def cost(candidate):
                added = sum(1 for port in set(readers[name]) if candidate not in port_sources[port])
                return added + (unit not in writers[candidate])
            choice = min(free, key=lambda candidate: (cost(candidate), candidate))
        occupancy[choice] |= mask
        register[name] = choice
        writers[choice].add(unit)
        for port in readers[name]:
            port_sources[port].add(choice)
    return register, len(occupancy)


def assign(config):
    arcs = lifetimes(config.nodes, config.interval)
    config.max_live = max_live(config.nodes, config.interval)
    register, count = allocate(config, arcs)
    network = optimise_ports(config, register)
    best = (count, network.cost(), register, [(n.pipe, n.swap) for n in config.nodes])
    for _ in range(4):
        register, count = allocate(config, arcs, steer=True)
        network = optimise_ports(config, register)
        score = (count, network.cost())
        if score < best[:2]:
            best = (count, network.cost(), register, [(n.pipe, n.swap) for n in config.nodes])
    count, _, register, layout = best
    for node, (pipe, swap) in zip(config.nodes, layout):
        node.pipe = pipe
        node.swap = swap
    config.register = register
    config.work_registers = count
    if count > 1 << WORK_BITS:
        raise ScheduleError("%d working registers do not fit the table" % count)
    build_tables(config)


# ============================================================================
# Tables
# ============================================================================

def build_tables(config):
    interval = config.interval
    register = config.register
    sources = defaultdict(set)
    for node in config.nodes:
        pipe = node.pipe if node.unit == "fma" else 0
        for port, source in operand_uses(node, pipe, node.swap, register):
            sources[port].add(source)
    config.port_lists = {}
    for port in range(PORTS):
        items = sorted(sources.get(port, ()))
        if len(items) > 1 << SELECT_BITS:
            raise ScheduleError("port %d has %d sources" % (port, len(items)))
        config.port_lists[port] = items
    index = {port: {s: i for i, s in enumerate(items)} for port, items in config.port_lists.items()}

    config.fma_rows = {}
    config.rcp_rows = {}
    config.write_rows = {}
    register_writers = defaultdict(int)
    field_writers = defaultdict(int)
    for node in config.nodes:
        residue = node.time % interval
        stage = node.time // interval
        pipe = node.pipe if node.unit == "fma" else 0
        selects = {}
        for port, source in operand_uses(node, pipe, node.swap, register):
            selects[port] = index[port][source]
        if node.unit == "fma":
            neg_p, neg_c = node.neg_p, node.neg_c
            if node.swap and node.opcode == "ADD":
                neg_p, neg_c = neg_c, neg_p
            key = (residue, node.pipe)
            if key in config.fma_rows:
                raise ScheduleError("pipe %d issued twice in cycle %d" % (node.pipe, residue))
            config.fma_rows[key] = (1, stage, FMA_OPCODES[node.opcode], neg_p, neg_c,
                                    selects.get(3 * pipe, 0), selects.get(3 * pipe + 1, 0),
                                    selects.get(3 * pipe + 2, 0))
        else:
            if residue in config.rcp_rows:
                raise ScheduleError("RCP issued twice in cycle %d" % residue)
            config.rcp_rows[residue] = (1, stage, RCP_OPCODES[node.opcode], selects[RCP_PORT])
        unit = unit_of(node, pipe)
        write = node.time + node.latency - 1
        has_register = node.value in register
        work = register.get(node.value, 0)
        field = node.field if node.field is not None else 0
        config.write_rows[(write % interval, unit)] = (
            int(has_register), work, int(node.field is not None), field, write // interval)
        if has_register:
            register_writers[work] |= 1 << unit
        if node.field is not None:
            field_writers[node.field] |= 1 << unit
    config.register_writers = dict(register_writers)
    config.field_writers = dict(field_writers)
    config.fma_demand = Counter(n.time for n in config.nodes if n.unit == "fma")
    config.rcp_demand = {}
    for node in config.nodes:
        if node.unit == "rcp":
            for offset in range(RCP_SPACING):
                config.rcp_demand[node.time + offset] = 1
    config.mux_inputs = {port: len(items) for port, items in config.port_lists.items()}


# ============================================================================
# Package writer
# ============================================================================

def sized(bits, value):
    return "%d'd%d" % (bits, value)


def struct(widths, values):
    return "'{" + ", ".join(sized(w, v) for w, v in zip(widths, values)) + "}"


FMA_ROW_WIDTHS = (1, 2, 3, 1, 1, SELECT_BITS, SELECT_BITS, SELECT_BITS)
RCP_ROW_WIDTHS = (1, 2, 1, SELECT_BITS)
WRITE_ROW_WIDTHS = (1, WORK_BITS, 1, 3, 2)


def source_literal(source):
    kind, value = source
    name = ("SOURCE_INPUT", "SOURCE_WORK", "SOURCE_CONSTANT")[kind]
    if kind == 2:
        return "'{%s, 32'h%08x}" % (name, value)
    return "'{%s, 32'd%d}" % (name, value)


def scalar_function(lines, name, configs, attribute):
    lines.append("  function automatic int %s(int pipes);" % name)
    lines.append("    case (pipes)")
    for config in configs:
        lines.append("      %d:       return %d;" % (config.pipes, getattr(config, attribute)))
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def write_package(configs, path):
    out = []
    rule = "// " + "=" * 76
    out += [rule, "// miu_schedule_pkg.sv  tile schedule, generated by model/schedule.py", rule, ""]
    out.append("package miu_schedule_pkg;")
    out.append("")
    section(out, "Encodings")
    out += [
        "  localparam int UNITS       = %d;" % UNITS,
        "  localparam int RCP_UNIT    = %d;" % RCP_UNIT,
        "  localparam int PORTS       = %d;" % PORTS,
        "  localparam int RCP_PORT    = %d;" % RCP_PORT,
        "  localparam int FIELDS      = %d;" % len(FIELDS),
        "  localparam int SELECT_BITS = %d;" % SELECT_BITS,
        "  localparam int WORK_BITS   = %d;" % WORK_BITS,
        "",
    ]
    for index, (name, lsb, width) in enumerate(FIELDS):
        out.append("  localparam int FIELD_%-6s = %d;" % (name.upper(), index))
    out.append("")
    out += [
        "  typedef enum logic [1:0] {",
        "    SOURCE_INPUT,",
        "    SOURCE_WORK,",
        "    SOURCE_CONSTANT",
        "  } source_kind_t;",
        "",
        "  typedef struct packed {",
        "    source_kind_t kind;",
        "    logic [31:0]  value;",
        "  } source_t;",
        "",
        "  typedef struct packed {",
        "    logic                   valid;",
        "    logic [1:0]             stage;",
        "    logic [2:0]             opcode;",
        "    logic                   neg_p;",
        "    logic                   neg_c;",
        "    logic [SELECT_BITS-1:0] select_a;",
        "    logic [SELECT_BITS-1:0] select_b;",
        "    logic [SELECT_BITS-1:0] select_c;",
        "  } fma_issue_t;",
        "",
        "  typedef struct packed {",
        "    logic                   valid;",
        "    logic [1:0]             stage;",
        "    logic                   rsqrt;",
        "    logic [SELECT_BITS-1:0] select_x;",
        "  } rcp_issue_t;",
        "",
        "  typedef struct packed {",
        "    logic                 work_valid;",
        "    logic [WORK_BITS-1:0] work_index;",
        "    logic                 field_valid;",
        "    logic [2:0]           field;",
        "    logic [1:0]           stage;",
        "  } unit_write_t;",
        "",
    ]
    section(out, "Frame figures")
    scalar_function(out, "initiation_interval", configs, "interval")
    scalar_function(out, "stage_count", configs, "stages")
    scalar_function(out, "slot_release", configs, "slot_release")
    scalar_function(out, "job_length", configs, "job_length")
    scalar_function(out, "work_registers", configs, "work_registers")

    section(out, "Issue tables")
    out.append("  function automatic fma_issue_t fma_issue(int pipes, int cycle, int pipe);")
    out.append("    case ({pipes[1:0], cycle[%d:0], pipe[1:0]})" % (CYCLE_BITS - 1))
    for config in configs:
        for (residue, pipe), row in sorted(config.fma_rows.items()):
            out.append("      {2'd%d, %s, 2'd%d}: return %s;" % (
                config.pipes, sized(CYCLE_BITS, residue), pipe, struct(FMA_ROW_WIDTHS, row)))
    out += ["      default: return '0;", "    endcase", "  endfunction", ""]

    out.append("  function automatic rcp_issue_t rcp_issue(int pipes, int cycle);")
    out.append("    case ({pipes[1:0], cycle[%d:0]})" % (CYCLE_BITS - 1))
    for config in configs:
        for residue, row in sorted(config.rcp_rows.items()):
            out.append("      {2'd%d, %s}: return %s;" % (
                config.pipes, sized(CYCLE_BITS, residue), struct(RCP_ROW_WIDTHS, row)))
    out += ["      default: return '0;", "    endcase", "  endfunction", ""]

    section(out, "Write tables")
    out.append("  function automatic unit_write_t unit_write(int pipes, int cycle, int unit);")
    out.append("    case ({pipes[1:0], cycle[%d:0], unit[1:0]})" % (CYCLE_BITS - 1))
    for config in configs:
        for (residue, unit), row in sorted(config.write_rows.items()):
            out.append("      {2'd%d, %s, 2'd%d}: return %s;" % (
                config.pipes, sized(CYCLE_BITS, residue), unit, struct(WRITE_ROW_WIDTHS, row)))
    out += ["      default: return '0;", "    endcase", "  endfunction", ""]

    out.append("  function automatic logic [UNITS-1:0] register_writers(int pipes, int index);")
    out.append("    case ({pipes[1:0], index[%d:0]})" % (WORK_BITS - 1))
    for config in configs:
        for work, mask in sorted(config.register_writers.items()):
            out.append("      {2'd%d, %s}: return 4'b%s;" % (config.pipes, sized(WORK_BITS, work),
                                                           format(mask, "04b")))
    out += ["      default: return '0;", "    endcase", "  endfunction", ""]

    out.append("  function automatic logic [UNITS-1:0] field_writers(int pipes, int field);")
    out.append("    case ({pipes[1:0], field[2:0]})")
    for config in configs:
        for field, mask in sorted(config.field_writers.items()):
            out.append("      {2'd%d, 3'd%d}: return 4'b%s;" % (config.pipes, field, format(mask, "04b")))
    out += ["      default: return '0;", "    endcase", "  endfunction", ""]

    section(out, "Read port sources")
    out.append("  function automatic int port_sources(int pipes, int port);")
    out.append("    case ({pipes[1:0], port[3:0]})")
    for config in configs:
        for port in range(PORTS):
            if config.port_lists[port]:
                out.append("      {2'd%d, 4'd%d}: return %d;" % (config.pipes, port,
                                                               len(config.port_lists[port])))
    out += ["      default: return 0;", "    endcase", "  endfunction", ""]

    out.append("  function automatic source_t port_source(int pipes, int port, int index);")
    out.append("    case ({pipes[1:0], port[3:0], index[%d:0]})" % (SELECT_BITS - 1))
    for config in configs:
        for port in range(PORTS):
            for position, source in enumerate(config.port_lists[port]):
                out.append("      {2'd%d, 4'd%d, %s}: return %s;" % (
                    config.pipes, port, sized(SELECT_BITS, position), source_literal(source)))
    out += ["      default: return '0;", "    endcase", "  endfunction", ""]

    section(out, "Unit demand per job cycle")
    out.append("  function automatic int fma_demand(int pipes, int job_cycle);")
    out.append("    case ({pipes[1:0], job_cycle[%d:0]})" % (CYCLE_BITS - 1))
    for config in configs:
        for cycle, count in sorted(config.fma_demand.items()):
            out.append("      {2'd%d, %s}: return %d;" % (config.pipes, sized(CYCLE_BITS, cycle), count))
    out += ["      default: return 0;", "    endcase", "  endfunction", ""]

    out.append("  function automatic int rcp_demand(int pipes, int job_cycle);")
    out.append("    case ({pipes[1:0], job_cycle[%d:0]})" % (CYCLE_BITS - 1))
    for config in configs:
        for cycle, count in sorted(config.rcp_demand.items()):
            out.append("      {2'd%d, %s}: return %d;" % (config.pipes, sized(CYCLE_BITS, cycle), count))
    out += ["      default: return 0;", "    endcase", "  endfunction", ""]

    section(out, "Helpers")
    out += [
        "  function automatic int index_bits(int count);",
        "    int bits;",
        "    bits = 1;",
        "    while ((1 << bits) < count) bits++;",
        "    return bits;",
        "  endfunction",
        "",
        "  function automatic int lowest_unit(logic [UNITS-1:0] mask);",
        "    for (int unit = UNITS - 1; unit >= 0; unit--) begin",
        "      if (mask[unit]) lowest_unit = unit;",
        "    end",
        "  endfunction",
        "",
        "endpackage",
    ]
    text = "\n".join(out) + "\n"
    with open(path, "w") as handle:
        handle.write(text)


def section(lines, title):
    lines.append("  // " + "=" * 74)
    lines.append("  // " + title)
    lines.append("  // " + "=" * 74)
    lines.append("")


# ============================================================================
# Package reader
# ============================================================================

NUMBER = r"(\d+)'([dbh])([0-9a-fA-F_]+)"


def number(match):
    base = {"d": 10, "b": 2, "h": 16}[match[1]]
    return int(match[2].replace("_", ""), base)


def numbers(text):
    return [number(m) for m in re.findall(NUMBER, text)]


class Table:
    def __init__(self, pipes):
        self.pipes = pipes
        self.scalars = {}
        self.fma_rows = {}
        self.rcp_rows = {}
        self.write_rows = {}
        self.port_counts = {}
        self.port_lists = defaultdict(dict)
        self.fma_demand = {}
        self.rcp_demand = {}


def read_package(path):
    if not os.path.isfile(path):
        raise ScheduleError("%s: no such file" % path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    tables = {}
    function = None
    seen = set()

    def table(pipes):
        return tables.setdefault(pipes, Table(pipes))

    def unique(key, line_number):
        if key in seen:
            raise ScheduleError("line %d: entry repeated %s" % (line_number, key))
        seen.add(key)

    fixed = re.compile(r"^\s*(//.*|package miu_schedule_pkg;|endpackage|endfunction|endcase|"
                       r"default: return '?0;|case \(.*\)|localparam int \w+\s*= \d+;|"
                       r"typedef (enum logic \[1:0\] \{|struct packed \{)|"
                       r"SOURCE_\w+,?|\} \w+_t;|(source_kind_t|logic( \[[\w-]+:0\])?)\s+\w+;|"
                       r"int bits;|bits = 1;|while \(\(1 << bits\) < count\) bits\+\+;|return bits;|"
                       r"for \(int unit = UNITS - 1; unit >= 0; unit--\) begin|"
                       r"if \(mask\[unit\]\) lowest_unit = unit;|end|)$")
    header = re.compile(r"^\s*function automatic [\w\[\]: -]+ (\w+)\(.*\);$")
    for line_number, line in enumerate(lines, 1):
        match = header.match(line)
        if match:
            function = match[1]
            continue
        scalar = re.match(r"^\s*(\d):\s+return (\d+);$", line)
        if scalar:
            table(int(scalar[1])).scalars[function] = int(scalar[2])
            unique((function, scalar[1]), line_number)
            continue
        entry = re.match(r"^\s*\{(.*?)\}: return (.*);$", line)
        if entry:
            key = numbers(entry[1])
            body = entry[2]
            unique((function, tuple(key)), line_number)
            current = table(key[0])
            if function == "fma_issue":
                current.fma_rows[(key[1], key[2])] = numbers(body)
            elif function == "rcp_issue":
                current.rcp_rows[key[1]] = numbers(body)
            elif function == "unit_write":
                current.write_rows[(key[1], key[2])] = numbers(body)
            elif function in ("register_writers", "field_writers"):
                pass
            elif function == "port_sources":
                current.port_counts[key[1]] = int(body)
            elif function == "port_source":
                kind = re.match(r"'\{SOURCE_(INPUT|WORK|CONSTANT), (.*)\}$", body)
                if not kind:
                    raise ScheduleError("line %d: unparsed source %s" % (line_number, body))
                code = ("INPUT", "WORK", "CONSTANT").index(kind[1])
                current.port_lists[key[1]][key[2]] = (code, numbers(kind[2])[0])
            elif function == "fma_demand":
                current.fma_demand[key[1]] = int(body)
            elif function == "rcp_demand":
                current.rcp_demand[key[1]] = int(body)
            else:
                raise ScheduleError("line %d: entry outside a table" % line_number)
            continue
        if fixed.match(line):
            continue
        raise ScheduleError("line %d: unparsed: %s" % (line_number, line.strip()))
    if not tables:
        raise ScheduleError("%s: no schedule tables" % path)
    for current in tables.values():
        for name in ("initiation_interval", "stage_count", "slot_release", "job_length",
                     "work_registers"):
            if name not in current.scalars:
                raise ScheduleError("FMA_PIPES = %d: %s missing" % (current.pipes, name))
    return tables


# ============================================================================
# Table check
# ============================================================================

class Expressions:
    """Hash-consed symbolic values; exact copies fold to their operand."""

    def __init__(self):
        self.ids = {}

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def constant(self, value):
        return self.intern(("k", value))

    def input(self, word, job):
        return self.intern(("in", word, job))

    def fma(self, opcode, neg_p, neg_c, a, b, c):
        one = self.constant(ONE)
        negative_zero = self.constant(NEGATIVE_ZERO)
        zero = self.constant(0)
        if opcode == "MUL" and not neg_p:
            if b == one:
                return a
            if a == one:
                return b
        if opcode == "ADD" and not neg_p and ((c == negative_zero and not neg_c) or
                                               (c == zero and neg_c)):
            return a
        if opcode in ("FMA", "MUL"):
            a, b = sorted((a, b))
        if opcode in ("MIN", "MAX"):
            a, b = sorted((a, b))
        if opcode == "ADD":
            (neg_p, a), (neg_c, c) = sorted(((neg_p, a), (neg_c, c)))
        if opcode == "MUL":
            c, neg_c = None, 0
        if opcode == "ADD":
            b = None
        if opcode in ("MIN", "MAX", "CMPLE"):
            c, neg_p, neg_c = None, 0, 0
        return self.intern((opcode, neg_p, neg_c, a, b, c))

    def rcp(self, opcode, x):
        return self.intern((opcode, x))


def graph_expressions(nodes, expressions, job):
    value = {}
    outputs = {}
    for node in nodes:
        operands = []
        for source in node.sources:
            if is_input(source):
                operands.append(expressions.input(int(source[2:]), job))
            elif is_constant(source):
                operands.append(expressions.constant(constant_value(source)))
            else:
                operands.append(value[source])
        if node.unit == "rcp":
            result = expressions.rcp(node.opcode, operands[0])
        else:
            by_port = dict(zip(PORTS_OF[node.opcode], operands))
            result = expressions.fma(node.opcode, node.neg_p, node.neg_c,
                                     by_port.get("a"), by_port.get("b"), by_port.get("c"))
        value[node.value] = result
        if node.field is not None:
            outputs[node.field] = result
    return outputs


def check_table(current, base):
    errors = []
    pipes = current.pipes
    interval = current.scalars["initiation_interval"]
    stages = current.scalars["stage_count"]
    release = current.scalars["slot_release"]
    length = current.scalars["job_length"]
    registers = current.scalars["work_registers"]
    fma_names = {v: k for k, v in FMA_OPCODES.items()}
    rcp_names = {v: k for k, v in RCP_OPCODES.items()}

    if interval != INTERVAL.get(pipes):
        errors.append("initiation interval %d" % interval)
    if not (stages - 1) * interval < length <= stages * interval:
        errors.append("job length %d does not fit %d stages" % (length, stages))
    if not 1 <= release <= interval:
        errors.append("slot release %d outside the first frame" % release)

    for port, count in current.port_counts.items():
        if sorted(current.port_lists[port]) != list(range(count)):
            errors.append("port %d source list does not match its count %d" % (port, count))
    for (cycle, pipe), row in current.fma_rows.items():
        if cycle >= interval or pipe >= pipes:
            errors.append("FMA row outside the frame: cycle %d pipe %d" % (cycle, pipe))
    for cycle in current.rcp_rows:
        if cycle >= interval:
            errors.append("RCP row outside the frame: cycle %d" % cycle)
        for other in current.rcp_rows:
            if other != cycle and (other - cycle) % interval < RCP_SPACING:
                errors.append("RCP issued in cycles %d and %d" % (cycle, other))

    demand = Counter()
    rcp_busy = {}
    for (cycle, pipe), row in current.fma_rows.items():
        if row[0]:
            demand[row[1] * interval + cycle] += 1
    for cycle, row in current.rcp_rows.items():
        if row[0]:
            for offset in range(RCP_SPACING):
                rcp_busy[row[1] * interval + cycle + offset] = 1
    if dict(demand) != current.fma_demand:
        errors.append("FMA demand table does not match the issue table")
    if rcp_busy != current.rcp_demand:
        errors.append("RCP demand table does not match the issue table")
    for residue in range(interval):
        load = sum(current.fma_demand.get(s * interval + residue, 0) for s in range(stages))
        if load > pipes:
            errors.append("cycle %d asks for %d FMA pipes" % (residue, load))
        busy = sum(current.rcp_demand.get(s * interval + residue, 0) for s in range(stages))
        if busy > 1:
            errors.append("cycle %d asks for the RCP unit %d times" % (residue, busy))

    expressions = Expressions()
    jobs = stages + 2
    expected = [graph_expressions(base, expressions, job) for job in range(jobs)]
    work = {}
    fields = {}
    completed = set()
    flight = defaultdict(dict)

    def operand(port, select, job, job_cycle):
        source = current.port_lists[port].get(select)
        if source is None:
            errors.append("port %d select %d has no source" % (port, select))
            return None
        kind, value = source
        if kind == 0:
            if job_cycle >= release:
                errors.append("job cycle %d reads input word %d after the slot is released"
                              % (job_cycle, value))
            return expressions.input(value, job)
        if kind == 2:
            return expressions.constant(value)
        if value >= registers:
            errors.append("working register %d beyond %d" % (value, registers))
        if value not in work:
            errors.append("job cycle %d reads working register %d before any write"
                          % (job_cycle, value))
            return expressions.intern(("undefined", value))
        held, owner = work[value]
        if owner != job:
            errors.append("job cycle %d reads working register %d while it holds a value of "
                          "another job (started %+d frames apart)" % (job_cycle, value, owner - job))
        return held

    for time in range((jobs + stages) * interval):
        cycle = time % interval
        frame = time // interval
        for pipe in range(pipes):
            row = current.fma_rows.get((cycle, pipe))
            if not row or not row[0]:
                continue
            valid, stage, opcode, neg_p, neg_c, sel_a, sel_b, sel_c = row
            job = frame - stage
            if not 0 <= job < jobs:
                continue
            job_cycle = time - job * interval
            name = fma_names.get(opcode)
            if name is None:
                errors.append("unknown FMA opcode %d" % opcode)
                continue
            ports = PORTS_OF[name]
            a = operand(3 * pipe, sel_a, job, job_cycle) if "a" in ports else None
            b = operand(3 * pipe + 1, sel_b, job, job_cycle) if "b" in ports else None
            c = operand(3 * pipe + 2, sel_c, job, job_cycle) if "c" in ports else None
            flight[pipe][time + FMA_LATENCY - 1] = (expressions.fma(name, neg_p, neg_c, a, b, c), job)
        row = current.rcp_rows.get(cycle)
        if row and row[0]:
            valid, stage, rsqrt, select = row
            job = frame - stage
            if 0 <= job < jobs:
                x = operand(RCP_PORT, select, job, time - job * interval)
                flight[RCP_UNIT][time + RCP_LATENCY - 1] = (expressions.rcp(rcp_names[rsqrt], x), job)
        written = {}
        for unit in list(range(pipes)) + [RCP_UNIT]:
            row = current.write_rows.get((cycle, unit))
            result = flight[unit].pop(time, None)
            if not row:
                if result is not None:
                    errors.append("cycle %d: result of unit %d is not written" % (time, unit))
                continue
            work_valid, index, field_valid, field, stage = row
            job = frame - stage
            if not 0 <= job < jobs:
                continue
            if result is None:
                errors.append("cycle %d: unit %d writes with no operation in flight" % (time, unit))
                continue
            value, issued = result
            if issued != job:
                errors.append("cycle %d: unit %d write stage names job %d, issued by job %d"
                              % (time, unit, job, issued))
            if work_valid:
                if index in written:
                    errors.append("cycle %d: working register %d written twice" % (time, index))
                written[index] = (value, job)
            if field_valid:
                if (job, field) in fields or job in completed:
                    errors.append("job %d: result field %d written twice or late" % (job, field))
                fields[(job, field)] = value
        work.update(written)
        for job in range(jobs):
            if time == job * interval + length - 1:
                completed.add(job)
                for field, value in expected[job].items():
                    if fields.get((job, field)) != value:
                        errors.append("job %d: result field %s is wrong" % (job, FIELDS[field][0]))
    return sorted(set(errors))


# ============================================================================
# Report
# ============================================================================

def report(configs):
    print("%-28s" % "FMA_PIPES" + "".join("%12d" % c.pipes for c in configs))
    rows = [
        ("initiation interval", lambda c: c.interval),
        ("stages", lambda c: c.stages),
        ("FMA-pipe operations", lambda c: sum(1 for n in c.nodes if n.unit == "fma")),
        ("of which copies", lambda c: c.copies),
        ("RCP-unit operations", lambda c: sum(1 for n in c.nodes if n.unit == "rcp")),
        ("FMA slot use (%)", lambda c: "%.1f" % (100.0 * sum(1 for n in c.nodes if n.unit == "fma")
                                                 / (c.pipes * c.interval))),
        ("critical path (cycles)", lambda c: c.critical_path),
        ("slot time SLOT_RELEASE", lambda c: c.slot_release),
        ("slot refill window", lambda c: SLOTS * c.interval - c.slot_release),
        ("job length JOB_LENGTH", lambda c: c.job_length),
        ("latency, 38 + JOB_LENGTH", lambda c: 38 + c.job_length),
        ("frames per job", lambda c: "%.2f" % c.frames_per_job),
        ("jobs per 1000 cycles, tile", lambda c: "%.3f" % c.tile_rate),
        ("jobs per 1000 cycles, 12", lambda c: "%.1f" % (TILES * c.tile_rate)),
        ("working registers", lambda c: c.work_registers),
        ("live values, maximum", lambda c: c.max_live),
    ]
    for title, value in rows:
        print("%-28s" % title + "".join("%12s" % value(c) for c in configs))
    print()
    names = ["fma%d.%s" % (p, k) for p in range(3) for k in "abc"] + ["rcp.x"]
    print("%-28s" % "mux inputs per port" + "".join("%12d" % c.pipes for c in configs))
    for port, name in enumerate(names):
        if any(c.port_lists[port] for c in configs):
            print("  %-26s" % name + "".join("%12s" % (c.mux_inputs[port] if c.port_lists[port] else "-")
                                           for c in configs))
    print("  %-26s" % "total" + "".join("%12d" % sum(c.mux_inputs.values()) for c in configs))
    print()
    for config in configs:
        tried = ", ".join("%d: %s" % (target, "JOB_LENGTH %d" % length if length else
                                      "over %d" % LENGTH_LIMIT)
                          for target, length in config.explored)
        print("FMA_PIPES = %d slot targets tried (%s)" % (config.pipes, tried))
        if config.job_length > LENGTH_LIMIT:
            print("FMA_PIPES = %d: JOB_LENGTH %d exceeds the latency budget of %d"
                  % (config.pipes, config.job_length, LENGTH_LIMIT))
        if config.stages > 2:
            print("FMA_PIPES = %d: a job spans %d frames, and two result entries allow one "
                  "job per %.2f frames" % (config.pipes, config.stages, config.frames_per_job))


def rates(config, jobs=64):
    """Steady-state job starts under the start rule and the result-entry reservation."""
    interval = config.interval
    length = config.job_length
    starts = [0]
    for index in range(1, jobs):
        previous = starts[-1]
        free = 0
        if index >= RESULT_ENTRIES:
            free = starts[index - RESULT_ENTRIES] + length + ENTRY_TURNAROUND
        done = previous + length - 1
        decision = None
        frame = 1
        while previous + frame * interval - 1 <= done:
            if previous + frame * interval - 1 >= free:
                decision = previous + frame * interval - 1
                break
            frame += 1
        if decision is None:
            decision = max(done, free)
        starts.append(decision + 1)

    # Measure over whole periods of the start intervals in the second half,
    # since with three frames a job the intervals alternate.
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])][jobs // 2:]
    period = next((p for p in range(1, len(gaps) // 2 + 1)
                   if all(gaps[i] == gaps[i + p] for i in range(len(gaps) - p))), None)
    if period is None:
        raise ScheduleError("FMA_PIPES = %d: job starts reach no steady period" % config.pipes)
    count = len(gaps) // period * period
    span = sum(gaps[-count:])
    config.frames_per_job = span / count / interval
    config.tile_rate = 1000.0 * count / span


# ============================================================================
# Main
# ============================================================================

def load_model_graph():
    sys.path.insert(0, ROOT)
    from model import graph
    return graph.OPS


def build(ops, pipes_list, slot_targets=SLOT_TARGETS):
    base, _ = load_graph(ops)
    configs = []
    for pipes in pipes_list:
        config = schedule(base, pipes, slot_targets)
        assign(config)
        rates(config)
        configs.append(config)
    return base, configs


def main(argv=None):
    parser = argparse.ArgumentParser(description="Modulo schedule of the tile operation graph.")
    parser.add_argument("--pipes", type=int, choices=sorted(INTERVAL), action="append",
                        help="FMA pipes per tile (repeatable, default 2 and 3)")
    parser.add_argument("--out", help="write the SystemVerilog package here")
    parser.add_argument("--check", nargs="?", const=PACKAGE, metavar="FILE",
                        help="verify a written package against the graph")
    parser.add_argument("--slot-target", type=int, action="append",
                        help="slot release targets to try in order (default %s)"
                        % " ".join(str(t) for t in SLOT_TARGETS))
    args = parser.parse_args(argv)
    try:
        ops = load_model_graph()
        if args.check:
            base, _ = load_graph(ops)
            tables = read_package(args.check)
            wanted = args.pipes or sorted(tables)
            failed = False
            for pipes in wanted:
                if pipes not in tables:
                    print("FAIL FMA_PIPES = %d: no table in %s" % (pipes, args.check))
                    failed = True
                    continue
                errors = check_table(tables[pipes], base)
                for error in errors:
                    print("FAIL FMA_PIPES = %d: %s" % (pipes, error))
                if errors:
                    failed = True
                else:
                    print("PASS FMA_PIPES = %d: %s" % (pipes, os.path.relpath(args.check)))
            return 1 if failed else 0
        pipes_list = args.pipes or sorted(INTERVAL)
        base, configs = build(ops, pipes_list, tuple(args.slot_target or SLOT_TARGETS))
        report(configs)
        if args.out:
            if 2 not in pipes_list:
                raise ScheduleError("the package must hold the default FMA_PIPES = 2")
            write_package(configs, args.out)
        return 0
    except ScheduleError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
