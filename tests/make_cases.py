#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Testbench vectors from the reference model
# ============================================================================
"""Vectors for tb/munising_miu_tb.sv: for each run a script of commands that
the bench plays cycle by cycle, the job words and the results that
model.miu_model expects, with the keyframe store and the configuration
decoder followed through every beat and reset of the script."""

import argparse
import math
import os
import random
import sys
from dataclasses import replace
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, 'tests'))

from model import fp32  # noqa: E402
from model import graph  # noqa: E402
from model import miu_model as miu  # noqa: E402
import pipe_map  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases')

# ============================================================================
# Script format (tb/munising_miu_tb.sv reads the same fields)
# ============================================================================
OP_END      = 0
OP_JOB      = 1
OP_JOBS     = 2
OP_BEAT     = 3
OP_IDLE     = 4
OP_ACCEPTED = 5
OP_DRAIN    = 6
OP_READY    = 7
OP_RESET    = 8
OP_BLOCKED  = 9
OP_MARK     = 10
OP_SCAN     = 11
OP_GLITCH   = 12
OP_HEADER   = 15

MARK_STEADY_START = 1
MARK_STEADY_END   = 2
MARK_IDLE_START   = 3
MARK_IDLE_END     = 4
MARK_LATENCY      = 5
MARK_STALL_START  = 6
MARK_STALL_END    = 7

READY_HIGH   = 0
READY_RANDOM = 1
READY_LOW    = 2

FLAG_SOP      = 1
FLAG_FORWARD  = 2
FLAG_OUT_SOP  = 4
FLAG_ABSOLUTE = 8
FLAG_EDGE     = 16

GLITCH_LOW  = 0
GLITCH_HIGH = 1

NO_REF       = 0xFFFF
MAX_JOBS     = 4096
ORDER_CYCLES = 16
FRAME        = 64
HUB_RESET    = 9

# Longer than the longest scan chain (500 flops), so that every flop holds
# data shifted in from scan_in when scan_en falls, whatever it held before.
SCAN_CYCLES  = 512


# A command word holds op in bits 255:248, a in 247:224, b in 223:192, the
# two record references in 191:176 and 175:160, flags in 159:152, and a
# chain beat in 127:64 with its forwarded form in 63:0. JOB takes the job
# index in a and its delay in b, JOBS the first index and a count, BEAT the
# idle cycles before it, and every wait its time-out. SCAN sets scan_en to
# a, and GLITCH pulses rst_n low inside one cycle, in the low clock phase
# (a = 0) or the high phase (a = 1). RESET with FLAG_EDGE requires a job and
# a result to transfer at the edge that first samples rst_n low.
def command(op, a=0, b=0, ref0=NO_REF, ref1=NO_REF, flags=0, data_in=0, data_out=0):
    return ((op << 248) | (a << 224) | (b << 192) | (ref0 << 176) | (ref1 << 160) |
            (flags << 152) | (data_in << 64) | data_out)


class RecordPair:
    """Stands in for the store when a job's two records are given directly."""

    def __init__(self, first, second):
        self.records = (first, second)

    def read(self, address):
        return self.records


# ============================================================================
# Run builder
# ============================================================================
class Run:
    """One bench run: its script, its jobs and their expected results.

    self.now counts the cycles that have surely passed at the current point
    of the script, so a job that reads a record is known to be accepted at
    least now - write cycles after the write's last beat."""

    def __init__(self, name, seed, alternatives=1, junk=True):
        self.name = name
        self.random = random.Random(seed)
        self.alternatives = alternatives
        self.junk = junk
        self.store = miu.KeyframeStore()
        self.written = set()
        self.decoder = miu.ChainDecoder()
        self.mask = miu.MASK_AFTER_RESET
        self.lines = []
        self.jobs = {}
        self.results = {}
        self.flight = []
        self.last_write = {}
        self.next_index = 0
        self.now = 0
        self.waits = 0
        self.last_beat = -100

    # script lines
    def _line(self, op, **fields):
        self.lines.append(dict(op=op, **fields))
        return len(self.lines)

    def idle(self, cycles):
        if cycles > 0:
            self._line(OP_IDLE, b=cycles)
            self.now += cycles

    def ready(self, mode, percent=100):
        self._line(OP_READY, a=mode, b=percent)

    def mark(self, which):
        self._line(OP_MARK, a=which)

    def accepted(self, timeout=None):
        timeout = timeout or 2000 + FRAME * len(self.flight)
        self._line(OP_ACCEPTED, b=timeout)
        self.waits += timeout

    def blocked(self, cycles, timeout=2000):
        self._line(OP_BLOCKED, a=cycles, b=timeout)
        self.now += cycles
        self.waits += timeout

    def drain(self, timeout=None):
        if self.flight and self.mask == 0:
            raise ValueError('%s: drain with every tile disabled' % self.name)
        timeout = timeout or 3000 + FRAME * len(self.flight)
        self._line(OP_DRAIN, b=timeout)
        self.waits += 2 * timeout
        for entry in self.flight:
            self._finish_job(entry)
        self.flight = []

    def reset(self, cycles, edge=False):
        # Beats within four cycles of the reset would be cut in the chain
        # registers, which the decoder model does not follow.
        self.idle(self.last_beat + 5 - self.now)
        self._line(OP_RESET, b=cycles, flags=FLAG_EDGE if edge else 0)
        self.now += cycles + HUB_RESET
        self.decoder.reset()
        self.mask = miu.MASK_AFTER_RESET

    def glitch(self, phase):
        self._line(OP_GLITCH, a=phase)
        self.now += 1

    def scan(self, address, record, reset_cycles=4):
        """scan_en high for SCAN_CYCLES with a keyframe write to address
        inside, then a reset that starts as scan_en falls. The store keeps
        its old record."""
        self._line(OP_SCAN, a=1)
        start = self.now
        self.idle(16)
        for sop, data in miu.keyframe_write_packet(address, record):
            self.decoder.beat(sop, data)
            self._line(OP_BEAT, flags=FLAG_SOP if sop else 0, data_in=data)
            self.last_beat = self.now
            self.now += 1
        self.idle(start + SCAN_CYCLES - self.now)
        self._line(OP_SCAN, a=0)
        self.reset(reset_cycles)

    # chain
    def beat(self, sop, data, gap=0):
        forwarded, actions = self.decoder.beat(sop, data)
        flags = FLAG_SOP if sop else 0
        data_out = 0
        if forwarded is not None:
            flags |= FLAG_FORWARD | (FLAG_OUT_SOP if forwarded[0] else 0)
            data_out = forwarded[1]
        line = self._line(OP_BEAT, b=gap, flags=flags, data_in=data, data_out=data_out)
        cycle = self.now + gap
        self.now = cycle + 1
        self.last_beat = cycle
        for kind, address, value in actions:
            if kind == 'write':
                self._write(address, value, line, cycle)
            elif kind == 'mask':
                self.mask = value
        return line

    def packet(self, beats, gaps=None):
        gaps = gaps or [0] * len(beats)
        for (sop, data), gap in zip(beats, gaps):
            self.beat(sop, data, gap)

    def write(self, address, record, hop=0, broadcast=False, gaps=None):
        self.packet(miu.keyframe_write_packet(address, record, hop, broadcast), gaps)

    def enable(self, mask, hop=0, broadcast=False):
        self.packet(miu.tile_enable_packet(mask, hop, broadcast))

    def load(self, records):
        for address in sorted(records):
            self.write(address, records[address])
        self.idle(ORDER_CYCLES + 4)

    def _write(self, address, record, line, cycle):
        old = self.store.record(address) if address in self.written else None
        self.store.write(address, record)
        self.written.add(address)
        event = {'line': line, 'cycle': cycle, 'old': old, 'new': record}
        self.last_write[address] = event
        for entry in self.flight:
            for r, read in enumerate(entry['addresses']):
                if read == address:
                    self._relate(entry, r, event)

    # jobs
    def _relate(self, entry, r, event):
        if self.alternatives == 1:
            raise ValueError('%s: job %d reads keyframe %d while it is rewritten'
                             % (self.name, entry['index'], entry['addresses'][r]))
        if entry['refs'][r] != NO_REF or event['old'] is None:
            raise ValueError('%s: job %d has no single old and new value of keyframe %d'
                             % (self.name, entry['index'], entry['addresses'][r]))
        entry['refs'][r] = event['line']
        entry['records'][r] = (event['old'], event['new'])

    def _enter(self, job, delay, keep_tag):
        if keep_tag:
            index = job.tag & (MAX_JOBS - 1)
        else:
            index = self.next_index
            job = replace(job, tag=(self.random.getrandbits(12) << 12) | index)
        if index in self.jobs or index >= MAX_JOBS:
            raise ValueError('%s: job index %d taken' % (self.name, index))
        if not keep_tag:
            self.next_index = index + 1
        word = miu.pack_job(job)
        place = miu.keyframe_index(job)
        addresses = (place.address0, place.address1)
        for address in addresses:
            if address not in self.written:
                raise ValueError('%s: job %d reads keyframe %d, never written' % (self.name, index, address))
        self.jobs[index] = word
        entry = {'index': index, 'word': word, 'addresses': addresses, 'refs': [NO_REF, NO_REF],
                 'records': [(self.store.record(a),) * 2 for a in addresses]}
        start = self.now + delay
        for r, address in enumerate(addresses):
            event = self.last_write[address]
            if start - event['cycle'] < ORDER_CYCLES:
                self._relate(entry, r, event)
        self.flight.append(entry)
        return entry

    def job(self, job, delay=0, absolute=False, keep_tag=False):
        entry = self._enter(job, delay, keep_tag)
        entry['line'] = self._line(OP_JOB, a=entry['index'], b=delay,
                                   flags=FLAG_ABSOLUTE if absolute else 0)
        return entry['index']

    def job_list(self, jobs):
        """Jobs presented back to back, as one command where none of them
        may see a recent keyframe write."""
        first = self.next_index
        entries = [self._enter(job, 0, False) for job in jobs]
        if all(entry['refs'] == [NO_REF, NO_REF] for entry in entries):
            self._line(OP_JOBS, a=first, b=len(jobs))
            return
        for entry in entries:
            entry['line'] = self._line(OP_JOB, a=entry['index'], b=0)

    def _finish_job(self, entry):
        results = []
        for combination in range(self.alternatives):
            first = entry['records'][0][combination & 1]
            second = entry['records'][1][(combination >> 1) & 1]
            results.append(miu.job_result(entry['word'], RecordPair(first, second)))
        self.results[entry['index']] = results
        if 'line' in entry:
            self.lines[entry['line'] - 1]['ref0'] = entry['refs'][0]
            self.lines[entry['line'] - 1]['ref1'] = entry['refs'][1]

    # output
    def words(self):
        if self.flight:
            raise ValueError('%s: script ends with jobs in flight' % self.name)
        count = max(self.jobs) + 1 if self.jobs else 0
        watchdog = self.now + self.waits + 5000
        header = command(OP_HEADER, a=count, b=watchdog, ref0=self.alternatives, ref1=int(self.junk))
        body = [command(**line) for line in self.lines] + [command(OP_END)]
        return [header] + body

    def files(self):
        script = self.words()
        jobs = [(index, [self.jobs[index]]) for index in sorted(self.jobs)]
        results = [(index * self.alternatives, self.results[index]) for index in sorted(self.jobs)]
        return {self.name + '.script.hex': ('Bench script', 64, [(0, script)]),
                self.name + '.jobs.hex': ('Job words', 96, jobs),
                self.name + '.results.hex': ('Expected results', 64, results)}


def hex_file(name, title, digits, blocks):
    rule = '// ' + '=' * 76
    lines = [rule, '// %s  %s, generated by tests/make_cases.py' % (name, title), rule]
    address = 0
    for start, words in blocks:
        if start != address:
            lines.append('@%x' % start)
        lines += ['%0*x' % (digits, word) for word in words]
        address = start + len(words)
    return '\n'.join(lines) + '\n'


# ============================================================================
# Keyframes and rays
# ============================================================================
def bits(value):
    return miu.f32(value)


def random_frame(rng, previous=None):
    if previous is None:
        frame = {'scale': [rng.uniform(0.5, 2.0) * (-1.0 if rng.random() < 0.05 else 1.0) for _ in range(3)],
                 'quat': [rng.gauss(0.0, 1.0) for _ in range(4)],
                 'trans': [rng.uniform(-10.0, 10.0) for _ in range(3)],
                 'low': [-rng.uniform(0.5, 3.0) for _ in range(3)],
                 'high': [rng.uniform(0.5, 3.0) for _ in range(3)]}
    else:
        frame = {'scale': [v * rng.uniform(0.8, 1.25) for v in previous['scale']],
                 'quat': [v + rng.gauss(0.0, 0.3) for v in previous['quat']],
                 'trans': [v + rng.gauss(0.0, 1.0) for v in previous['trans']],
                 'low': [v * rng.uniform(0.8, 1.25) for v in previous['low']],
                 'high': [v * rng.uniform(0.8, 1.25) for v in previous['high']]}
    return frame


def frame_record(frame):
    return miu.pack_record(miu.keyframe(scale=tuple(frame['scale']), quat=tuple(frame['quat']),
                                        translation=tuple(frame['trans']), box_min=tuple(frame['low']),
                                        box_max=tuple(frame['high'])))


class Instance:
    def __init__(self, rng, base, count):
        self.base = base
        self.count = count
        self.frames = []
        for _ in range(count):
            self.frames.append(random_frame(rng, self.frames[-1] if self.frames else None))
        self.start = rng.uniform(-50.0, 50.0)
        self.interval = rng.uniform(0.05, 4.0)

    def records(self):
        return {(self.base + k) % 512: frame_record(frame) for k, frame in enumerate(self.frames)}

    def addresses(self):
        return {(self.base + k) % 512 for k in range(self.count)}


def instances(rng, bases_and_counts):
    return [Instance(rng, base, count) for base, count in bases_and_counts]


def all_records(group):
    records = {}
    for instance in group:
        records.update(instance.records())
    return records


def ray_job(rng, instance, position=None):
    """A ray aimed near the instance at a time inside or just outside its keyframes."""
    if position is None:
        position = rng.uniform(-0.3, instance.count - 0.7)
    frame = instance.frames[min(max(int(position), 0), instance.count - 1)]
    target = [t + rng.gauss(0.0, 2.0) for t in frame['trans']]
    heading = [rng.gauss(0.0, 1.0) for _ in range(3)]
    length = math.sqrt(sum(h * h for h in heading)) or 1.0
    heading = [h / length for h in heading]
    distance = rng.uniform(4.0, 25.0)
    origin = tuple(t - h * distance for t, h in zip(target, heading))
    speed = rng.uniform(0.25, 4.0)
    direction = [h * speed for h in heading]
    if rng.random() < 0.05:
        direction[rng.randrange(3)] = rng.choice((0.0, miu.NEG_ZERO))
    tmax = rng.uniform(1.0, 40.0) if rng.random() < 0.7 else 1e30
    time = instance.start + position * instance.interval
    return miu.job_fields(origin=origin, direction=tuple(direction), tmax=tmax, time=time,
                          start=instance.start, inverse_interval=bits(1.0 / instance.interval),
                          base=instance.base, count=instance.count,
                          reserved=rng.getrandbits(21))


def pair_job(rng, base, fraction=0.375):
    """A job that blends keyframes base and base + 1 with the given fraction."""
    start = rng.uniform(-8.0, 8.0)
    return miu.job_fields(origin=(rng.uniform(-6.0, -3.0), rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)),
                          direction=(1.0, rng.uniform(-0.1, 0.1), rng.uniform(-0.1, 0.1)),
                          tmax=50.0, time=start + fraction * 2.0, start=start, inverse_interval=0.5,
                          base=base, count=2, reserved=rng.getrandbits(21))


def plain_record(rng):
    frame = random_frame(rng)
    frame['trans'] = [rng.uniform(-1.0, 1.0) for _ in range(3)]
    return frame_record(frame)


def mix(rng, group, count):
    return [ray_job(rng, rng.choice(group)) for _ in range(count)]


# ============================================================================
# Runs
# ============================================================================
def run_workload():
    run = Run('workload', 11, junk=False)
    rng = run.random
    layout = [(508, 8), (20, 16), (40, 12), (60, 8), (80, 6), (100, 4), (110, 2), (120, 3),
              (140, 16), (170, 12), (200, 8), (230, 6), (260, 4), (300, 2), (350, 9), (400, 5)]
    group = instances(rng, layout)
    run.reset(4)
    run.load(all_records(group))

    run.ready(READY_RANDOM, 97)
    run.job_list(mix(rng, group, 880))
    run.idle(12 * FRAME)
    run.mark(MARK_STEADY_START)
    run.idle(48 * FRAME)
    run.mark(MARK_STEADY_END)
    run.accepted(6000)
    run.ready(READY_HIGH)
    run.drain()

    run.idle(FRAME)
    run.mark(MARK_IDLE_START)
    run.idle(16 * FRAME)
    run.mark(MARK_IDLE_END)
    return run


LIGHT_SPACINGS = (18, 20, 22)
LIGHT_JOBS     = 40
TRIO_ROUNDS    = 8
TRIO_SPACING   = 9
SINGLE_MASKS   = (0xFF9, 0xFE7, 0xEBF, 0x9FF)


def run_latency():
    run = Run('latency', 12)
    rng = run.random
    group = instances(rng, [(0, 8), (9, 8)])
    run.reset(4)
    run.load(all_records(group))
    run.ready(READY_HIGH)

    for tile in range(12):
        run.enable(1 << tile)
        run.idle(8)
        run.job(ray_job(rng, rng.choice(group)))
        run.drain(1000)

    run.enable(0xFFF)
    for _ in range(6):
        run.idle(rng.choice((1, 5, 30, 100, 200)))
        run.job(ray_job(rng, rng.choice(group)))
        run.drain(1000)

    # A quarter of the rated rate leaves an idle tile in every lane, so no
    # job meets contention. A job line takes no cycle, and the idle after it
    # sets the cycles from one acceptance to the next.
    for spacing in LIGHT_SPACINGS:
        run.idle(4 * FRAME)
        for _ in range(LIGHT_JOBS):
            run.job(ray_job(rng, rng.choice(group)))
            run.idle(spacing)
        run.drain()

    # Jobs 9 cycles apart reach each lane 36 cycles apart, so that the third
    # of three finds the lane's first two tiles busy with their slots back,
    # and only the job counts send it to the idle third tile.
    for _ in range(TRIO_ROUNDS):
        run.idle(4 * FRAME)
        for _ in range(12):
            run.job(ray_job(rng, rng.choice(group)))
            run.idle(TRIO_SPACING)
        run.drain()

    # Each lane in turn keeps one enabled tile. That tile still holds its
    # last job when the lane's turn comes round again at a quarter of the
    # rated rate, so the job must go to a lane with an idle tile.
    for mask in SINGLE_MASKS:
        run.enable(mask)
        for spacing in LIGHT_SPACINGS:
            run.idle(4 * FRAME)
            for _ in range(LIGHT_JOBS):
                run.job(ray_job(rng, rng.choice(group)))
                run.idle(spacing)
            run.drain()
    run.enable(0xFFF)
    run.mark(MARK_LATENCY)
    return run



STALL_JOBS   = 480
STALL_SETTLE = 2
STALL_FRAMES = 16


def run_backpressure():
    run = Run('backpressure', 13)
    rng = run.random
    group = instances(rng, [(0, 8), (8, 8), (16, 12), (28, 4)])
    run.reset(4)
    run.load(all_records(group))

    run.ready(READY_RANDOM, 50)
    run.job_list(mix(rng, group, 420))
    run.idle(600)

    # long stall fills every result buffer, slot and lane
    run.ready(READY_LOW)
    run.blocked(200)
    run.idle(300)
    run.ready(READY_HIGH)
    run.idle(400)

    run.ready(READY_RANDOM, 20)
    run.idle(500)
    for stall in (150, 350, 240):
        run.ready(READY_LOW)
        run.idle(stall)
        run.ready(READY_RANDOM, 70)
        run.idle(300)
    run.accepted()
    run.ready(READY_HIGH)
    run.drain()

    # The rate after a long stall at full load is measured over whole frames.
    # Three tiles of a lane restart together there, and a slot refilled late
    # would cost a frame for good. The window starts two frames after
    # res_ready rises, because the block is still full in the first frame and
    # takes fewer jobs than its tiles start.
    run.job_list(mix(rng, group, STALL_JOBS))
    run.idle(400)
    run.ready(READY_LOW)
    run.blocked(100)
    run.idle(300)
    run.ready(READY_HIGH)
    run.idle(STALL_SETTLE * FRAME)
    run.mark(MARK_STALL_START)
    run.idle(STALL_FRAMES * FRAME)
    run.mark(MARK_STALL_END)
    run.accepted()
    run.drain()
    return run


def run_reset():
    run = Run('reset', 14)
    rng = run.random
    group = instances(rng, [(0, 8), (8, 8), (16, 16)])
    extra = {address: plain_record(rng) for address in range(40, 46)}
    run.reset(4)
    run.load(all_records(group))
    run.load(extra)
    run.ready(READY_RANDOM, 80)
    run.job_list(mix(rng, group, 60))
    run.idle(250)

    # one-cycle pulse that cuts a keyframe write, then a job and a header
    # in the first cycle after the hub leaves reset
    run.packet(miu.keyframe_write_packet(40, plain_record(rng))[:4])
    run.reset(1)
    run.job(ray_job(rng, group[0]), absolute=True)
    run.write(42, plain_record(rng))
    run.idle(20)
    for _ in range(3):
        run.job(pair_job(rng, 40))
        run.job(pair_job(rng, 42))
    run.idle(200)

    # results held at the port, beats without a header after reset
    run.ready(READY_LOW)
    run.job_list(mix(rng, group, 40))
    run.idle(250)
    run.reset(5)
    run.ready(READY_RANDOM, 80)
    for _ in range(3):
        run.beat(0, rng.getrandbits(64))
    run.enable(0x000, hop=4)
    run.job_list(mix(rng, group, 40))
    run.idle(300)

    # long reset with every tile disabled, which reset must undo
    run.enable(0x000)
    run.job_list(mix(rng, group, 30))
    run.blocked(30)
    run.reset(24)
    run.job(ray_job(rng, group[2]), absolute=True)
    run.write(44, plain_record(rng), hop=5, broadcast=True)
    run.ready(READY_HIGH)
    run.idle(20)
    run.job(pair_job(rng, 44))
    run.accepted()
    run.drain()

    # reset of an idle block, then a job, a header and res_ready high in the
    # first cycle after it
    run.idle(40)
    run.reset(2)
    run.job(pair_job(rng, 40), absolute=True)
    run.write(43, plain_record(rng))
    run.idle(20)
    run.job(pair_job(rng, 42))
    run.drain()

    # a job and a held result transfer at the edge that starts the reset
    run.ready(READY_LOW)
    run.job_list(mix(rng, group, 30))
    run.idle(400)
    run.ready(READY_HIGH)
    run.job(ray_job(rng, group[1]), absolute=True)
    run.reset(3, edge=True)
    run.job(ray_job(rng, group[1]), absolute=True)
    run.enable(0x000, hop=2)
    run.job_list(mix(rng, group, 20))
    run.drain()

    # rst_n pulses that cover no rising edge change nothing: the jobs in
    # flight return, a keyframe write across them lands and a zero mask
    # still holds the jobs back
    run.ready(READY_RANDOM, 80)
    run.job_list(mix(rng, group, 40))
    run.idle(120)
    beats = miu.keyframe_write_packet(45, plain_record(rng))
    run.packet(beats[:4])
    run.glitch(GLITCH_LOW)
    run.packet(beats[4:])
    run.glitch(GLITCH_HIGH)
    for _ in range(6):
        run.idle(rng.randrange(5, 40))
        run.glitch(rng.choice((GLITCH_LOW, GLITCH_HIGH)))
    run.idle(20)
    run.job(pair_job(rng, 44))
    run.drain()
    run.enable(0x000)
    run.job_list(mix(rng, group, 30))
    run.blocked(30)
    run.glitch(GLITCH_LOW)
    run.glitch(GLITCH_HIGH)
    run.blocked(60)
    run.enable(0xFFF)
    run.ready(READY_HIGH)
    run.drain()
    return run


def run_scan():
    run = Run('scan', 25)
    rng = run.random
    group = instances(rng, [(0, 8), (8, 8), (16, 8)])
    run.reset(4)
    run.load(all_records(group))
    run.load({address: plain_record(rng) for address in range(60, 64)})
    run.ready(READY_RANDOM, 80)
    run.job_list(mix(rng, group, 60))
    run.accepted()

    # scan_en rises with the tiles busy and a keyframe write to 60 completes
    # during the shift. The write must not land, so the first job after the
    # reset still reads the old record, and a write after the reset must.
    # The shift may leave any state in the flops, so the jobs in flight are
    # given up to the reset and the ports are not judged until it holds them.
    # The clock gates cannot be seen at the ports and are not checked here.
    run.scan(60, plain_record(rng))
    run.ready(READY_HIGH)
    run.job(pair_job(rng, 60), absolute=True)
    run.write(62, plain_record(rng))
    run.idle(20)
    run.job(pair_job(rng, 62))
    run.job_list(mix(rng, group, 40))
    run.drain()
    return run


def run_gaps():
    run = Run('gaps', 15)
    rng = run.random
    group = instances(rng, [(0, 8), (8, 8)])
    run.reset(4)
    run.load(all_records(group))
    run.ready(READY_HIGH)

    # one tile, each job a few cycles after the last result left
    run.enable(1 << 5)
    run.idle(20)
    for gap in (0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 64):
        run.job(ray_job(rng, rng.choice(group)), delay=gap, absolute=True)
        run.drain(1000)

    # every tile, gaps counted from the last acceptance
    run.enable(0xFFF)
    for _ in range(24):
        gap = rng.choice((0, 1, 2, 5, 10, 20, 50, 64, 100, 150, 300))
        run.job(ray_job(rng, rng.choice(group)), delay=gap)
    run.drain()

    # pairs into one tile
    run.enable(1 << 10)
    for gap in (0, 3, 17, 63, 65, 130):
        run.idle(rng.randrange(0, 60))
        run.job(ray_job(rng, rng.choice(group)))
        run.job(ray_job(rng, rng.choice(group)), delay=gap)
        run.drain(1000)
    run.enable(0xFFF)
    return run


def run_late():
    run = Run('late', 16)
    rng = run.random
    group = instances(rng, [(0, 8), (8, 8)])
    run.reset(4)
    run.load(all_records(group))
    run.ready(READY_HIGH)

    # One tile of each lane is enabled, so a burst of four jobs gives each
    # of them one. Burst k leaves 64 k + phase cycles after burst 0, and the
    # tile, busy from burst 0 on, receives its job at that phase of its
    # frame, less the fixed delay of its first start.
    near = list(range(14)) + [rng.randrange(14, FRAME) for _ in range(4)]
    for mask, phases in ((0x249, list(range(FRAME))), (0x492, near), (0x924, near)):
        phases = rng.sample(phases, len(phases))
        run.enable(mask)
        run.idle(20)
        for k, phase in enumerate([0] + phases):
            for _ in range(4):
                run.job(ray_job(rng, rng.choice(group)), delay=FRAME * k + phase, absolute=True)
        run.drain(2000 + 4 * FRAME * len(phases))
        run.now += FRAME * len(phases)
    run.enable(0xFFF)
    return run


def ignored_bits(rng, opcode):
    """Random values in the header bits that a packet of this opcode ignores."""
    noise = (rng.getrandbits(1) << 7) | (rng.getrandbits(11) << 21) | (rng.getrandbits(20) << 44)
    if opcode == miu.OPCODE_KEYFRAME_WRITE:
        noise |= rng.getrandbits(12) << 32
    elif opcode == miu.OPCODE_TILE_ENABLE:
        noise |= rng.getrandbits(9) << 12
    return noise


def noisy(rng, beats):
    header = beats[0][1]
    return [(1, header | ignored_bits(rng, miu.parse_header(header)['opcode']))] + beats[1:]


def run_chain():
    run = Run('chain', 17)
    rng = run.random
    run.reset(4)

    # data beats with no packet open after reset
    for _ in range(3):
        run.beat(0, rng.getrandbits(64), gap=rng.randrange(3))
    run.load({address: plain_record(rng) for address in range(0, 50)})
    run.ready(READY_HIGH)

    def check(*bases):
        run.idle(ORDER_CYCLES + 4)
        for base in bases:
            run.job(pair_job(rng, base))
        run.drain(1000)

    # keyframe write cut by a reset, its tail then arrives with no header
    run.packet(miu.keyframe_write_packet(30, plain_record(rng))[:5])
    run.reset(1)
    for _ in range(4):
        run.beat(0, rng.getrandbits(64))
    run.write(31, plain_record(rng), gaps=[rng.randrange(4) for _ in range(9)])
    check(30)

    # keyframe write cut by the next header
    run.packet(miu.keyframe_write_packet(32, plain_record(rng))[:6])
    run.write(33, plain_record(rng))
    check(32)

    # unknown opcodes with data beats, some shaped like headers
    for opcode in (0, 3, 4, 7, 15):
        decoy = miu.chain_header(miu.OPCODE_KEYFRAME_WRITE, address=34)
        data = [rng.getrandbits(64), decoy] + [rng.getrandbits(64) for _ in range(rng.randrange(8))]
        run.packet(miu.chain_packet(opcode, address=34, data=data))
    run.packet(miu.chain_packet(5, hop=2, address=34, data=[rng.getrandbits(64) for _ in range(3)]))
    run.packet(miu.chain_packet(9, broadcast=True, address=34, data=[rng.getrandbits(64) for _ in range(2)]))
    run.write(35, plain_record(rng))
    check(34)

    # gaps inside a packet
    run.write(36, plain_record(rng), gaps=[5] + [rng.randrange(1, 13) for _ in range(8)])
    check(36)

    # broadcast, hop 1, hop 63, hop 0
    run.write(38, plain_record(rng), hop=7, broadcast=True)
    run.write(40, plain_record(rng), hop=1)
    run.write(41, plain_record(rng), hop=63)
    run.write(42, plain_record(rng), hop=0, broadcast=True)
    run.write(44, plain_record(rng), hop=0)
    check(38, 40, 42, 44)

    # header bits that the opcode does not use
    run.packet(noisy(rng, miu.keyframe_write_packet(47, plain_record(rng))))
    run.packet(noisy(rng, miu.keyframe_write_packet(1, plain_record(rng), hop=3)))
    run.packet(noisy(rng, miu.tile_enable_packet(0x000, hop=1)))
    run.packet(noisy(rng, miu.tile_enable_packet(0xFFF)))
    check(46)

    # beats after a complete write are ignored
    run.write(45, plain_record(rng))
    for _ in range(3):
        run.beat(0, rng.getrandbits(64))
    run.write(48, plain_record(rng), hop=2)
    check(45)

    # tile enables, consumed and forwarded
    run.enable(0x001)
    for _ in range(2):
        run.beat(0, rng.getrandbits(64))
    check(0, 2, 4, 6)
    run.enable(0x000, hop=3)
    check(8, 10, 12, 14)
    run.enable(0x000, hop=63)
    run.enable(0xFFF, hop=9, broadcast=True)
    run.idle(4)
    run.job_list([pair_job(rng, base) for base in range(16, 28)])
    run.drain()
    return run


def run_kforder():
    run = Run('kforder', 18, alternatives=4)
    rng = run.random
    pairs = [(100 + 2 * t) % 512 for t in range(40)] + [511]
    filler = instances(rng, [(0, 8), (8, 8)])
    run.reset(4)
    run.load(all_records(filler))
    run.load({address: plain_record(rng) for base in pairs for address in (base, (base + 1) % 512)})
    run.ready(READY_HIGH)
    run.idle(ORDER_CYCLES + 4)

    # Idle block: the job is sent d cycles after the last beat of the second
    # write, and the first write ends 9 + gap cycles before that.
    trials = [(distance, (0, 6)[k % 2]) for k, distance in enumerate(range(-12, 21))]
    trials.append((8, 0))
    for k, (distance, gap) in enumerate(trials):
        base = pairs[k] if k < len(trials) - 1 else 511
        second_end = 17 + gap
        run.job(pair_job(rng, base), delay=second_end + distance, absolute=True)
        run.write(base, plain_record(rng))
        run.write((base + 1) % 512, plain_record(rng), gaps=[gap] + [0] * 8)
        run.idle(max(4, distance + 4))
        if k % 8 == 7:
            run.drain(1000)
    run.drain(1000)

    # Loaded block: the job waits behind others, so its records are read
    # well after it is accepted.
    for k, wait in enumerate((0, 30, 60, 90, 120, 150, 200)):
        base = pairs[len(trials) - 1 + k]
        run.job_list(mix(rng, filler, 36))
        run.job(pair_job(rng, base))
        run.idle(wait)
        run.write(base, plain_record(rng))
        run.write((base + 1) % 512, plain_record(rng))
        run.drain()
    return run


def run_enables():
    run = Run('enables', 19)
    rng = run.random
    group = instances(rng, [(0, 8), (8, 8), (16, 8)])
    run.reset(4)
    run.load(all_records(group))
    run.ready(READY_RANDOM, 90)

    for mask in (0xFFE, 0xF7F, 0xFF8, 0xFC7, 0xE3F, 0x1FF, 0x924, 0x001, 0x800, 0xFFF):
        run.job_list(mix(rng, group, 36))
        run.enable(mask)
        run.idle(200)

    # every tile off: the block fills and job_ready stays low
    run.job_list(mix(rng, group, 40))
    run.enable(0x000)
    run.blocked(150, 3000)
    run.idle(200)
    run.enable(0xFFF)
    run.accepted(10000)
    run.ready(READY_HIGH)
    run.drain()

    # from idle with every tile off, then a broadcast enable
    run.enable(0x000)
    run.idle(10)
    run.job_list(mix(rng, group, 30))
    run.blocked(100)
    run.enable(0xFFF, hop=5, broadcast=True)
    run.drain()
    return run


def nearby(word, rng, span):
    """A finite FP32 pattern a few units in the last place from word."""
    step = rng.randrange(1, span + 1) * rng.choice((-1, 1))
    moved = (word & 0x7FFFFFFF) + step
    return (word & 0x80000000) | min(max(moved, 0x00800000), 0x7F7FFFFF)


def random_word(rng, low=100, high=154):
    return (rng.getrandbits(1) << 31) | (rng.randrange(low, high + 1) << 23) | rng.getrandbits(23)


def power_of_two(exponent, sign=0):
    return (sign << 31) | (exponent << 23)


def stress_words(rng, kind, turn):
    """Record words of keyframes 0 and 1 and the fraction of one stress case."""
    words0 = [random_word(rng, 120, 130) for _ in range(16)]
    words0[0:3] = [bits(rng.uniform(0.5, 2.0)) for _ in range(3)]
    fraction = rng.choice((0x35800000, 0x3F7FFFFF, 0x3F000000, 0x00800000, 0x3F800000))
    if kind == 0:
        words1 = [nearby(w, rng, 8) for w in words0]
        words1[7:10] = words0[7:10]
    elif kind == 1:
        words1 = [nearby(w, rng, 3) for w in words0]
    elif kind == 2:
        words1 = []
        for w in words0:
            exponent = (w >> 23) & 0xFF
            exponent = min(exponent + rng.randrange(24, 41), 254) if rng.random() < 0.5 else \
                max(exponent - rng.randrange(24, 41), 1)
            words1.append((w & 0x807FFFFF) | (exponent << 23))
    elif kind == 3:
        words0 = [power_of_two(rng.randrange(118, 136), rng.getrandbits(1)) for _ in range(16)]
        words1 = [nearby(w, rng, 1) if rng.random() < 0.5 else w for w in words0]
    elif kind == 4:
        words1 = [random_word(rng) for _ in range(16)]
        fraction = rng.randrange(0x33800000, 0x3F800000)
    elif kind == 5:
        # v1 = v0 (1 - 1 / f), so f (v1 - v0) + v0 cancels far below 24 bits
        fraction = rng.randrange(0x3E000000, 0x3F800000)
        f = miu.real(fraction)
        words1 = [bits(miu.real(w) * (1.0 - 1.0 / f)) if k > 2 and rng.random() < 0.7 else w
                  for k, w in enumerate(words0)]
    elif kind == 6:
        # With f = 0.75 and a significand M below 2^25 / 3 with M mod 4 = 1,
        # f (v1 - v0) lies half way between an odd and an even float, and the
        # tiny v0 of the other sign must pull the sum down to the odd one.
        fraction = 0x3F400000
        words1 = [power_of_two(rng.randrange(118, 134), rng.getrandbits(1)) | (4 * rng.randrange(0x0AAAAA) + 1)
                  for _ in range(16)]
        words0 = [power_of_two(rng.randrange(60, 90), 1 - (w >> 31)) | rng.getrandbits(23) for w in words1]
    else:
        # operands of RCP and RSQRT at both ends of the exponent range
        edge = (1, 253, 2, 254, 3, 252)[turn % 6]
        half = (edge - 127) // 2 + 127
        words0 = list(words0)
        words0[0:3] = [power_of_two(edge, rng.getrandbits(1)), power_of_two(edge) | rng.getrandbits(23),
                       power_of_two(127)]
        words0[3:7] = [power_of_two(half) | (0x400000 if turn % 2 else 0), 0, 0, 0]
        words1 = list(words0)
    return words0, words1, fraction


def stress_cases(rng, first, count):
    """Jobs whose operands cancel, round or overflow at the edges of the FMA
    and RCP datapaths."""
    cases = []
    for k in range(count):
        kind = k % 8
        words0, words1, fraction = stress_words(rng, kind, k // 8)
        records = {}
        for r, words in enumerate((words0, words1)):
            record = sum(w << (32 * i) for i, w in enumerate(words))
            records[first + 2 * k + r] = miu.unpack_record(record)
        translation = words0[7:10]
        if kind == 0:
            origin = tuple(nearby(t, rng, 1 << rng.randrange(1, 16)) for t in translation)
        else:
            origin = tuple(random_word(rng, 124, 132) for _ in range(3))
        if kind == 7 and rng.random() < 0.5:
            direction = tuple(power_of_two(rng.choice((2, 253)), rng.getrandbits(1)) for _ in range(3))
        else:
            direction = tuple(random_word(rng, 118, 130) for _ in range(3))
        job = miu.job_fields(origin=origin, direction=direction, tmax=rng.choice((50.0, miu.POS_INF)),
                             time=fraction, start=0.0, inverse_interval=1.0, base=first + 2 * k, count=2,
                             reserved=rng.getrandbits(21))
        cases.append((job, records))
    return cases


# ============================================================================
# Second FMA pipe
# ============================================================================
# The schedule issues every operation on a fixed pipe. These cases aim at
# operations of pipe 1, and generation stops when the package moves one.
PIPE_ONE_TARGETS = ('quat.z', 'trans.y', 'out.hit')

# Fraction 0.5 + 2^-24. Its significand 2^23 + 1 repeats the other factor's
# significand in the low half of the product.
HALF_PLUS_ULP = 0x3F000001
SIGN          = 0x80000000
WORD_QUAT     = 3
WORD_TRANS    = 7

CANCEL_BITS   = tuple(range(8))
STICKY_SHIFTS = ((71, True), (72, True), (73, False), (74, True))
ORDER_BITS    = (0, 4, 6, 7, 12, 20)


def tile_values(job, records):
    index = miu.keyframe_index(job)
    first = miu.pack_record(records[index.address0])
    second = miu.pack_record(records[index.address1])
    return graph.evaluate(miu.tile_words(job, first, second, index.fraction), every_value=True)


def frame_words(rng):
    frame = random_frame(rng)
    frame['trans'] = [rng.uniform(-1.0, 1.0) for _ in range(3)]
    return [bits(value) for key in ('scale', 'quat', 'trans', 'low', 'high') for value in frame[key]]


def aimed_ray(rng, words):
    """Origin a few units on the -x side of the keyframe's translation, aimed at it."""
    target = [miu.real(word) + rng.uniform(-0.25, 0.25) for word in words[WORD_TRANS:WORD_TRANS + 3]]
    origin = (target[0] - rng.uniform(4.0, 8.0), target[1] + rng.uniform(-1.0, 1.0),
              target[2] + rng.uniform(-1.0, 1.0))
    return origin, tuple(t - o for t, o in zip(target, origin))


def word_case(rng, base, words0, words1, fraction, origin, direction, tmax=50.0):
    records = {}
    for r, words in enumerate((words0, words1)):
        records[base + r] = miu.unpack_record(sum(w << (32 * i) for i, w in enumerate(words)))
    job = miu.job_fields(origin=origin, direction=direction, tmax=tmax, time=fraction, start=0.0,
                         inverse_interval=1.0, base=base, count=2, reserved=rng.getrandbits(21))
    return job, records


def exact(word):
    significand, exponent = fp32.significand(word)
    return Fraction(significand) * Fraction(2) ** exponent * (-1 if word >> 31 else 1)


def half_way(value):
    value = abs(value)
    while value >= 1 << 24:
        value /= 2
    while value < 1 << 23:
        value *= 2
    return value - math.floor(value) == Fraction(1, 2)


def cancel_case(rng, base, position, component=2):
    """quat.z (or another component) = f (z1 - z0) + z0 cancels to a residual
    of less than 2^11 product units, with its leading one at the given bit of
    the adder window."""
    name = 'quat.' + 'xyzw'[component]
    residual = (1 << position) | rng.getrandbits(position)
    significand = (1 << 23) | residual
    size = residual * 2.0 ** -24
    words0 = frame_words(rng)
    words0[WORD_QUAT:WORD_QUAT + 4] = [bits(rng.choice((-1.0, 1.0)) * rng.uniform(0.5, 2.0) * size)
                                       for _ in range(4)]
    words1 = list(words0)

    # z1 - z0 is the significand at exponent field 150
    words0[WORD_QUAT + component] = SIGN | (149 << 23) | ((significand + 1) & 0x7FFFFF)
    words1[WORD_QUAT + component] = (149 << 23) | ((significand - 1) & 0x7FFFFF)
    origin, direction = aimed_ray(rng, words0)
    job, records = word_case(rng, base, words0, words1, HALF_PLUS_ULP, origin, direction)
    if tile_values(job, records)[name] != bits(size):
        raise ValueError('special: %s of cancellation case %d is not the residual' % (name, position))
    return job, records


def sticky_case(rng, base, shift, subtract):
    """trans.y = f (y1 - y0) + y0 with y0 a power of two that the alignment
    moves right by shift. Up to 73 its bit stays in the window and the sum is
    exactly half way, beyond it y0 is all sticky and the product alone is half
    way. The parity of the kept bits is chosen so that a wrong sticky bit
    rounds the other way."""
    low = 1 << (73 - shift) if shift <= 73 else 0
    second = (129 << 23) | ((1 << 22) + (low if subtract else -low))
    first = (SIGN if subtract else 0) | ((126 + 129 - 100 - shift) << 23)
    words0 = frame_words(rng)
    words1 = list(words0)
    words0[WORD_TRANS + 1] = first
    words1[WORD_TRANS + 1] = second

    # trans.y is close to 3, and an origin near it keeps rel.y exact
    origin = (-rng.uniform(4.0, 6.0), 3.0 - rng.uniform(0.25, 0.75), rng.uniform(-0.5, 0.5))
    direction = (1.0, rng.uniform(-0.1, 0.1), rng.uniform(-0.1, 0.1))
    job, records = word_case(rng, base, words0, words1, HALF_PLUS_ULP, origin, direction)
    difference = tile_values(job, records)['diff.trans.y']
    exponents = [(word >> 23) & 0xFF for word in (HALF_PLUS_ULP, difference, first)]
    product = exact(HALF_PLUS_ULP) * exact(difference)
    tie = product + exact(first) if low else product
    if exponents[0] + exponents[1] - exponents[2] - 100 != shift or not half_way(tie):
        raise ValueError('special: sticky case for shift %d is not half way' % shift)
    return job, records


def order_case(rng, base, words, bit):
    """tmax above tnear by one bit of the order key, so out.hit compares two
    values that differ in that bit alone."""
    for _ in range(100):
        origin, direction = aimed_ray(rng, words)
        job, records = word_case(rng, base, words, words, bits(rng.random()), origin, direction)
        tnear = tile_values(job, records)['out.tnear']
        if not tnear or (tnear >> bit) & 1:
            continue
        job = replace(job, tmax=tnear | (1 << bit))
        values = tile_values(job, records)
        if values['out.hit'] == fp32.ONE and values['tfar'] == job.tmax:
            return job, records
    raise ValueError('special: no ray ends at a tmax one bit above tnear in bit %d' % bit)


def pipe_cases(rng, first):
    pipes = pipe_map.fma_pipes()
    moved = [name for name in PIPE_ONE_TARGETS if pipes.get(name) != 1]
    if moved:
        raise ValueError('special: %s no longer on FMA pipe 1' % ', '.join(moved))
    cases = [cancel_case(rng, first + 2 * k, position) for k, position in enumerate(CANCEL_BITS)]
    first += 2 * len(cases)
    cases += [sticky_case(rng, first + 2 * k, shift, subtract)
              for k, (shift, subtract) in enumerate(STICKY_SHIFTS)]
    first += 2 * len(STICKY_SHIFTS)
    words = frame_words(rng)
    cases += [order_case(rng, first, words, bit) for bit in ORDER_BITS]
    return cases


# ============================================================================
# Index unit overflow
# ============================================================================
# time - start is finite, and its product with the inverse interval leaves the
# binary32 range, once by far and once only through the rounding carry.
MAX_FINITE     = 0x7F7FFFFF
ONE_PLUS_ULP   = 0x3F800001
INDEX_OVERFLOW = ((1e20, 1e30), (-1e20, 1e30), (MAX_FINITE, ONE_PLUS_ULP))


def index_overflow_cases(base):
    cases = []
    for time, inverse in INDEX_OVERFLOW:
        job = miu.job_fields(origin=(-5.0, 0.125, -0.25), direction=(1.0, 0.0625, -0.03125), tmax=50.0,
                             time=time, start=0.0, inverse_interval=inverse, base=base, count=2)
        cases.append((job, {}))
    return cases


# ============================================================================
# Index unit rounding carry
# ============================================================================
# u = MUL(time, inverse interval) lies in [2, 4), and its kept significand has
# every bit set but one (or every bit) before it rounds up. The carry then
# runs up to exactly that bit. A significand product of 2^47 or more keeps its
# bits 47:24 and a smaller one its bits 46:23. A wide product can have its
# clear bit only from bit 16 up, because both factors must be close to 2^24.
CARRY_BASE  = 300
CARRY_COUNT = 6
WIDE_FROM   = 16


def carry_factors(rng, kept, wide):
    """Significands a, b whose product keeps kept with round and sticky bits set."""
    shift = 24 if wide else 23
    low = (kept << shift) | (1 << (shift - 1)) | 1
    high = (kept + 1) << shift
    for _ in range(10000):
        a = rng.randrange(kept + 1 if wide else 1 << 23, 1 << 24 if wide else kept + 1)
        b = -(-low // a)
        if (1 << 23) <= b < (1 << 24) and a * b < high:
            return a, b
    raise ValueError('special: no factors keep %06x' % kept)


def index_carry_cases(rng, base):
    records = {base + k: miu.unpack_record(frame_record(random_frame(rng))) for k in range(CARRY_COUNT)}
    patterns = [(0xFFFFFF ^ (1 << bit), False) for bit in range(23)] + [(0xFFFFFF, False)]
    patterns += [(0xFFFFFF ^ (1 << bit), True) for bit in range(WIDE_FROM, 23)]
    cases = []
    for kept, wide in patterns:
        a, b = carry_factors(rng, kept, wide)
        time = ((126 if wide else 127) << 23) | (a & 0x7FFFFF)
        inverse = (128 << 23) | (b & 0x7FFFFF)
        job = miu.job_fields(origin=(rng.uniform(-8.0, -6.0), rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)),
                             direction=(1.0, rng.uniform(-0.1, 0.1), rng.uniform(-0.1, 0.1)), tmax=50.0,
                             time=time, start=0.0, inverse_interval=inverse, base=base, count=CARRY_COUNT,
                             reserved=rng.getrandbits(21))
        if (miu.keyframe_index(job).product & 0x7FFFFF) != ((kept + 1) & 0x7FFFFF):
            raise ValueError('special: carry case %06x does not round up' % kept)
        cases.append((job, records))
    return cases


# ============================================================================
# Faults of either FMA pipe
# ============================================================================
# The pipe cases above aim at pipe 1 alone. These give operations of both
# pipes an addend bit far below the product that alone decides the rounding,
# a cancellation down to the lowest window bits, and a zero factor whose sign
# must reach the output. A sticky or zero-sign case is kept only if the
# outputs change when its pipe computes the operation with that fault.
BLEND_WORDS  = {'scale.x': 0, 'scale.y': 1, 'scale.z': 2, 'quat.x': 3, 'quat.y': 4, 'quat.z': 5,
                'quat.w': 6, 'trans.x': 7, 'trans.y': 8, 'trans.z': 9}
STICKY_BITS  = range(1, 23)
CANCEL_MORE  = (('quat.x', 0, range(11)), ('quat.z', 1, range(8, 11)))
FAULT_BASE   = 320
FAULT_TRIES  = 200


def outputs_with(job, records, names=(), rule=None):
    """Tile outputs with the operations in names computed by rule instead."""
    index = miu.keyframe_index(job)
    words = miu.tile_words(job, miu.pack_record(records[index.address0]),
                           miu.pack_record(records[index.address1]), index.fraction)
    value = dict(zip(graph.INPUTS, words))
    value.update((constant, int(constant[2:], 16)) for constant in graph.CONSTANTS)
    for op in graph.OPS:
        operands = [0 if source is None else value[source] for source in op.srcs]
        if op.op == 'RCP':
            value[op.dst] = fp32.rcp(operands[0])
        elif op.op == 'RSQRT':
            value[op.dst] = fp32.rsqrt(operands[0])
        elif op.name in names:
            value[op.dst] = rule(op, *operands, op.neg_p, op.neg_c)
        else:
            value[op.dst] = fp32.fma_op(op.op, *operands, op.neg_p, op.neg_c)
    return tuple(value[name] for name in graph.OUTPUTS)


def sticky_pair(rng, bit):
    """Words v0, v1 of one component. At f = 0.5 + 2^-24 the blend
    f (v1 - v0) + v0 is exactly half way between two floats but for bit `bit`
    of v0, which lands half a unit below the product and alone decides the
    rounding. v1 - v0 rounds to v1. Below bit 22 the sum is a difference with
    an odd kept part, at bit 22 a sum with an even one."""
    subtract = bit < 22
    low = (1 << 22) + (1 << (22 - bit)) if subtract else (1 << 22) - 1
    sign = rng.getrandbits(1) << 31
    exponent = rng.randrange(127, 130)
    second = sign | (exponent << 23) | low
    first = (sign ^ (SIGN if subtract else 0)) | ((exponent - 25 - bit) << 23) | (1 << bit)
    return first, second


def dropped_bit(bit):
    def rule(op, a, b, c, neg_p, neg_c):
        return fp32.fma_op(op.op, a, b, c & ~(1 << bit), neg_p, neg_c)
    return rule


def sticky_cases(rng, base, pipes):
    missing = {pipe: list(STICKY_BITS) for pipe in (0, 1)}
    cases = []
    for _ in range(FAULT_TRIES):
        if not any(missing.values()):
            return cases
        words0 = frame_words(rng)
        words1 = list(words0)
        chosen = {}
        for name, word in BLEND_WORDS.items():
            left = missing[pipes[name]]
            bit = left[len(chosen) % len(left)] if left else rng.choice(STICKY_BITS)
            words0[word], words1[word] = sticky_pair(rng, bit)
            chosen[name] = bit
        origin, direction = aimed_ray(rng, words1)
        job, records = word_case(rng, base + 2 * len(cases), words0, words1, HALF_PLUS_ULP, origin, direction)
        good = outputs_with(job, records)
        found = False
        for name, bit in chosen.items():
            if bit in missing[pipes[name]] and outputs_with(job, records, (name,), dropped_bit(bit)) != good:
                missing[pipes[name]].remove(bit)
                found = True
        if found:
            cases.append((job, records))
    raise ValueError('special: no sticky case for bits %s' % missing)


def zero_product(op, a, b, c, neg_p, neg_c):
    """A zero b taken as a finite factor, so a zero sum loses its sign."""
    addend = fp32.NEG_ZERO if op.op == 'MUL' else c ^ (SIGN if neg_c else 0)
    finite = not (fp32.is_zero(a) or fp32.is_inf(a) or fp32.is_nan(a))
    if op.op in ('FMA', 'MUL') and fp32.is_zero(b) and finite and fp32.is_zero(addend):
        return 0
    return fp32.fma_op(op.op, a, b, c, neg_p, neg_c)


def zero_sign_cases(rng, base, pipes):
    cases = []
    for pipe in (0, 1):
        names = {name for name, unit in pipes.items() if unit == pipe}
        for _ in range(FAULT_TRIES):
            words = frame_words(rng)
            origin, _ = aimed_ray(rng, words)
            direction = tuple(rng.choice((0, miu.NEG_ZERO)) for _ in range(3))
            job, records = word_case(rng, base + 2 * len(cases), words, words, bits(rng.random()),
                                     origin, direction)
            if outputs_with(job, records, names, zero_product) != outputs_with(job, records):
                cases.append((job, records))
                break
        else:
            raise ValueError('special: no zero-sign case for pipe %d' % pipe)
    return cases


def pipe_fault_cases(rng, base):
    pipes = pipe_map.fma_pipes()
    moved = [name for name, pipe, _ in CANCEL_MORE if pipes.get(name) != pipe]
    if moved:
        raise ValueError('special: %s moved to the other FMA pipe' % ', '.join(moved))
    cases = sticky_cases(rng, base, pipes)
    base += 2 * len(cases)
    for name, _, positions in CANCEL_MORE:
        for position in positions:
            cases.append(cancel_case(rng, base, position, BLEND_WORDS[name] - WORD_QUAT))
            base += 2
    cases += zero_sign_cases(rng, base, pipes)
    return cases


# ============================================================================
# Index unit infinities and NaN
# ============================================================================
# Every pairing of a finite, infinite or NaN time and start, with three kinds
# of inverse interval, over four distinct keyframes.
INDEX_BASE    = 390
INDEX_COUNT   = 4
INDEX_TIMES   = (2.5, miu.POS_INF, miu.NEG_INF, miu.QNAN)
INDEX_STARTS  = (0.75, miu.POS_INF, miu.NEG_INF, miu.QNAN)
INDEX_INVERSE = (0.75, miu.POS_INF, miu.NEG_INF)


def index_limit_cases(rng, base):
    records = {base + k: miu.unpack_record(frame_record(random_frame(rng))) for k in range(INDEX_COUNT)}
    cases = []
    for time in INDEX_TIMES:
        for start in INDEX_STARTS:
            for inverse in INDEX_INVERSE:
                job = miu.job_fields(origin=(-6.0, rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)),
                                     direction=(1.0, rng.uniform(-0.1, 0.1), rng.uniform(-0.1, 0.1)),
                                     tmax=50.0, time=time, start=start, inverse_interval=inverse,
                                     base=base, count=INDEX_COUNT, reserved=rng.getrandbits(21))
                cases.append((job, records))
    return cases


def run_special():
    run = Run('special', 20)
    rng = run.random
    cases = [(job, records) for _, job, records in miu.special_cases()]
    cases += stress_cases(rng, 400, 48)
    cases += pipe_cases(rng, 200)
    cases += index_overflow_cases(400)
    faults = pipe_fault_cases(random.Random(23), FAULT_BASE)
    limits = index_limit_cases(random.Random(24), INDEX_BASE)
    carries = index_carry_cases(random.Random(22), CARRY_BASE)
    records = {}
    for _, used in cases + faults + limits + carries:
        for address, record in used.items():
            if records.setdefault(address, record) != record:
                raise ValueError('special: two cases need keyframe %d' % address)
    run.reset(4)
    run.load({address: miu.pack_record(record) for address, record in records.items()})
    run.ready(READY_HIGH)

    # Each pass sends every case once, back to back. The tiles take jobs in
    # a fixed rotation under full load, so a pass length with no factor in
    # common with 12 moves every case to another tile in each of 12 passes.
    for group in (cases, faults):
        jobs = [job for job, _ in group]
        while math.gcd(len(jobs), 12) != 1:
            jobs.append(replace(jobs[0], tag=0))
        for rotation in range(12):
            for job in jobs:
                if job.tag and rotation == 0:
                    run.job(job, keep_tag=True)
                else:
                    run.job(replace(job, tag=0))

    # The index unit is not replicated, so its cases are sent once.
    for job, _ in limits + carries:
        run.job(job)
    run.drain()
    return run


def run_random():
    run = Run('random', 21)
    rng = run.random
    sets = [instances(rng, [(508, 6), (2, 8), (10, 12), (22, 10)]),
            instances(rng, [(64, 8), (72, 12), (84, 8), (92, 4)])]
    run.reset(4)
    run.load(all_records(sets[0]))
    run.load(all_records(sets[1]))
    run.idle(ORDER_CYCLES + 4)

    masks = (0xFFF, 0xFFF, 0xFF8, 0x1FF, 0x924, 0xAAA, 0x0F0, 0x00F, 0x801)
    for phase in range(5):
        reading = sets[phase % 2]
        writing = sets[(phase + 1) % 2]
        run.ready(READY_RANDOM, rng.choice((60, 90, 100)))
        for _ in range(rng.randrange(60, 100)):
            gap = 0 if rng.random() < 0.8 else rng.choice((1, 2, 5, 12, 30, 80, 200))
            run.job(ray_job(rng, rng.choice(reading)), delay=gap)

        # rewrites, enables and stalls while the jobs flow
        for step in range(8):
            choice = rng.randrange(4)
            if choice == 0:
                instance = rng.choice(writing)
                k = rng.randrange(instance.count)
                frame = random_frame(rng, instance.frames[k])
                instance.frames[k] = frame
                gaps = [rng.choice((0, 0, 0, 1, 4)) for _ in range(9)]
                run.write((instance.base + k) % 512, frame_record(frame),
                          broadcast=rng.random() < 0.3, gaps=gaps)
            elif choice == 1:
                run.enable(rng.choice(masks), broadcast=rng.random() < 0.3)
            elif choice == 2:
                run.packet(miu.tile_enable_packet(rng.getrandbits(12), hop=rng.randrange(1, 64)))
            else:
                run.ready(READY_LOW)
                run.idle(rng.randrange(20, 300))
                run.ready(READY_RANDOM, rng.choice((30, 60, 90)))
            run.idle(rng.randrange(0, 150))
        run.enable(0xFFF)
        run.accepted()
        run.ready(READY_HIGH)
        run.drain()
        run.idle(ORDER_CYCLES + 4)
    return run


RUNS = (run_workload, run_latency, run_backpressure, run_reset, run_gaps, run_late,
        run_chain, run_kforder, run_enables, run_special, run_random, run_scan)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description='Write the testbench vectors in tests/cases.')
    parser.add_argument('--check', action='store_true', help='compare with the committed files')
    parser.add_argument('--only', nargs='*', help='names of the runs to write')
    args = parser.parse_args()

    stale = []
    os.makedirs(CASES, exist_ok=True)
    for build in RUNS:
        name = build.__name__[4:]
        if args.only and name not in args.only:
            continue
        run = build()
        for file_name, (title, digits, blocks) in run.files().items():
            text = hex_file(file_name, title, digits, blocks)
            path = os.path.join(CASES, file_name)
            if args.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(file_name)
                continue
            with open(path, 'w') as handle:
                handle.write(text)
        print('%-13s %5d jobs %6d script lines  about %d cycles'
              % (name, len(run.jobs), len(run.lines), run.now))
    if stale:
        print('out of date: ' + ' '.join(stale))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
