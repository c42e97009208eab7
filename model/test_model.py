#!/usr/bin/env python3
# ============================================================================
# test_model.py  Checks of the graph, index unit, formats and chain
# ============================================================================
"""Runs under pytest or alone (python3 model/test_model.py). The geometry
reference below works in Python floats and shares no code with the model."""

import math
import random
import struct
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from model import fp32, graph  # noqa: E402
from model import miu_model as model  # noqa: E402

CANONICAL_NAN = 0x7FC00000
RANDOM_JOBS   = 2000
SEED          = 20250101

# error bounds relative to the operand magnitudes, about 30 ulp
VECTOR_TOLERANCE   = 4e-6
DISTANCE_TOLERANCE = 4e-6


def value(bits):
    return struct.unpack('<f', struct.pack('<I', bits))[0]


def single(number):
    return struct.unpack('<I', struct.pack('<f', number))[0]


# ============================================================================
# Double-precision reference of the tile
# ============================================================================
def rotation(quaternion):
    norm = math.sqrt(sum(component * component for component in quaternion))
    x, y, z, w = (component / norm for component in quaternion)
    return [[1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
            [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
            [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]]


def blended(words):
    reals = [value(word) for word in words]
    fraction = reals[39]
    return [reals[k] + fraction * (reals[k + 16] - reals[k]) for k in range(16)], reals


def reference(words):
    components, reals = blended(words)
    scale = components[0:3]
    matrix = rotation(components[3:7])
    translation = components[7:10]
    box_min = components[10:13]
    box_max = components[13:16]
    origin = reals[32:35]
    direction = reals[35:38]

    relative = [origin[k] - translation[k] for k in range(3)]
    object_origin = [sum(matrix[j][i] * relative[j] for j in range(3)) / scale[i] for i in range(3)]
    object_direction = [sum(matrix[j][i] * direction[j] for j in range(3)) / scale[i] for i in range(3)]

    near = 0.0
    far = reals[38]
    for i in range(3):
        first = (box_min[i] - object_origin[i]) / object_direction[i]
        second = (box_max[i] - object_origin[i]) / object_direction[i]
        near = max(near, min(first, second))
        far = min(far, max(first, second))
    return {'origin': object_origin, 'direction': object_direction, 'tnear': near, 'tfar': far,
            'hit': near <= far}


def random_words(rng):
    """Input words of a well-conditioned job aimed near the box."""
    quaternion = [rng.gauss(0, 1) for _ in range(4)]
    length = rng.uniform(0.5, 2) / math.sqrt(sum(q * q for q in quaternion))
    quaternion = [q * length for q in quaternion]
    records = []
    for moved in (False, True):
        if moved:
            quaternion = [q + rng.uniform(-0.3, 0.3) * length for q in quaternion]
        center = [rng.uniform(-2, 2) for _ in range(3)]
        extent = [rng.uniform(0.25, 2) for _ in range(3)]
        records.append(model.keyframe(
            scale=tuple(rng.uniform(0.5, 2) * rng.choice((1, 1, 1, -1)) for _ in range(3)),
            quat=tuple(quaternion),
            translation=tuple(rng.uniform(-4, 4) for _ in range(3)),
            box_min=tuple(center[k] - extent[k] for k in range(3)),
            box_max=tuple(center[k] + extent[k] for k in range(3))))
    words = model.record_words(model.pack_record(records[0])) + model.record_words(model.pack_record(records[1]))
    fraction = single(rng.uniform(0, 1))
    components, _ = blended(words + [0] * 7 + [fraction, 0])

    # aim at a point near the box centre in world space
    matrix = rotation(components[3:7])
    local = [(components[10 + k] + components[13 + k]) / 2 * components[k] + rng.uniform(-2, 2) for k in range(3)]
    target = [components[7 + r] + sum(matrix[r][c] * local[c] for c in range(3)) for r in range(3)]
    origin = [rng.uniform(-8, 8) for _ in range(3)]
    direction = [target[k] - origin[k] for k in range(3)]
    length = rng.uniform(0.5, 2) / math.sqrt(sum(d * d for d in direction))
    words += [single(o) for o in origin] + [single(d * length) for d in direction]
    words += [single(rng.uniform(0.5, 40)), fraction, rng.getrandbits(24)]
    return words


def magnitudes(words):
    """Operand scales that bound the rounding error of o', d' and tnear."""
    components, reals = blended(words)
    inverse_scale = max(1 / abs(s) for s in components[0:3])
    origin = (math.hypot(*reals[32:35]) + math.hypot(*components[7:10])) * inverse_scale
    direction = math.hypot(*reals[35:38]) * inverse_scale
    box = max(abs(b) for b in components[10:16])
    return origin, direction, box


# ============================================================================
# Graph
# ============================================================================
class GraphStructure(unittest.TestCase):

    def test_well_formed(self):
        graph.check()

    def test_check_rejects_bad_graph(self):
        saved = graph.OPS
        try:
            first = graph.OPS[0]
            graph.OPS = [graph.Op(first.name, first.unit, first.op, ('nowhere',) + first.srcs[1:],
                                  first.neg_p, first.neg_c, first.dst)] + saved[1:]
            with self.assertRaises(ValueError):
                graph.check()
        finally:
            graph.OPS = saved

    def test_counts(self):
        counts = graph.op_counts()
        self.assertEqual(counts['rcp'], 7)
        self.assertEqual(counts['RSQRT'], 1)
        self.assertLessEqual(counts['fma'], 120)
        self.assertLessEqual(len(graph.CONSTANTS), 3)

    def test_inputs_and_outputs(self):
        read = {source for op in graph.OPS for source in op.srcs}
        self.assertEqual({name for name in graph.INPUTS if name in read}, set(graph.INPUTS) - {'in40'})
        written = {op.dst for op in graph.OPS}
        self.assertTrue(set(graph.OUTPUTS) <= written)

    def test_critical_path(self):
        self.assertEqual(graph.critical_path(), 87)
        self.assertEqual(graph.critical_path(rcp_spacing=6), 89)


class GraphAccuracy(unittest.TestCase):

    def test_against_double_reference(self):
        rng = random.Random(SEED)
        compared = hits = 0
        while compared < RANDOM_JOBS:
            words = random_words(rng)
            expected = reference(words)
            direction_norm = math.hypot(*expected['direction'])
            if min(abs(d) for d in expected['direction']) < 0.05 * direction_norm:
                continue
            compared += 1
            outputs = graph.evaluate(words)
            origin_scale, direction_scale, box = magnitudes(words)
            for k, axis in enumerate('xyz'):
                self.assertLessEqual(abs(value(outputs['out.o' + axis]) - expected['origin'][k]),
                                     VECTOR_TOLERANCE * origin_scale, 'o%s of %s' % (axis, words))
                self.assertLessEqual(abs(value(outputs['out.d' + axis]) - expected['direction'][k]),
                                     VECTOR_TOLERANCE * direction_scale, 'd%s of %s' % (axis, words))
            slowest = min(abs(d) for d in expected['direction'])
            distance_scale = (origin_scale + box) / slowest + abs(expected['tnear'])
            self.assertLessEqual(abs(value(outputs['out.tnear']) - expected['tnear']),
                                 DISTANCE_TOLERANCE * distance_scale, 'tnear of %s' % words)
            if abs(expected['tnear'] - expected['tfar']) > 4 * DISTANCE_TOLERANCE * distance_scale:
                self.assertEqual(outputs['out.hit'] != 0, expected['hit'], 'hit of %s' % words)
                hits += expected['hit']
        self.assertGreater(hits, RANDOM_JOBS // 5)
        self.assertLess(hits, RANDOM_JOBS * 4 // 5)

    def test_nan_results_are_canonical(self):
        store = model.special_store()
        for name, job, _ in model.special_cases():
            outputs = model.trace_job(model.pack_job(job), store)['outputs']
            for output, bits in outputs.items():
                if fp32.is_nan(bits):
                    self.assertEqual(bits, CANONICAL_NAN, '%s %s' % (name, output))


# ============================================================================
# Formats
# ============================================================================
class Formats(unittest.TestCase):

    def test_round_trips(self):
        rng = random.Random(SEED)
        for _ in range(200):
            word = rng.getrandbits(model.JOB_BITS)
            self.assertEqual(model.pack_job(model.unpack_job(word)), word)
            word = rng.getrandbits(model.RECORD_BITS)
            self.assertEqual(model.pack_record(model.unpack_record(word)), word)
            word = rng.getrandbits(model.RESULT_BITS) & ~(0x7F << 25)
            self.assertEqual(model.pack_result(model.unpack_result(word)), word)
            words = [rng.getrandbits(32) for _ in range(40)] + [rng.getrandbits(24)]
            self.assertEqual(model.beat_words(model.tile_beats(words)), words)

    def test_job_field_positions(self):
        job = model.unpack_job((0x1FF << 320) | (0x3FF << 329) | (0xABCDEF << 339) | (0x11223344 << 224))
        self.assertEqual((job.base, job.count, job.tag, job.time), (511, 1023, 0xABCDEF, 0x11223344))
        record = model.unpack_record((0x3F800000 << 96) | (0x40000000 << 480))
        self.assertEqual((record.quat[0], record.box_max[2]), (0x3F800000, 0x40000000))

    def test_beat_layout(self):
        job = model.job_fields(origin=(1.0, 2.0, 3.0), direction=(4.0, 5.0, 6.0), tmax=7.0, tag=0x123456)
        record0 = (1 << 512) - 1
        words = model.tile_words(job, record0, 0, single(0.5))
        beats = model.tile_beats(words)
        self.assertEqual(beats[0:4], [(1 << 128) - 1] * 4)
        self.assertEqual(beats[4:8], [0] * 4)
        self.assertEqual(beats[8], single(1.0) | single(2.0) << 32 | single(3.0) << 64 | single(4.0) << 96)
        self.assertEqual(beats[9], single(5.0) | single(6.0) << 32 | single(7.0) << 64 | single(0.5) << 96)
        self.assertEqual(beats[10], 0x123456)

    def test_result_word(self):
        outputs = {'out.tnear': 0x40400000, 'out.hit': 0x3F800000, 'out.ox': 1, 'out.oy': 2, 'out.oz': 3,
                   'out.dx': 4, 'out.dy': 5, 'out.dz': 6}
        word = model.result_word(0xFEDCBA, outputs)
        self.assertEqual(word & 0xFFFFFFFF, 0x01FEDCBA)
        self.assertEqual(word >> 32, 0x40400000 | 1 << 32 | 2 << 64 | 3 << 96 | 4 << 128 | 5 << 160 | 6 << 192)
        outputs['out.hit'] = 0
        self.assertEqual(model.result_word(0xFEDCBA, outputs) & 0xFFFFFFFF, 0x00FEDCBA)


# ============================================================================
# Index unit and store
# ============================================================================
def index_of(time, start=0.0, inverse=1.0, count=2, base=0):
    job = model.job_fields(time=time, start=start, inverse_interval=inverse, count=count, base=base)
    return model.keyframe_index(job)


class IndexUnit(unittest.TestCase):

    def test_corners(self):
        inf = model.POS_INF
        # time, start, inverse, count, base -> index, fraction, address 0, address 1
        table = [((0.25, 0.0, 1.0, 2, 0),        (0, 0.25, 0, 1)),
                 ((-1.5, 0.0, 1.0, 2, 0),        (0, 0.0, 0, 1)),
                 ((5.0, 0.0, 1.0, 2, 0),         (0, 1.0, 0, 1)),
                 ((2.5, 0.0, 1.0, 4, 7),         (2, 0.5, 9, 10)),
                 ((2.0, 0.0, 1.0, 4, 7),         (2, 0.0, 9, 10)),
                 ((3.0, 0.0, 1.0, 4, 7),         (2, 1.0, 9, 10)),
                 ((2.9999998, 0.0, 1.0, 4, 7),   (2, value(single(2.9999998)) - 2, 9, 10)),
                 ((0.75, 0.0, 1.0, 0, 0),        (0, 0.75, 0, 1)),
                 ((7.0, 0.0, 1.0, 1, 0),         (0, 1.0, 0, 1)),
                 ((600.0, 0.0, 1.0, 512, 5),     (510, 1.0, 3, 4)),
                 ((600.0, 0.0, 1.0, 513, 5),     (510, 1.0, 3, 4)),
                 ((600.0, 0.0, 1.0, 1023, 5),    (510, 1.0, 3, 4)),
                 ((300.5, 0.0, 1.0, 1023, 5),    (300, 0.5, 305, 306)),
                 ((0.25, 0.0, 1.0, 2, 511),      (0, 0.25, 511, 0)),
                 ((1.5, 0.0, 1.0, 4, 510),       (1, 0.5, 511, 0)),
                 ((600.0, 0.0, 1.0, 512, 511),   (510, 1.0, 509, 510)),
                 ((5.0, 0.0, 0.0, 8, 0),         (0, 0.0, 0, 1)),
                 ((5.0, 0.0, -2.0, 8, 0),        (0, 0.0, 0, 1)),
                 ((5.0, 0.0, inf, 8, 0),         (6, 1.0, 6, 7)),
                 ((5.0, 5.0, inf, 8, 0),         (0, 0.0, 0, 1)),
                 ((5.0, 0.0, model.QNAN, 8, 0),  (0, 0.0, 0, 1)),
                 ((model.QNAN, 0.0, 1.0, 8, 0),  (0, 0.0, 0, 1)),
                 ((model.NEG_INF, 0.0, 1.0, 8, 0), (0, 0.0, 0, 1)),
                 ((5.0, model.NEG_INF, 1.0, 8, 0), (6, 1.0, 6, 7)),
                 ((5.0, 0.0, model.SUBNORMAL, 8, 0), (0, 0.0, 0, 1)),
                 ((1.0000001, 1.0, 1048576.0, 4, 0), (0, 0.125, 0, 1)),
                 ((16777216.0, -1.0, 2.0 ** -24, 4, 0), (1, 0.0, 1, 2)),
                 ((3e38, -3e38, 1.0, 4, 0),      (2, 1.0, 2, 3))]
        for arguments, (index, fraction, address0, address1) in table:
            result = index_of(*arguments)
            self.assertEqual((result.index, value(result.fraction), result.address0, result.address1),
                             (index, fraction, address0, address1), str(arguments))

    def test_negative_zero_gives_positive_fraction(self):
        result = index_of(model.NEG_ZERO, 0.0)
        self.assertEqual(result.product, model.NEG_ZERO)
        self.assertEqual((result.position, result.fraction), (0, 0))

    def test_fraction_is_exact(self):
        rng = random.Random(SEED)
        for _ in range(5000):
            count = rng.randrange(0, 1024)
            result = index_of(rng.uniform(-10, 600), rng.uniform(-5, 5), rng.uniform(0, 4), count, rng.randrange(512))
            used = min(max(count, 2), 512)
            self.assertEqual(result.count, used)
            self.assertTrue(0 <= result.index <= used - 2)
            self.assertTrue(0.0 <= value(result.fraction) <= 1.0)
            self.assertEqual(result.index + value(result.fraction), value(result.position))
            self.assertTrue(0.0 <= value(result.position) <= used - 1)


class KeyframeStoreTest(unittest.TestCase):

    def test_pairs_and_banks(self):
        rng = random.Random(SEED)
        records = [rng.getrandbits(512) for _ in range(512)]
        store = model.KeyframeStore()
        for address, record in enumerate(records):
            store.write(address, record)
        for address in range(512):
            self.assertEqual(store.read(address), (records[address], records[(address + 1) % 512]))
        self.assertEqual(store.banks['o1'][3], records[7] >> 256)
        self.assertEqual(store.banks['e0'][255], records[510] & ((1 << 256) - 1))

    def test_job_result_uses_store(self):
        store = model.special_store()
        name, job, records = model.special_cases()[0]
        trace = model.trace_job(model.pack_job(job), store)
        self.assertEqual(trace['records'], tuple(model.pack_record(records[a])
                                                 for a in (trace['index'].address0, trace['index'].address1)))
        self.assertEqual(model.job_result(model.pack_job(job), store), trace['result'])


# ============================================================================
# Configuration chain
# ============================================================================
def writes(actions):
    return [(action.address, action.value) for action in actions if action.kind == 'write']


def masks(actions):
    return [action.value for action in actions if action.kind == 'mask']


class Chain(unittest.TestCase):

    def setUp(self):
        rng = random.Random(SEED)
        self.record = rng.getrandbits(512)
        self.other = rng.getrandbits(512)

    def test_header_fields(self):
        header = model.chain_header(model.OPCODE_KEYFRAME_WRITE, hop=63, broadcast=True, address=511, mask=0xABC)
        self.assertEqual(header, 63 | 1 << 6 | 1 << 8 | 511 << 12 | 0xABC << 32)
        self.assertEqual(model.parse_header(header),
                         {'hop': 63, 'broadcast': 1, 'opcode': 1, 'address': 511, 'mask': 0xABC})

    def test_write_hop_zero(self):
        packet = model.keyframe_write_packet(300, self.record)
        self.assertEqual(len(packet), 9)
        self.assertEqual(packet[1], (0, self.record & ((1 << 64) - 1)))
        actions, forwarded = model.decode_chain(packet)
        self.assertEqual(writes(actions), [(300, self.record)])
        self.assertEqual(actions[0].event, 8)
        self.assertEqual(forwarded, [])

    def test_hop_63_forwarded(self):
        packet = model.keyframe_write_packet(5, self.record, hop=63)
        actions, forwarded = model.decode_chain(packet)
        self.assertEqual(actions, [])
        self.assertEqual(forwarded[0], (1, packet[0][1] - 1))
        self.assertEqual(model.parse_header(forwarded[0][1])['hop'], 62)
        self.assertEqual(forwarded[1:], packet[1:])

    def test_hop_count_selects_copy(self):
        for hop in (0, 1, 17, 63):
            stream = model.tile_enable_packet(0x5A5, hop=hop) + model.keyframe_write_packet(9, self.record, hop=hop)
            for copy in range(64):
                actions, stream = model.decode_chain(stream)
                if copy == hop:
                    self.assertEqual((masks(actions), writes(actions)), ([0x5A5], [(9, self.record)]))
                else:
                    self.assertEqual(actions, [])
            self.assertEqual(stream, [])

    def test_broadcast(self):
        stream = model.keyframe_write_packet(44, self.record, hop=3, broadcast=True)
        stream += model.tile_enable_packet(0x00F, hop=0, broadcast=True)
        original = list(stream)
        for _ in range(3):
            actions, stream = model.decode_chain(stream)
            self.assertEqual(writes(actions), [(44, self.record)])
            self.assertEqual(masks(actions), [0x00F])
            self.assertEqual(stream, original)

    def test_unknown_opcode(self):
        for opcode in (0, 3, 15):
            stream = model.chain_packet(opcode, data=[1, 2, 3, 4, 5, 6, 7, 8, 9])
            stream += model.keyframe_write_packet(1, self.record)
            actions, forwarded = model.decode_chain(stream)
            self.assertEqual(actions, [model.ChainAction(18, 'write', 1, self.record)])
            self.assertEqual(forwarded, [])
            packet = model.chain_packet(opcode, hop=2, data=[1, 2])
            actions, forwarded = model.decode_chain(packet)
            self.assertEqual((actions, len(forwarded)), ([], 3))

    def test_cut_packet(self):
        stream = model.keyframe_write_packet(2, self.other)[:6] + model.keyframe_write_packet(3, self.record)
        actions, _ = model.decode_chain(stream)
        self.assertEqual(writes(actions), [(3, self.record)])
        stream = model.keyframe_write_packet(2, self.other)[:8] + model.tile_enable_packet(0x001)
        actions, _ = model.decode_chain(stream)
        self.assertEqual((writes(actions), masks(actions)), ([], [0x001]))

    def test_reset_mid_packet(self):
        packet = model.keyframe_write_packet(8, self.other)
        stream = model.tile_enable_packet(0x000) + packet[:5] + [model.RESET] + packet[5:]
        stream += model.keyframe_write_packet(8, self.record)
        decoder = model.ChainDecoder()
        actions, forwarded = model.decode_chain(stream, decoder)
        self.assertEqual(masks(actions), [0x000, model.MASK_AFTER_RESET])
        self.assertEqual(writes(actions), [(8, self.record)])
        self.assertEqual(decoder.mask, 0xFFF)
        self.assertEqual(forwarded, [])

    def test_reset_mid_forward(self):
        packet = model.keyframe_write_packet(8, self.other, hop=1)
        actions, forwarded = model.decode_chain(packet[:3] + [model.RESET] + packet[3:])
        self.assertEqual(len(forwarded), 3)
        actions, _ = model.decode_chain(forwarded)
        self.assertEqual(writes(actions), [])

    def test_gaps(self):
        packet = model.keyframe_write_packet(77, self.record)
        gapped = []
        for beat in packet:
            gapped += [beat, None, None]
        actions, _ = model.decode_chain(gapped)
        self.assertEqual(writes(actions), [(77, self.record)])

    def test_beats_without_header(self):
        stream = [(0, 1), (0, 2)] + model.tile_enable_packet(0x0F0, hop=1)
        actions, forwarded = model.decode_chain(stream)
        self.assertEqual(actions, [])
        self.assertEqual(forwarded, [(1, model.chain_header(model.OPCODE_TILE_ENABLE, mask=0x0F0))])

    def test_extra_data_beats_ignored(self):
        stream = model.keyframe_write_packet(10, self.record) + [(0, 5)] * 9
        stream += model.tile_enable_packet(0x123) + [(0, 0xFFFF)] * 3
        actions, forwarded = model.decode_chain(stream)
        self.assertEqual(writes(actions), [(10, self.record)])
        self.assertEqual(masks(actions), [0x123])
        self.assertEqual(forwarded, [])

    def test_tile_enable_forwarded_with_data(self):
        stream = model.tile_enable_packet(0x0AA, hop=2) + [(0, 7)]
        actions, forwarded = model.decode_chain(stream)
        self.assertEqual(actions, [])
        self.assertEqual(forwarded, [(1, stream[0][1] - 1), (0, 7)])


# ============================================================================
# Special cases
# ============================================================================
REQUIRED_CASES = {
    'hit', 'miss', 'direction_x_pos_zero', 'direction_x_neg_zero', 'parallel_outside_slab',
    'parallel_on_boundary', 'origin_on_boundary', 'time_before_start', 'time_after_end', 'count_0',
    'count_1', 'count_513', 'count_1023', 'base_511_wrap', 'base_510_index_1', 'inverse_zero',
    'inverse_inf', 'inverse_nan', 'tmax_negative', 'tmax_nan', 'quat_zero', 'scale_tiny', 'quat_huge',
    'origin_huge_overflow', 'time_minus_start_overflow'}


class SpecialCases(unittest.TestCase):

    def setUp(self):
        self.cases = model.special_cases()
        self.store = model.special_store()
        self.results = {}
        for name, job, _ in self.cases:
            self.results[name] = model.trace_job(model.pack_job(job), self.store)

    def test_names_and_records(self):
        names = [name for name, _, _ in self.cases]
        self.assertEqual(len(names), len(set(names)))
        self.assertTrue(REQUIRED_CASES <= set(names), REQUIRED_CASES - set(names))
        for name, job, records in self.cases:
            index = self.results[name]['index']
            self.assertEqual(set(records), {index.address0, index.address1}, name)
            for address, record in records.items():
                self.assertEqual(self.store.record(address), model.pack_record(record), name)
        self.assertEqual(len(model.special_jobs()), len(self.cases))

    def test_every_input_class_has_nan_inf_subnormal(self):
        names = {name for name, _, _ in self.cases}
        for field in ('origin', 'direction', 'tmax', 'time', 'start', 'inverse', 'scale', 'quat',
                      'translation', 'box_min', 'box_max'):
            for kind in ('nan', 'inf', 'subnormal'):
                self.assertTrue(any(name.startswith(field) and kind in name for name in names),
                                '%s %s' % (field, kind))

    def test_expected_outcomes(self):
        def hit(name):
            return self.results[name]['outputs']['out.hit'] != 0

        for name in ('hit', 'origin_inside', 'exit_at_tmax', 'direction_x_pos_zero', 'direction_x_neg_zero',
                     'direction_zero_inside', 'moving_rotated', 'tmax_nan', 'tmax_zero_inside'):
            self.assertTrue(hit(name), name)
        for name in ('miss', 'box_behind', 'beyond_tmax', 'parallel_outside_slab', 'parallel_on_boundary',
                     'direction_zero_outside', 'tmax_negative', 'tmax_zero', 'scale_tiny'):
            self.assertFalse(hit(name), name)
        self.assertEqual(value(self.results['hit']['outputs']['out.tnear']), 3.0)
        self.assertEqual(value(self.results['origin_inside']['outputs']['out.tnear']), 0.0)

        index = self.results['base_511_wrap']['index']
        self.assertEqual((index.address0, index.address1), (511, 0))
        self.assertEqual(self.results['count_1023']['index'].count, 512)
        self.assertEqual(self.results['count_0']['index'].count, 2)
        for name in ('quat_zero', 'quat_antipodal', 'origin_nan'):
            self.assertEqual(self.results[name]['outputs']['out.ox'], CANONICAL_NAN, name)

        # a NaN ray drops out of MIN and MAX, so it hits at 0 within tmax
        self.assertTrue(hit('quat_zero'))
        self.assertEqual(self.results['quat_zero']['outputs']['out.tnear'], 0)

    def test_double_reference_on_plain_cases(self):
        for name in ('hit', 'miss', 'moving_rotated', 'negative_scale', 'count_4_inside'):
            words = self.results[name]['words']
            expected = reference(words)
            outputs = self.results[name]['outputs']
            self.assertEqual(outputs['out.hit'] != 0, expected['hit'], name)
            self.assertAlmostEqual(value(outputs['out.tnear']), expected['tnear'], places=4, msg=name)


if __name__ == '__main__':
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    outcome = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(outcome.failures) + len(outcome.errors)
    print('%d passed, %d failed' % (outcome.testsRun - failed, failed))
    sys.exit(1 if failed or not outcome.testsRun else 0)
