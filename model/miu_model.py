# ============================================================================
# miu_model.py  Job, keyframe store, index unit and chain model
# ============================================================================
"""Reals are FP32 bit patterns in Python ints throughout, and the hub's
units are modelled without cycles."""

import struct
from collections import namedtuple
from dataclasses import dataclass, replace

from model import fp32
from model import graph


def f32(value):
    """FP32 bit pattern of a Python float that float32 can hold."""
    return struct.unpack('<I', struct.pack('<f', value))[0]


def real(bits):
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


def _bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ============================================================================
# Formats
# ============================================================================
@dataclass
class Job:
    origin: tuple = (0, 0, 0)
    direction: tuple = (0, 0, 0)
    tmax: int = 0
    time: int = 0
    start: int = 0
    inverse_interval: int = 0
    base: int = 0
    count: int = 2
    tag: int = 0
    reserved: int = 0


@dataclass
class Keyframe:
    scale: tuple = (0, 0, 0)
    quat: tuple = (0, 0, 0, 0)
    translation: tuple = (0, 0, 0)
    box_min: tuple = (0, 0, 0)
    box_max: tuple = (0, 0, 0)


@dataclass
class Result:
    tag: int = 0
    hit: int = 0
    tnear: int = 0
    origin: tuple = (0, 0, 0)
    direction: tuple = (0, 0, 0)


# field, first bit, width; a tuple field takes consecutive 32-bit words
JOB_LAYOUT = (('origin',            0,   96),
              ('direction',         96,  96),
              ('tmax',              192, 32),
              ('time',              224, 32),
              ('start',             256, 32),
              ('inverse_interval',  288, 32),
              ('base',              320, 9),
              ('count',             329, 10),
              ('tag',               339, 24),
              ('reserved',          363, 21))

RECORD_LAYOUT = (('scale',          0,   96),
                 ('quat',           96,  128),
                 ('translation',    224, 96),
                 ('box_min',        320, 96),
                 ('box_max',        416, 96))

RESULT_LAYOUT = (('tag',            0,   24),
                 ('hit',            24,  1),
                 ('tnear',          32,  32),
                 ('origin',         64,  96),
                 ('direction',      160, 96))

JOB_BITS    = 384
RECORD_BITS = 512
RESULT_BITS = 256


def _pack(item, layout):
    word = 0
    for name, low, width in layout:
        value = getattr(item, name)
        if isinstance(value, tuple):
            if len(value) * 32 != width:
                raise ValueError('%s needs %d words' % (name, width // 32))
            for k, element in enumerate(value):
                word |= (element & 0xFFFFFFFF) << (low + 32 * k)
        else:
            if not 0 <= value < (1 << width):
                raise ValueError('%s = %d does not fit %d bits' % (name, value, width))
            word |= value << low
    return word


def _unpack(word, layout, kind):
    values = {}
    for name, low, width in layout:
        if isinstance(getattr(kind, name), tuple):
            values[name] = tuple(_bits(word, low + 32 * k, 32) for k in range(width // 32))
        else:
            values[name] = _bits(word, low, width)
    return kind(**values)


def pack_job(job):
    return _pack(job, JOB_LAYOUT)


def unpack_job(word):
    return _unpack(word, JOB_LAYOUT, Job)


def pack_record(keyframe):
    return _pack(keyframe, RECORD_LAYOUT)


def unpack_record(word):
    return _unpack(word, RECORD_LAYOUT, Keyframe)


def pack_result(result):
    return _pack(result, RESULT_LAYOUT)


def unpack_result(word):
    return _unpack(word, RESULT_LAYOUT, Result)


# ============================================================================
# Keyframe index unit
# ============================================================================
@dataclass(frozen=True)
class Index:
    difference: int
    product: int
    position: int
    count: int
    index: int
    fraction: int
    address0: int
    address1: int


def keyframe_index(job):
    difference = fp32.fma_op('ADD', job.time, 0, job.start, 0, 1)
    product = fp32.fma_op('MUL', difference, job.inverse_interval, 0)

    # count range
    count = min(max(job.count, 2), 512)
    last = fp32.from_int(count - 1)

    # clamp, -0 and NaN included in the lower bound
    if fp32.is_nan(product) or product >> 31 or fp32.is_zero(product):
        position = 0
    elif real(product) > count - 1:
        position = last
    else:
        position = product

    index = min(fp32.floor_to_int(position), count - 2)
    fraction = f32(real(position) - index)
    if real(fraction) != real(position) - index:
        raise AssertionError('fraction of %08x is not exact' % position)
    address0 = (job.base + index) % 512
    return Index(difference, product, position, count, index, fraction, address0, (address0 + 1) % 512)


# ============================================================================
# Keyframe store
# ============================================================================
class KeyframeStore:
    """Four 256 x 256 SRAMs, keyframe k in bank k mod 2 at row k >> 1."""

    def __init__(self, fill=0):
        low = fill & ((1 << 256) - 1)
        high = fill >> 256
        self.banks = {'e0': [low] * 256, 'e1': [high] * 256,
                      'o0': [low] * 256, 'o1': [high] * 256}

    def write(self, address, record):
        if not 0 <= address < 512:
            raise ValueError('keyframe address %d' % address)
        bank = 'o' if address & 1 else 'e'
        self.banks[bank + '0'][address >> 1] = record & ((1 << 256) - 1)
        self.banks[bank + '1'][address >> 1] = (record >> 256) & ((1 << 256) - 1)

    def _row(self, bank, row):
        return self.banks[bank + '0'][row] | (self.banks[bank + '1'][row] << 256)

    def record(self, address):
        return self._row('o' if address & 1 else 'e', address >> 1)

    def read(self, address):
        """Records 0 and 1 of a job whose first keyframe is address."""
        row = address >> 1
        if address & 1:
            return self._row('o', row), self._row('e', ((address + 1) % 512) >> 1)
        return self._row('e', row), self._row('o', row)


# ============================================================================
# Tile input and result
# ============================================================================
def record_words(record):
    return [_bits(record, 32 * k, 32) for k in range(16)]


def tile_words(job, record0, record1, fraction):
    words = record_words(record0) + record_words(record1)
    words += list(job.origin) + list(job.direction)
    words += [job.tmax, fraction, job.tag]
    return words


def tile_beats(words):
    """Eleven 128-bit downlink beats, word w in bits 32 * (w % 4) of beat w // 4."""
    beats = [0] * 11
    for w, word in enumerate(words):
        beats[w // 4] |= (word & 0xFFFFFFFF) << (32 * (w % 4))
    return beats


def beat_words(beats):
    return [_bits(beats[w // 4], 32 * (w % 4), 32) for w in range(41)]


def result_word(tag, outputs):
    result = Result(tag=tag & 0xFFFFFF,
                    hit=1 if outputs['out.hit'] else 0,
                    tnear=outputs['out.tnear'],
                    origin=(outputs['out.ox'], outputs['out.oy'], outputs['out.oz']),
                    direction=(outputs['out.dx'], outputs['out.dy'], outputs['out.dz']))
    return pack_result(result)


def trace_job(job_word, store):
    """Every intermediate of one job: index, records, words, outputs, result."""
    job = unpack_job(job_word)
    index = keyframe_index(job)
    record0, record1 = store.read(index.address0)
    words = tile_words(job, record0, record1, index.fraction)
    outputs = graph.evaluate(words)
    return {'job': job, 'index': index, 'records': (record0, record1), 'words': words,
            'beats': tile_beats(words), 'outputs': outputs, 'result': result_word(job.tag, outputs)}


def job_result(job_word, store):
    return trace_job(job_word, store)['result']


# ============================================================================
# Configuration chain
# ============================================================================
OPCODE_KEYFRAME_WRITE = 1
OPCODE_TILE_ENABLE    = 2
MASK_AFTER_RESET      = 0xFFF
RESET                 = 'reset'

ChainAction = namedtuple('ChainAction', 'event kind address value')


def chain_header(opcode, hop=0, broadcast=False, address=0, mask=0):
    if not (0 <= hop < 64 and 0 <= opcode < 16 and 0 <= address < 512 and 0 <= mask < 4096):
        raise ValueError('header field out of range')
    return hop | (int(bool(broadcast)) << 6) | (opcode << 8) | (address << 12) | (mask << 32)


def parse_header(data):
    return {'hop': _bits(data, 0, 6), 'broadcast': _bits(data, 6, 1), 'opcode': _bits(data, 8, 4),
            'address': _bits(data, 12, 9), 'mask': _bits(data, 32, 12)}


def chain_packet(opcode, hop=0, broadcast=False, address=0, mask=0, data=()):
    """Header beat and data beats as (sop, data) pairs."""
    beats = [(1, chain_header(opcode, hop, broadcast, address, mask))]
    return beats + [(0, beat & ((1 << 64) - 1)) for beat in data]


def keyframe_write_packet(address, record, hop=0, broadcast=False):
    data = [_bits(record, 64 * k, 64) for k in range(8)]
    return chain_packet(OPCODE_KEYFRAME_WRITE, hop, broadcast, address=address, data=data)


def tile_enable_packet(mask, hop=0, broadcast=False):
    return chain_packet(OPCODE_TILE_ENABLE, hop, broadcast, mask=mask)


class ChainDecoder:
    """One copy's decoder, beat by beat, without its pipeline cycles."""

    def __init__(self):
        self.mask = MASK_AFTER_RESET
        self.packet = None

    def reset(self):
        self.mask = MASK_AFTER_RESET
        self.packet = None

    def beat(self, sop, data):
        """Forwarded (sop, data) or None, and the actions of this beat."""
        actions = []
        if sop:
            header = parse_header(data)
            consumed = header['broadcast'] or header['hop'] == 0
            if header['broadcast']:
                forwarded = (1, data)
            elif header['hop']:
                forwarded = (1, data - 1)
            else:
                forwarded = None
            self.packet = {'forward': forwarded is not None, 'opcode': header['opcode'] if consumed else None,
                           'address': header['address'], 'data': []}
            if consumed and header['opcode'] == OPCODE_TILE_ENABLE:
                self.mask = header['mask']
                actions.append(('mask', None, self.mask))
            return forwarded, actions

        # data beat
        if self.packet is None:
            return None, actions
        packet = self.packet
        if packet['opcode'] == OPCODE_KEYFRAME_WRITE and len(packet['data']) < 8:
            packet['data'].append(data)
            if len(packet['data']) == 8:
                record = sum(beat << (64 * k) for k, beat in enumerate(packet['data']))
                actions.append(('write', packet['address'], record))
        return ((0, data) if packet['forward'] else None), actions


def decode_chain(events, decoder=None):
    """Run (sop, data) beats, RESET marks and None gaps through one copy.

    Returns (actions, forwarded). An action is a ChainAction whose event is
    the position in events that caused it: kind 'write' with the address
    and 512-bit record, or kind 'mask' with the new tile-enable mask (reset
    included). Forwarded beats are (sop, data) pairs in order.
    """
    decoder = decoder or ChainDecoder()
    actions = []
    forwarded = []
    for position, event in enumerate(events):
        if event is None:
            continue
        if event == RESET:
            decoder.reset()
            actions.append(ChainAction(position, 'mask', None, MASK_AFTER_RESET))
            continue
        sop, data = event
        beat, beat_actions = decoder.beat(sop, data & ((1 << 64) - 1))
        actions += [ChainAction(position, *action) for action in beat_actions]
        if beat is not None:
            forwarded.append(beat)
    return actions, forwarded


# ============================================================================
# Special cases
# ============================================================================
QNAN          = 0x7FC00000
NAN_PAYLOAD   = 0xFFA5A5A5
POS_INF       = 0x7F800000
NEG_INF       = 0xFF800000
NEG_ZERO      = 0x80000000
SUBNORMAL     = 0x00400001
NEG_SUBNORMAL = 0x807FFFFF


def _word(value):
    return f32(value) if isinstance(value, float) else value


def _words(values):
    return tuple(_word(value) for value in values)


def keyframe(scale=(1.0, 1.0, 1.0), quat=(0.0, 0.0, 0.0, 1.0), translation=(0.0, 0.0, 0.0),
             box_min=(-1.0, -1.0, -1.0), box_max=(1.0, 1.0, 1.0)):
    """Keyframe from floats (converted) or ints (taken as bit patterns)."""
    return Keyframe(_words(scale), _words(quat), _words(translation), _words(box_min), _words(box_max))


def job_fields(origin=(-4.0, 0.25, 0.5), direction=(1.0, 0.0625, -0.03125), tmax=100.0, time=0.25,
               start=0.0, inverse_interval=1.0, base=None, count=2, tag=0, reserved=0):
    """Job from floats or bit patterns as keyframe(), base None to be placed."""
    return Job(_words(origin), _words(direction), _word(tmax), _word(time), _word(start),
               _word(inverse_interval), base, count, tag, reserved)


def _special_inputs():
    """(name, job, record 0, record 1) with base None where any base will do."""
    plain = keyframe()
    cases = []

    def case(name, job=None, first=None, second=None):
        cases.append((name, job or job_fields(), first or plain, second or first or plain))

    # geometry
    case('hit')
    case('miss', job_fields(origin=(-4.0, 3.0, 0.5)))
    case('origin_inside', job_fields(origin=(0.5, -0.25, 0.125)))
    case('box_behind', job_fields(direction=(-1.0, 0.0625, -0.03125)))
    case('beyond_tmax', job_fields(tmax=2.0))
    case('exit_at_tmax', job_fields(tmax=3.0))
    case('origin_on_boundary', job_fields(origin=(-1.0, 0.25, 0.5)))
    case('flat_box', first=keyframe(box_min=(0.0, -1.0, -1.0), box_max=(0.0, 1.0, 1.0)))
    case('box_bounds_swapped', first=keyframe(box_min=(1.0, -1.0, -1.0), box_max=(-1.0, 1.0, 1.0)))
    case('moving_rotated',
         job_fields(origin=(-6.0, 1.0, 0.5), direction=(1.0, -0.125, 0.0), time=0.375),
         keyframe(scale=(1.0, 2.0, 0.5), quat=(0.0, 0.0, 0.25, 1.0), translation=(1.0, 0.5, 0.0)),
         keyframe(scale=(1.5, 1.0, 1.0), quat=(0.5, 0.0, 0.5, 1.5), translation=(2.0, 0.0, 0.25)))
    case('negative_scale', first=keyframe(scale=(-1.0, 2.0, 1.0)))

    # zero direction components
    case('direction_x_pos_zero', job_fields(origin=(0.5, -4.0, 0.25), direction=(0.0, 1.0, 0.0625)))
    case('direction_x_neg_zero', job_fields(origin=(0.5, -4.0, 0.25), direction=(NEG_ZERO, 1.0, 0.0625)))
    case('parallel_outside_slab', job_fields(origin=(1.5, -4.0, 0.25), direction=(NEG_ZERO, 1.0, 0.0625)))
    case('parallel_on_boundary', job_fields(origin=(-1.0, -4.0, 0.25), direction=(0.0, 1.0, 0.0625)))
    case('direction_zero_inside', job_fields(origin=(0.5, 0.5, 0.5), direction=(0.0, NEG_ZERO, 0.0)))
    case('direction_zero_outside', job_fields(origin=(2.5, 0.5, 0.5), direction=(0.0, 0.0, NEG_ZERO)))
    case('direction_tiny', job_fields(direction=(1e-30, 1e-38, -1e-30)))

    # index unit
    case('time_before_start', job_fields(time=-1.5))
    case('time_at_start', job_fields(time=3.5, start=3.5))
    case('time_after_end', job_fields(time=5.0))
    case('count_4_inside', job_fields(time=2.5, count=4))
    case('count_4_integer', job_fields(time=2.0, count=4))
    case('count_4_end', job_fields(time=10.0, count=4))
    case('count_0', job_fields(time=0.75, count=0))
    case('count_1', job_fields(time=7.0, count=1))
    case('count_512_end', job_fields(time=600.0, count=512))
    case('count_513', job_fields(time=600.0, count=513))
    case('count_1023', job_fields(time=600.0, count=1023))
    case('count_1023_inside', job_fields(time=300.5, count=1023))
    case('base_511_wrap', job_fields(base=511))
    case('base_510_index_1', job_fields(time=1.5, count=4, base=510))
    case('base_300_index_300', job_fields(time=300.25, count=512, base=300))
    case('inverse_zero', job_fields(inverse_interval=0.0))
    case('inverse_negative', job_fields(inverse_interval=-2.0))
    case('inverse_inf', job_fields(inverse_interval=POS_INF))
    case('inverse_inf_at_start', job_fields(time=0.0, inverse_interval=POS_INF))
    case('inverse_nan', job_fields(inverse_interval=NAN_PAYLOAD))
    case('inverse_subnormal', job_fields(inverse_interval=SUBNORMAL))
    case('time_nan', job_fields(time=QNAN))
    case('time_inf', job_fields(time=POS_INF, count=8))
    case('time_neg_inf', job_fields(time=NEG_INF))
    case('time_subnormal', job_fields(time=SUBNORMAL))
    case('start_nan', job_fields(start=NAN_PAYLOAD))
    case('start_inf', job_fields(start=POS_INF))
    case('start_neg_inf', job_fields(start=NEG_INF, count=3))
    case('start_subnormal', job_fields(time=NEG_SUBNORMAL, start=SUBNORMAL))
    case('time_minus_start_overflow', job_fields(time=3e38, start=-3e38))

    # ray inputs
    case('origin_nan', job_fields(origin=(-4.0, NAN_PAYLOAD, 0.5)))
    case('origin_inf', job_fields(origin=(NEG_INF, 0.25, 0.5)))
    case('origin_subnormal', job_fields(origin=(-4.0, SUBNORMAL, NEG_SUBNORMAL)))
    case('origin_huge_overflow', job_fields(origin=(-3e38, 0.25, 0.5)),
         keyframe(translation=(3e38, 0.0, 0.0)))
    case('direction_nan', job_fields(direction=(1.0, QNAN, 0.0)))
    case('direction_inf', job_fields(direction=(POS_INF, 0.0, 0.0)))
    case('direction_subnormal', job_fields(direction=(1.0, SUBNORMAL, NEG_SUBNORMAL)))
    case('tmax_zero', job_fields(tmax=0.0))
    case('tmax_zero_inside', job_fields(origin=(0.5, -0.25, 0.125), tmax=NEG_ZERO))
    case('tmax_negative', job_fields(tmax=-1.0))
    case('tmax_nan', job_fields(tmax=NAN_PAYLOAD))
    case('tmax_inf', job_fields(tmax=POS_INF))
    case('tmax_neg_inf', job_fields(tmax=NEG_INF))
    case('tmax_subnormal_inside', job_fields(origin=(0.5, -0.25, 0.125), tmax=SUBNORMAL))
    case('tag_and_reserved_ones', job_fields(tag=0xFFFFFF, reserved=(1 << 21) - 1))

    # keyframe inputs
    case('scale_nan', first=keyframe(scale=(1.0, QNAN, 1.0)))
    case('scale_inf', first=keyframe(scale=(POS_INF, 1.0, 1.0)))
    case('scale_subnormal', first=keyframe(scale=(1.0, 1.0, SUBNORMAL)))
    case('scale_zero', first=keyframe(scale=(NEG_ZERO, 1.0, 1.0)))
    case('scale_tiny', first=keyframe(scale=(1e-30, 1e-30, 1e-30)))
    case('scale_huge', first=keyframe(scale=(3e38, 1.0, 1.0)))
    case('quat_nan', first=keyframe(quat=(0.0, NAN_PAYLOAD, 0.0, 1.0)))
    case('quat_inf', first=keyframe(quat=(0.0, 0.0, 0.0, POS_INF)))
    case('quat_subnormal', first=keyframe(quat=(SUBNORMAL, 0.0, NEG_SUBNORMAL, 1.0)))
    case('quat_zero', first=keyframe(quat=(0.0, 0.0, 0.0, 0.0)))
    case('quat_antipodal', job_fields(time=0.5),
         keyframe(quat=(0.0, 0.0, 0.5, 1.0)), keyframe(quat=(0.0, 0.0, -0.5, -1.0)))
    case('quat_tiny', first=keyframe(quat=(1e-20, 1e-20, 1e-20, 1e-20)))
    case('quat_small', first=keyframe(quat=(0.0, 1e-18, 0.0, 1e-18)))
    case('quat_huge', first=keyframe(quat=(1e20, 0.0, 0.0, 1e20)))
    case('translation_nan', first=keyframe(translation=(0.0, 0.0, QNAN)))
    case('translation_inf', first=keyframe(translation=(0.0, POS_INF, 0.0)))
    case('translation_subnormal', first=keyframe(translation=(SUBNORMAL, 0.0, NEG_SUBNORMAL)))
    case('box_min_nan', first=keyframe(box_min=(QNAN, -1.0, -1.0)))
    case('box_min_inf', first=keyframe(box_min=(NEG_INF, NEG_INF, -1.0)))
    case('box_min_subnormal', first=keyframe(box_min=(-1.0, SUBNORMAL, -1.0)))
    case('box_max_nan', first=keyframe(box_max=(1.0, 1.0, NAN_PAYLOAD)))
    case('box_max_inf', first=keyframe(box_max=(POS_INF, 1.0, 1.0)))
    case('box_max_subnormal', first=keyframe(box_max=(1.0, 1.0, NEG_SUBNORMAL)))
    case('second_record_nan_at_f_0', job_fields(time=0.0),
         plain, keyframe(translation=(QNAN, 0.0, 0.0)))
    case('second_record_inf_at_f_1', job_fields(time=1.0),
         plain, keyframe(scale=(1.0, POS_INF, 1.0)))
    return cases


def special_cases():
    """(name, job, records) for every special case; records maps keyframe
    address to Keyframe. Bases are chosen so that no two cases need
    different records at one address, so all of them load at once."""
    used = {}
    placed = []
    pending = _special_inputs()
    for fixed in (True, False):
        next_base = 2
        for name, job, first, second in pending:
            if (job.base is not None) != fixed:
                continue
            records = {}
            while True:
                candidate = job if fixed else replace(job, base=next_base)
                index = keyframe_index(candidate)
                records = {index.address0: first, index.address1: second}
                free = all(used.get(address, record) == record for address, record in records.items())
                if free or fixed:
                    break
                next_base += 1
                if next_base == 512:
                    raise ValueError('no free keyframe base for special case %s' % name)
            if not free:
                raise ValueError('special case %s collides at its fixed base' % name)
            used.update(records)
            placed.append((name, candidate, records))
    order = [name for name, *_ in pending]
    placed.sort(key=lambda item: order.index(item[0]))
    return placed


def special_jobs():
    """(job, records) pairs of special_cases() without their names."""
    return [(job, records) for _, job, records in special_cases()]


def special_store():
    """Keyframe store holding the records of every special case."""
    store = KeyframeStore()
    for _, _, records in special_cases():
        for address, record in records.items():
            store.write(address, pack_record(record))
    return store
