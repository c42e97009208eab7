# ============================================================================
# graph.py  Tile operation graph and its evaluation
# ============================================================================
"""Every tile value is named once. Input words are 'in0' to 'in40' in the
order of the tile's input slot, constants are 'k:' and the bit pattern in
hex, and results are the 'out.' values. OPS is in a valid evaluation order,
and the schedule generator reads it as it stands."""

from collections import Counter
from dataclasses import dataclass

from model import fp32


@dataclass(frozen=True)
class Op:
    name: str
    unit: str
    op: str
    srcs: tuple
    neg_p: bool
    neg_c: bool
    dst: str


# ============================================================================
# Names
# ============================================================================
INPUTS = tuple('in%d' % word for word in range(41))

COMPONENTS = ('scale.x', 'scale.y', 'scale.z',
              'quat.x', 'quat.y', 'quat.z', 'quat.w',
              'trans.x', 'trans.y', 'trans.z',
              'bmin.x', 'bmin.y', 'bmin.z',
              'bmax.x', 'bmax.y', 'bmax.z')

ORIGIN    = ('in32', 'in33', 'in34')
DIRECTION = ('in35', 'in36', 'in37')
TMAX      = 'in38'
FRACTION  = 'in39'

ZERO = 'k:0x00000000'
TWO  = 'k:0x40000000'

OUTPUTS = ('out.tnear', 'out.hit',
           'out.ox', 'out.oy', 'out.oz',
           'out.dx', 'out.dy', 'out.dz')

AXES = ('x', 'y', 'z')


# ============================================================================
# Construction
# ============================================================================
def _build():
    ops = []

    def emit(unit, op, srcs, dst, neg_p=False, neg_c=False):
        ops.append(Op(dst, unit, op, tuple(srcs), neg_p, neg_c, dst))
        return dst

    def fma(dst, a, b, c, neg_p=False, neg_c=False):
        return emit('fma', 'FMA', (a, b, c), dst, neg_p, neg_c)

    def mul(dst, a, b, neg_p=False):
        return emit('fma', 'MUL', (a, b, None), dst, neg_p)

    def add(dst, a, c, neg_c=False):
        return emit('fma', 'ADD', (a, None, c), dst, False, neg_c)

    def sub(dst, a, c):
        return add(dst, a, c, neg_c=True)

    def minimum(dst, a, b):
        return emit('fma', 'MIN', (a, b, None), dst)

    def maximum(dst, a, b):
        return emit('fma', 'MAX', (a, b, None), dst)

    def rcp(dst, x):
        return emit('rcp', 'RCP', (x,), dst)

    def rsqrt(dst, x):
        return emit('rcp', 'RSQRT', (x,), dst)

    # keyframe blend
    for word, component in enumerate(COMPONENTS):
        first = 'in%d' % word
        second = 'in%d' % (word + 16)
        sub('diff.' + component, second, first)
        fma(component, FRACTION, 'diff.' + component, first)

    # The rcp-unit operations are listed in the order that keeps RSQRT and
    # the direction reciprocals off the 6-cycle issue spacing.
    rcp('scale.inv.x', 'scale.x')
    rcp('scale.inv.y', 'scale.y')

    # quaternion norm
    x, y, z, w = 'quat.x', 'quat.y', 'quat.z', 'quat.w'
    mul('quat.xx', x, x)
    mul('quat.zz', z, z)
    fma('quat.xx_yy', y, y, 'quat.xx')
    fma('quat.zz_ww', w, w, 'quat.zz')
    add('quat.norm2', 'quat.xx_yy', 'quat.zz_ww')
    rsqrt('quat.rnorm', 'quat.norm2')
    mul('quat.rnorm2', 'quat.rnorm', 'quat.rnorm')

    # The rotation is R = I + (2 / norm2) A with A quadratic in the raw
    # quaternion. A and both products A^T v are formed while the RSQRT is
    # in flight, so only rnorm^2 and the last FMA of o' and d' follow it.
    # The factor 2 rides on the inverse scale (scale.inv2).
    fma('rot.d0', y, y, 'quat.zz')
    fma('rot.d1', x, x, 'quat.zz')
    mul('quat.wx', w, x)
    mul('quat.wy', w, y)
    mul('quat.wz', w, z)
    fma('rot.a01', x, y, 'quat.wz', neg_c=True)
    fma('rot.a10', x, y, 'quat.wz')
    fma('rot.a02', x, z, 'quat.wy')
    fma('rot.a20', x, z, 'quat.wy', neg_c=True)
    fma('rot.a12', y, z, 'quat.wx', neg_c=True)
    fma('rot.a21', y, z, 'quat.wx')

    # entry (row, column) of A and whether it is negated
    matrix = {(0, 0): ('rot.d0', True), (0, 1): ('rot.a01', False), (0, 2): ('rot.a02', False),
              (1, 0): ('rot.a10', False), (1, 1): ('rot.d1', True), (1, 2): ('rot.a12', False),
              (2, 0): ('rot.a20', False), (2, 1): ('rot.a21', False), (2, 2): ('quat.xx_yy', True)}

    # inverse scale
    rcp('scale.inv.z', 'scale.z')
    for axis in AXES:
        mul('scale.inv2.' + axis, 'scale.inv.' + axis, TWO)

    # object-space origin and direction
    for axis, word in zip(AXES, ORIGIN):
        sub('rel.' + axis, word, 'trans.' + axis)
    vectors = (('o', tuple('rel.' + axis for axis in AXES)), ('d', DIRECTION))
    for vector, sources in vectors:
        for column, axis in enumerate(AXES):
            stem = 'turn.%s.%s' % (vector, axis)
            entry, negate = matrix[(2, column)]
            mul(stem + '.2', entry, sources[2], neg_p=negate)
            entry, negate = matrix[(1, column)]
            fma(stem + '.1', entry, sources[1], stem + '.2', neg_p=negate)
            entry, negate = matrix[(0, column)]
            fma(stem, entry, sources[0], stem + '.1', neg_p=negate)
    for vector, sources in vectors:
        for axis, source in zip(AXES, sources):
            mul('scaled.%s.%s' % (vector, axis), 'scale.inv.' + axis, source)
            mul('turn.%s.%s.s' % (vector, axis), 'scale.inv2.' + axis, 'turn.%s.%s' % (vector, axis))
    for vector, _ in vectors:
        for axis in AXES:
            fma('out.%s%s' % (vector, axis), 'quat.rnorm2', 'turn.%s.%s.s' % (vector, axis),
                'scaled.%s.%s' % (vector, axis))

    # slab test
    for axis in AXES:
        rcp('dir.inv.' + axis, 'out.d' + axis)
    for axis in AXES:
        sub('gap.lo.' + axis, 'bmin.' + axis, 'out.o' + axis)
        sub('gap.hi.' + axis, 'bmax.' + axis, 'out.o' + axis)
        mul('slab.lo.' + axis, 'gap.lo.' + axis, 'dir.inv.' + axis)
        mul('slab.hi.' + axis, 'gap.hi.' + axis, 'dir.inv.' + axis)
        minimum('slab.near.' + axis, 'slab.lo.' + axis, 'slab.hi.' + axis)
        maximum('slab.far.' + axis, 'slab.lo.' + axis, 'slab.hi.' + axis)

    # MIN and MAX return the other operand when one is NaN, so an axis whose
    # slab is NaN (0 * inf on a boundary plane) drops out of the test, and a
    # ray that is NaN on every axis reports tnear = 0, tfar = tmax. The
    # axes enter in the issue order of their reciprocals.
    maximum('tnear.x', 'slab.near.x', ZERO)
    maximum('tnear.y', 'tnear.x', 'slab.near.y')
    maximum('out.tnear', 'tnear.y', 'slab.near.z')
    minimum('tfar.x', 'slab.far.x', TMAX)
    minimum('tfar.y', 'tfar.x', 'slab.far.y')
    minimum('tfar', 'tfar.y', 'slab.far.z')
    emit('fma', 'CMPLE', ('out.tnear', 'tfar', None), 'out.hit')
    return ops


OPS = _build()

CONSTANTS = tuple(sorted({source for op in OPS for source in op.srcs
                          if source is not None and source.startswith('k:')}))


# ============================================================================
# Evaluation
# ============================================================================
def evaluate(words, every_value=False):
    """Outputs of one job from its 41 input words (bit patterns)."""
    if len(words) != len(INPUTS):
        raise ValueError('expected %d input words, got %d' % (len(INPUTS), len(words)))
    value = {name: word & 0xFFFFFFFF for name, word in zip(INPUTS, words)}
    for constant in CONSTANTS:
        value[constant] = int(constant[2:], 16)

    for op in OPS:
        operands = [0 if source is None else value[source] for source in op.srcs]
        if op.op == 'RCP':
            value[op.dst] = fp32.rcp(operands[0])
        elif op.op == 'RSQRT':
            value[op.dst] = fp32.rsqrt(operands[0])
        else:
            value[op.dst] = fp32.fma_op(op.op, operands[0], operands[1], operands[2], op.neg_p, op.neg_c)

    if every_value:
        return value
    return {name: value[name] for name in OUTPUTS}


# ============================================================================
# Structure and timing
# ============================================================================
PORTS = {'FMA': (True, True, True), 'MUL': (True, True, False), 'ADD': (True, False, True),
         'MIN': (True, True, False), 'MAX': (True, True, False), 'CMPLE': (True, True, False),
         'RCP': (True,), 'RSQRT': (True,)}

UNIT_OF = {'FMA': 'fma', 'MUL': 'fma', 'ADD': 'fma', 'MIN': 'fma', 'MAX': 'fma', 'CMPLE': 'fma',
           'RCP': 'rcp', 'RSQRT': 'rcp'}


def check():
    """Raise ValueError on a malformed graph."""
    defined = set(INPUTS) | set(CONSTANTS)
    names = set()
    for op in OPS:
        if op.name in names:
            raise ValueError('operation name %s used twice' % op.name)
        names.add(op.name)
        if op.op not in PORTS or UNIT_OF[op.op] != op.unit:
            raise ValueError('%s: op %s on unit %s' % (op.name, op.op, op.unit))
        if len(op.srcs) != len(PORTS[op.op]):
            raise ValueError('%s: %d sources for %s' % (op.name, len(op.srcs), op.op))
        for source, used in zip(op.srcs, PORTS[op.op]):
            if used and source not in defined:
                raise ValueError('%s reads %s before it is written' % (op.name, source))
            if not used and source is not None:
                raise ValueError('%s names an ignored port' % op.name)
        if (op.neg_p or op.neg_c) and op.op not in ('FMA', 'MUL', 'ADD'):
            raise ValueError('%s: sign control on %s' % (op.name, op.op))
        if op.neg_c and op.op == 'MUL':
            raise ValueError('%s: neg_c on MUL' % op.name)
        if op.dst in defined:
            raise ValueError('%s written twice' % op.dst)
        defined.add(op.dst)
    missing = [name for name in OUTPUTS if name not in defined]
    if missing:
        raise ValueError('outputs never written: %s' % ', '.join(missing))


def op_counts():
    """Operations per unit ('fma', 'rcp') and per opcode."""
    counts = Counter()
    for op in OPS:
        counts[op.unit] += 1
        counts[op.op] += 1
    return dict(counts)


def ready_times(fma_latency=5, rcp_latency=11, rcp_spacing=0):
    """Earliest cycle each value is readable.

    FMA pipes are unlimited. With rcp_spacing the rcp-unit operations issue
    in list order at least that many cycles apart.
    """
    latency = {'fma': fma_latency, 'rcp': rcp_latency}
    ready = dict.fromkeys(INPUTS + CONSTANTS, 0)
    last_rcp = None
    for op in OPS:
        start = max(ready[source] for source in op.srcs if source is not None)
        if op.unit == 'rcp' and rcp_spacing:
            if last_rcp is not None:
                start = max(start, last_rcp + rcp_spacing)
            last_rcp = start
        ready[op.dst] = start + latency[op.unit]
    return ready


def critical_path(fma_latency=5, rcp_latency=11, rcp_spacing=0):
    ready = ready_times(fma_latency, rcp_latency, rcp_spacing)
    return max(ready[name] for name in OUTPUTS)


def critical_chain(fma_latency=5, rcp_latency=11, rcp_spacing=0):
    """Operation names along one longest dependent chain, first to last.

    A step forced by the rcp spacing is not followed back.
    """
    ready = ready_times(fma_latency, rcp_latency, rcp_spacing)
    producer = {op.dst: op for op in OPS}
    chain = []
    value = max(OUTPUTS, key=lambda name: ready[name])
    while value in producer:
        op = producer[value]
        chain.append(op.name)
        value = max((source for source in op.srcs if source is not None), key=lambda name: ready[name])
    return chain[::-1]


if __name__ == '__main__':
    check()
    counts = op_counts()
    print('fma-unit operations %d, rcp-unit operations %d' % (counts['fma'], counts['rcp']))
    print('  ' + '  '.join('%s %d' % (code, counts.get(code, 0)) for code in PORTS))
    print('constants %s' % ' '.join(CONSTANTS))
    print('critical path %d cycles' % critical_path())
    print('  ' + ' -> '.join(critical_chain()))
    print('critical path with rcp issue spacing 6: %d cycles' % critical_path(rcp_spacing=6))
