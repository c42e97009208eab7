#!/usr/bin/env python3
# ============================================================================
# pipe_map.py  FMA pipe of each graph operation in the schedule
# ============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import graph  # noqa: E402
from model import schedule  # noqa: E402


def fma_pipes(pipes=2, path=schedule.PACKAGE):
    """Graph operation name to the FMA pipe that the package issues it on.

    One job is played through the issue and write tables, and each issue is
    named after the graph value whose expression it computes. Copies fold to
    their operand, so they name no operation."""
    tables = schedule.read_package(path)
    if pipes not in tables:
        raise schedule.ScheduleError('%s: no table for FMA_PIPES = %d' % (path, pipes))
    table = tables[pipes]
    base, _ = schedule.load_graph(graph.OPS)
    expressions = schedule.Expressions()

    # expression of every graph value
    value = {}
    name_of = {}
    for node in base:
        operands = []
        for source in node.sources:
            if schedule.is_input(source):
                operands.append(expressions.input(int(source[2:]), 0))
            elif schedule.is_constant(source):
                operands.append(expressions.constant(schedule.constant_value(source)))
            else:
                operands.append(value[source])
        if node.unit == 'rcp':
            result = expressions.rcp(node.opcode, operands[0])
        else:
            ports = dict(zip(schedule.PORTS_OF[node.opcode], operands))
            result = expressions.fma(node.opcode, node.neg_p, node.neg_c,
                                     ports.get('a'), ports.get('b'), ports.get('c'))
        value[node.value] = result
        if node.unit == 'fma':
            name_of.setdefault(result, node.name)

    # issues of job 0
    interval = table.scalars['initiation_interval']
    stages = table.scalars['stage_count']
    opcodes = {code: name for name, code in schedule.FMA_OPCODES.items()}
    work = {}
    flight = {unit: {} for unit in list(range(pipes)) + [schedule.RCP_UNIT]}
    found = {}

    def operand(port, select):
        kind, number = table.port_lists[port][select]
        if kind == 0:
            return expressions.input(number, 0)
        if kind == 2:
            return expressions.constant(number)
        if number not in work:
            raise schedule.ScheduleError('working register %d read before any write' % number)
        return work[number]

    for time in range(stages * interval + schedule.RCP_LATENCY):
        cycle = time % interval
        frame = time // interval
        for pipe in range(pipes):
            row = table.fma_rows.get((cycle, pipe))
            if not row or not row[0] or frame != row[1]:
                continue
            _, _, opcode, neg_p, neg_c, select_a, select_b, select_c = row
            name = opcodes[opcode]
            ports = schedule.PORTS_OF[name]
            a = operand(3 * pipe, select_a) if 'a' in ports else None
            b = operand(3 * pipe + 1, select_b) if 'b' in ports else None
            c = operand(3 * pipe + 2, select_c) if 'c' in ports else None
            result = expressions.fma(name, neg_p, neg_c, a, b, c)
            flight[pipe][time + schedule.FMA_LATENCY - 1] = result
            if result in name_of:
                found[name_of[result]] = pipe
        row = table.rcp_rows.get(cycle)
        if row and row[0] and frame == row[1]:
            x = operand(schedule.RCP_PORT, row[3])
            rcp = ('RCP', 'RSQRT')[row[2]]
            flight[schedule.RCP_UNIT][time + schedule.RCP_LATENCY - 1] = expressions.rcp(rcp, x)
        for unit in flight:
            row = table.write_rows.get((cycle, unit))
            result = flight[unit].pop(time, None)
            if row and row[0] and result is not None and frame == row[4]:
                work[row[1]] = result

    missing = sorted(set(name_of.values()) - set(found))
    if missing:
        raise schedule.ScheduleError('no issue computes %s' % ', '.join(missing))
    return found


def main():
    parser = argparse.ArgumentParser(description='List the FMA pipe of every graph operation.')
    parser.add_argument('--pipes', type=int, default=2, help='FMA pipes per tile')
    args = parser.parse_args()
    try:
        found = fma_pipes(args.pipes)
    except schedule.ScheduleError as error:
        print('error: %s' % error, file=sys.stderr)
        return 1
    for op in graph.OPS:
        if op.name in found:
            print('%d  %-6s %s' % (found[op.name], op.op, op.name))
    return 0


if __name__ == '__main__':
    sys.exit(main())
