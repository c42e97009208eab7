#!/usr/bin/env python3
# ============================================================================
# run_hub_benches.py  Build, run and check the hub smoke benches
# ============================================================================

import argparse
import os
import random
import re
import shutil
import struct
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import miu_model as miu  # noqa: E402

HERE    = os.path.join(ROOT, 'tests', 'hub')
BUILD   = os.path.join(ROOT, 'build', 'hub')
TIMEOUT = 600
MASK32  = (1 << 32) - 1
MASK64  = (1 << 64) - 1


class BenchError(Exception):
    pass


def f32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


# ============================================================================
# Build and run
# ============================================================================
def build(name, top, rtl_dir, sources):
    if shutil.which('verilator') is None:
        raise BenchError('verilator not found on PATH')
    work = os.path.join(BUILD, name)
    os.makedirs(work, exist_ok=True)
    files = []
    for source in sources:
        path = source if os.path.isabs(source) else os.path.join(rtl_dir, source)
        if not os.path.isfile(path):
            raise BenchError('missing source %s' % path)
        files.append(path)
    command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '-Wno-fatal',
               '-Wno-lint', '-Wno-style', '--top-module', top, '--Mdir', os.path.join(work, 'obj'),
               '-o', top] + files
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0:
        raise BenchError('verilator build of %s failed:\n%s' % (name, result.stderr[-4000:]))
    return work, os.path.join(work, 'obj', top)


def run(binary, work, arguments, patterns):
    try:
        result = subprocess.run([binary] + arguments, cwd=work, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise BenchError('%s timed out after %d s' % (binary, TIMEOUT))
    with open(os.path.join(work, 'run.log'), 'w') as log:
        log.write(result.stdout)
        log.write(result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if '%Error' in line]
        raise BenchError('%s exited with %d:\n%s' % (binary, result.returncode, '\n'.join(errors[:5])))
    records = {key: [] for key in patterns}
    done = None
    for line in result.stdout.splitlines():
        if done is not None and line.startswith('- '):
            continue
        match = re.match(r'^DONE (\d+) ?(\d*)$', line)
        if match:
            done = match
            continue
        for key, pattern in patterns.items():
            match = re.match(pattern, line)
            if match:
                records[key].append(match.groups())
                break
        else:
            raise BenchError('unparsed line from %s: %r' % (os.path.basename(binary), line))
    if done is None:
        raise BenchError('%s ended without DONE' % binary)
    return records


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write('%0*x\n' % (digits, word))


# ============================================================================
# Random jobs
# ============================================================================
def random_job(rng, tag):
    def real_or(values):
        value = rng.choice(values)
        return f32(value) if isinstance(value, float) else value

    time = real_or([rng.uniform(-10.0, 700.0), rng.uniform(0.0, 4.0), float(rng.randrange(600)),
                    rng.uniform(-1.0, 1.0), miu.QNAN, miu.POS_INF, miu.NEG_INF, miu.SUBNORMAL,
                    miu.NEG_ZERO])
    start = real_or([0.0, rng.uniform(-5.0, 5.0), float(rng.randrange(-3, 4)), miu.SUBNORMAL])
    inverse = real_or([1.0, 0.5, 2.0, 1.0 / 3.0, rng.uniform(0.0, 4.0), 0.0, -1.0, 1e-3, 1e30,
                       miu.POS_INF, miu.NAN_PAYLOAD, miu.SUBNORMAL])
    count = rng.choice([0, 1, 2, 3, 4, rng.randrange(1024), rng.randrange(2, 513), 512, 513])
    words = [rng.getrandbits(32) for _ in range(7)]
    return miu.Job(origin=tuple(words[0:3]), direction=tuple(words[3:6]), tmax=words[6], time=time,
                   start=start, inverse_interval=inverse, base=rng.randrange(512), count=count,
                   tag=tag & 0xFFFFFF, reserved=rng.getrandbits(21))


def beats_of(job, store):
    index = miu.keyframe_index(job)
    record0, record1 = store.read(index.address0)
    return miu.tile_beats(miu.tile_words(job, record0, record1, index.fraction))


def stub_result(beats):
    fold = 0
    for k in range(8):
        fold ^= beats[k]
    return ((fold << 128) | (((beats[9] >> 96) & MASK32) << 96) | ((beats[8] & MASK64) << 32)
            | (beats[10] & 0xFFFFFF))


# ============================================================================
# Configuration decoder
# ============================================================================
def cfg_events(rng):
    events = []

    def gap(length):
        events.extend([None] * length)

    for _ in range(400):
        pick = rng.random()
        hop = rng.choice([0, 0, 0, 1, 2, 63])
        broadcast = rng.random() < 0.2
        if pick < 0.35:
            beats = miu.keyframe_write_packet(rng.randrange(512), rng.getrandbits(512), hop, broadcast)
            shape = rng.random()
            if shape < 0.1:
                beats = beats[:1 + rng.randrange(8)]
            elif shape < 0.2:
                beats += [(0, rng.getrandbits(64)) for _ in range(1 + rng.randrange(3))]
        elif pick < 0.55:
            beats = miu.tile_enable_packet(rng.getrandbits(12), hop, broadcast)
            if rng.random() < 0.2:
                beats += [(0, rng.getrandbits(64)) for _ in range(1 + rng.randrange(3))]
        elif pick < 0.65:
            opcode = rng.choice([0, 3, 4, 7, 15])
            beats = miu.chain_packet(opcode, hop, broadcast, address=rng.randrange(512),
                                     data=[rng.getrandbits(64) for _ in range(rng.randrange(10))])
        elif pick < 0.72:
            beats = [(0, rng.getrandbits(64)) for _ in range(1 + rng.randrange(3))]
        elif pick < 0.76:
            # forwarded beats need three idle cycles to leave before the reset
            gap(3)
            events.append(miu.RESET)
            continue
        else:
            gap(1 + rng.randrange(5))
            continue
        for beat in beats:
            # header bits 31:21 and 63:44 are free, fill them to catch a rewrite
            if beat[0]:
                beat = (1, beat[1] | (rng.getrandbits(11) << 21) | (rng.getrandbits(20) << 44))
            events.append(beat)
            if rng.random() < 0.3:
                gap(1 + rng.randrange(3))
    gap(4)
    return events


def cfg_bench(rtl_dir, seed):
    rng = random.Random(seed)
    events = cfg_events(rng)
    work, binary = build('cfg_decoder', 'cfg_decoder_tb', rtl_dir,
                         ['miu_cfg_decoder.sv', os.path.join(HERE, 'cfg_decoder_tb.sv')])

    words = []
    for event in events:
        if event is None:
            words.append(0)
        elif event == miu.RESET:
            words.append(1 << 66)
        else:
            words.append((1 << 65) | (event[0] << 64) | event[1])
    stimulus = os.path.join(work, 'stimulus.hex')
    write_hex(stimulus, words, 17)

    # expected, cycle by cycle
    decoder = miu.ChainDecoder()
    expect_out = []
    expect_write = []
    mask_events = [(0, miu.MASK_AFTER_RESET)]
    for position, event in enumerate(events):
        if event is None:
            continue
        if event == miu.RESET:
            decoder.reset()
            mask_events.append((position + 1, miu.MASK_AFTER_RESET))
            continue
        forwarded, actions = decoder.beat(*event)
        if forwarded is not None:
            expect_out.append((position + 3, forwarded[0], forwarded[1]))
        for kind, address, value in actions:
            if kind == 'write':
                expect_write.append((position + 2, address, value))
            else:
                mask_events.append((position + 2, value))
    expect_mask = []
    for cycle, value in sorted(mask_events, key=lambda item: item[0]):
        if not expect_mask or expect_mask[-1][1] != value:
            expect_mask.append((cycle, value))

    patterns = {'out': r'^OUT (\d+) ([01]) ([0-9a-f]{16})$',
                'write': r'^WRITE (\d+) (\d+) ([0-9a-f]{128})$',
                'mask': r'^MASK (\d+) ([0-9a-f]{3})$'}
    records = run(binary, work, ['+stimulus=%s' % stimulus, '+cycles=%d' % len(words)], patterns)
    got_out = [(int(c), int(s), int(d, 16)) for c, s, d in records['out']]
    got_write = [(int(c), int(a), int(d, 16)) for c, a, d in records['write']]
    got_mask = [(int(c), int(m, 16)) for c, m in records['mask']]

    compare('forwarded beats', expect_out, got_out)
    compare('keyframe writes', expect_write, got_write)
    compare('tile-enable mask', expect_mask, got_mask)
    return ('cfg_decoder: %d cycles, %d forwarded beats, %d writes, %d mask changes, %d resets'
            % (len(words), len(got_out), len(got_write), len(got_mask) - 1,
               sum(1 for event in events if event == miu.RESET)))


def compare(what, expected, got):
    if len(expected) != len(got):
        raise BenchError('%s: expected %d, got %d' % (what, len(expected), len(got)))
    for k, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            raise BenchError('%s: entry %d differs, expected %s, got %s'
                             % (what, k, short(want), short(have)))


def short(item):
    return tuple(('%x' % value)[:20] if isinstance(value, int) and value > 0xFFFF else value
                 for value in item)


# ============================================================================
# Keyframe index unit
# ============================================================================
INDEX_LATENCY = 11
FRONT_LATENCY = 16
BACK_LATENCY  = 6


def index_bench(rtl_dir, seed):
    rng = random.Random(seed)
    jobs = [job for job, _ in miu.special_jobs()]
    jobs += [random_job(rng, 0) for _ in range(400)]
    isolated = 20
    for k, job in enumerate(jobs):
        job.tag = k

    # random offers and takes, then isolated jobs with the head always taken
    script = []
    busy = len(jobs) - isolated
    for _ in range(busy * 4):
        script.append((2 if rng.random() < 0.7 else 0) | (1 if rng.random() < 0.6 else 0))
    script += [1] * 64
    for _ in range(isolated):
        script += [7] + [5] * 29
    script += [5] * 40

    work, binary = build('kf_index', 'kf_index_tb', rtl_dir,
                         ['miu_fp_pkg.sv', 'miu_fma.sv', 'miu_kf_index.sv',
                          os.path.join(HERE, 'kf_index_tb.sv')])
    job_file = os.path.join(work, 'jobs.hex')
    script_file = os.path.join(work, 'script.hex')
    write_hex(job_file, [miu.pack_job(job) for job in jobs], 96)
    write_hex(script_file, script, 1)

    patterns = {'accept': r'^ACCEPT (\d+) (\d+)$',
                'head': r'^HEAD (\d+) ([0-9a-f]{6}) ([0-9a-f]{8}) ([0-9a-f]{2}) ([0-9a-f]{2}) ([01]) '
                        r'([0-9a-f]{56})$'}
    records = run(binary, work, ['+script=%s' % script_file, '+jobs=%s' % job_file,
                                    '+cycles=%d' % len(script), '+job_count=%d' % len(jobs),
                                    '+busy_count=%d' % busy], patterns)
    accepts = {int(j): int(c) for c, j in records['accept']}
    heads = records['head']
    if len(heads) != len(jobs) or len(accepts) != len(jobs):
        raise BenchError('index unit: %d jobs, %d accepted, %d taken' % (len(jobs), len(accepts), len(heads)))

    for k, (cycle, tag, fraction, even_row, odd_row, swap, ray) in enumerate(heads):
        job = jobs[k]
        index = miu.keyframe_index(job)
        address = index.address0
        want = (k, index.fraction, ((address + 1) % 512) >> 1, address >> 1, address & 1,
                miu.pack_job(job) & ((1 << 224) - 1))
        have = (int(tag, 16), int(fraction, 16), int(even_row, 16), int(odd_row, 16), int(swap),
                int(ray, 16))
        if want != have:
            raise BenchError('index unit: job %d (time %08x start %08x inverse %08x count %d base %d) '
                             'expected %s, got %s' % (k, job.time, job.start, job.inverse_interval,
                                                      job.count, job.base, short(want), short(have)))
        latency = int(cycle) - accepts[k]
        if latency < INDEX_LATENCY:
            raise BenchError('index unit: job %d taken %d cycles after accept' % (k, latency))
        if k >= len(jobs) - isolated and latency != INDEX_LATENCY:
            raise BenchError('index unit: isolated job %d took %d cycles, not %d'
                             % (k, latency, INDEX_LATENCY))
    return 'kf_index: %d jobs matched the model, isolated latency %d cycles' % (len(jobs), INDEX_LATENCY)


# ============================================================================
# Hub with behavioural tiles
# ============================================================================
class Script:
    def __init__(self):
        self.words = []
        self.slow = 0
        self.ready_rate = 1.0
        self.offer = False
        self.resets = []
        self.marks = {}

    def cycle(self, rng, reset=False, chain=None):
        word = (self.slow << 69) | (int(reset) << 68)
        word |= int(rng.random() < self.ready_rate) << 67
        word |= int(self.offer) << 66
        if chain is not None:
            word |= (1 << 65) | (chain[0] << 64) | chain[1]
        self.words.append(word)

    def idle(self, rng, length):
        for _ in range(length):
            self.cycle(rng)

    def packet(self, rng, beats):
        for beat in beats:
            self.cycle(rng, chain=beat)

    def reset(self, rng, width):
        first = len(self.words)
        for _ in range(width):
            self.cycle(rng, reset=True)
        self.resets.append((first, len(self.words) - 1))

    def mark(self, name):
        self.marks[name] = len(self.words)


SINGLE_MASKS   = (0xFF9, 0x9FF)
SPARSE_JOBS    = 40
SPARSE_SPACING = 20


def hub_script(rng):
    script = Script()
    store = miu.KeyframeStore()
    script.reset(rng, 3)
    script.idle(rng, 12)

    # every keyframe, then the 16-cycle write-to-job spacing
    for address in range(512):
        record = rng.getrandbits(512)
        store.write(address, record)
        script.packet(rng, miu.keyframe_write_packet(address, record))
    script.idle(rng, 20)

    # a routed packet passes with its hop count decremented
    script.mark('routed')
    script.packet(rng, miu.tile_enable_packet(0x0F0, hop=1))
    script.idle(rng, 20)

    # one job alone
    script.mark('latency')
    script.offer = True
    script.cycle(rng)
    script.offer = False
    script.idle(rng, 200)

    # burst with fast tiles and a random result port
    script.mark('burst')
    script.offer = True
    script.ready_rate = 0.7
    script.idle(rng, 600)
    script.offer = False
    script.idle(rng, 400)

    # slow tiles: lanes wait for credits, then lane 1 and later all tiles are disabled
    script.mark('slow')
    script.slow = 1
    script.offer = True
    script.idle(rng, 150)
    script.mark('lane_1_off')
    script.packet(rng, miu.tile_enable_packet(0xFFF & ~0x038))
    script.idle(rng, 300)
    script.mark('all_off')
    script.packet(rng, miu.tile_enable_packet(0x000))
    script.idle(rng, 500)
    script.mark('all_on')
    script.packet(rng, miu.tile_enable_packet(0xFFF))
    script.idle(rng, 300)
    script.offer = False
    script.slow = 0
    script.idle(rng, 600)

    # Sparse jobs with one lane down to a single tile. That tile still holds
    # a job when the lane's turn comes round again, so the lane choice must
    # pass over it.
    script.mark('single')
    script.ready_rate = 1.0
    script.slow = 1
    for mask in SINGLE_MASKS:
        script.packet(rng, miu.tile_enable_packet(mask))
        script.idle(rng, 20)
        for _ in range(SPARSE_JOBS):
            script.offer = True
            script.cycle(rng)
            script.offer = False
            script.idle(rng, SPARSE_SPACING - 1)
        script.idle(rng, 400)
    script.slow = 0
    script.packet(rng, miu.tile_enable_packet(0xFFF))
    script.idle(rng, 20)

    # resets in mid-traffic, one cycle and four cycles wide, with a job
    # waiting, the result port stalled and a routed packet two cycles from
    # the chain output
    script.offer = True
    script.ready_rate = 0.8
    script.idle(rng, 120)
    for width, slow in ((1, 0), (4, 1)):
        script.slow = slow
        script.idle(rng, 100)
        script.ready_rate = 0.0
        script.idle(rng, 40)
        script.packet(rng, miu.tile_enable_packet(0x0F0, hop=2))
        script.idle(rng, 1)
        script.reset(rng, width)
        script.ready_rate = 0.8
        script.slow = 0
        script.idle(rng, 150)
    script.offer = False
    script.idle(rng, 800)
    return script, store


def hub_bench(rtl_dir, seed):
    rng = random.Random(seed)
    script, store = hub_script(rng)
    jobs = [random_job(rng, k) for k in range(1200)]

    sources = ['miu_fp_pkg.sv', 'miu_fma.sv', 'miu_reset_ctrl.sv', 'miu_job_in.sv', 'miu_kf_index.sv',
               'miu_kf_store.sv', 'miu_sram_256x256.sv', 'miu_cfg_decoder.sv', 'miu_dispatch.sv',
               'miu_collect.sv', 'munising_miu.sv', os.path.join(HERE, 'fakeram7_256x256.sv'),
               os.path.join(HERE, 'tile_stub.sv'), os.path.join(HERE, 'hub_tb.sv')]
    work, binary = build('hub', 'hub_tb', rtl_dir, sources)
    job_file = os.path.join(work, 'jobs.hex')
    script_file = os.path.join(work, 'script.hex')
    write_hex(job_file, [miu.pack_job(job) for job in jobs], 96)
    write_hex(script_file, script.words, 18)

    patterns = {'accept': r'^ACCEPT (\d+) (\d+)$',
                'dn': r'^DN (\d+) (\d+) ([0-9a-f]{32})$',
                'credit': r'^CREDIT (\d+) (\d+)$',
                'grant': r'^GRANT (\d+) (\d+)$',
                'upvalid': r'^UPVALID (\d+) ([0-9a-f]{3})$',
                'load': r'^LOAD (\d+) (\d) ([0-9a-f]{3})$',
                'result': r'^RESULT (\d+) ([0-9a-f]{64})$',
                'chain': r'^CHAIN (\d+) ([01]) ([0-9a-f]{16})$',
                'state': r'^STATE (\d+) ([01]) ([01]) ([01]) ([01]) ([01])$'}
    records = run(binary, work, ['+script=%s' % script_file, '+jobs=%s' % job_file,
                                    '+cycles=%d' % len(script.words), '+job_count=%d' % len(jobs)],
                     patterns)
    return check_hub(script, store, jobs, records)


def check_hub(script, store, jobs, records):
    cycles = len(script.words)
    state = [None] * cycles
    for c, hub_reset, tile_rst_n, job_ready, res_valid, cfg_out_valid in records['state']:
        state[int(c)] = (int(hub_reset), int(tile_rst_n), int(job_ready), int(res_valid), int(cfg_out_valid))
    if None in state:
        raise BenchError('hub: STATE missing for some cycles')

    # reset windows and port masking
    expect_hub = [0] * cycles
    expect_tile = [0] * cycles
    for first, last in script.resets:
        for c in range(first + 1, min(last + 10, cycles)):
            expect_hub[c] = 1
        for c in range(first + 2, min(last + 8, cycles)):
            expect_tile[c] = 1
    start = script.resets[0][1] + 2
    for c in range(start, cycles):
        hub_reset, tile_rst_n = state[c][0], state[c][1]
        if hub_reset != expect_hub[c] or (1 - tile_rst_n) != expect_tile[c]:
            raise BenchError('hub: cycle %d hub_reset %d tile reset %d, expected %d %d'
                             % (c, hub_reset, 1 - tile_rst_n, expect_hub[c], expect_tile[c]))
    for c in range(cycles):
        if state[c][0] and any(state[c][2:]):
            raise BenchError('hub: a port valid or ready is high in reset cycle %d' % c)

    accepts = {}
    for c, k in records['accept']:
        accepts[int(k)] = int(c)
    for first, last in script.resets[1:]:
        if (last + 10) not in accepts.values():
            raise BenchError('hub: no job accepted in cycle %d, the first after the reset %d..%d'
                             % (last + 10, first, last))
    reset_ends = [last + 10 for _, last in script.resets]

    def epoch(cycle):
        return sum(1 for end in reset_ends if cycle >= end)

    # downlink jobs, one run of beats per job; a reset may cut a run short
    sends = []
    job_by_tag = {jobs[k].tag: jobs[k] for k in accepts}
    accept_of_tag = {jobs[k].tag: c for k, c in accepts.items()}
    sent_tags = set()
    runs = {t: [] for t in range(12)}
    for c, t, data in records['dn']:
        c, t = int(c), int(t)
        if runs[t] and runs[t][-1][-1][0] == c - 1:
            runs[t][-1].append((c, int(data, 16)))
        else:
            runs[t].append([(c, int(data, 16))])
    for t in range(12):
        for group in runs[t]:
            if len(group) != 11:
                after = group[-1][0] + 1
                if len(group) > 11 or after >= cycles or not state[after][0]:
                    raise BenchError('hub: tile %d got %d beats from cycle %d' % (t, len(group), group[0][0]))
                sends.append((group[0][0], t, None))
                continue
            tag = group[10][1] & 0xFFFFFF
            if tag not in job_by_tag or tag in sent_tags:
                raise BenchError('hub: tile %d got unknown or repeated tag %d' % (t, tag))
            sent_tags.add(tag)
            if [data for _, data in group] != beats_of(job_by_tag[tag], store):
                raise BenchError('hub: tile %d job tag %d beats differ from the model' % (t, tag))
            if epoch(group[0][0]) != epoch(accept_of_tag[tag]):
                raise BenchError('hub: tag %d sent across a reset' % tag)
            sends.append((group[0][0], t, tag))
    sends.sort()

    # lane loads against sends, tile choice and waiting
    credits_at = credit_model(records, sends, epoch)
    held_at = held_model(records, sends, epoch)
    loads = {n: [] for n in range(4)}
    for c, lane, mask in records['load']:
        loads[int(lane)].append((int(c), int(mask, 16)))
    busy = {n: [] for n in range(4)}
    for n in range(4):
        queue = list(loads[n])
        for first_beat, tile, tag in (send for send in sends if send[1] // 3 == n):
            # a load that a reset discarded before its send is skipped
            while queue and epoch(queue[0][0]) < epoch(first_beat):
                busy[n].append((queue[0][0] + 1, reset_ends[epoch(queue[0][0])]))
                queue.pop(0)
            if not queue or queue[0][0] >= first_beat:
                raise BenchError('hub: send to tile %d at %d has no lane load' % (tile, first_beat))
            load_cycle, mask = queue.pop(0)
            busy[n].append((load_cycle + 1, first_beat + 9))
            enables = (mask >> (3 * n)) & 7
            if not enables:
                raise BenchError('hub: lane %d loaded at %d with no tile enabled' % (n, load_cycle))
            if not (enables >> (tile - 3 * n)) & 1:
                raise BenchError('hub: lane %d sent to tile %d, not enabled at load %d'
                                 % (n, tile, load_cycle))
            if first_beat < load_cycle + 4:
                raise BenchError('hub: tile %d beat 0 at %d, load at %d' % (tile, first_beat, load_cycle))
            for decision in range(load_cycle + 3, first_beat):
                credit = credits_at(decision)
                lane_credit = [credit[3 * n + j] if (enables >> j) & 1 else -1 for j in range(3)]
                best = max(lane_credit)
                if decision < first_beat - 1:
                    if best > 0:
                        raise BenchError('hub: lane %d waited at %d with credits %s' % (n, decision, lane_credit))
                    continue

                # an idle tile with a credit first, then the most credits
                held = held_at(decision)[3 * n:3 * n + 3]
                idle = [j for j in range(3) if lane_credit[j] > 0 and held[j] == 0]
                want = idle[0] if idle else lane_credit.index(best)
                if best <= 0 or 3 * n + want != tile:
                    raise BenchError('hub: lane %d chose tile %d at %d with credits %s and held jobs %s'
                                     % (n, tile, decision, lane_credit, held))
        unsent = [load for load in queue if epoch(load[0]) == epoch(cycles - 1)]
        if unsent:
            raise BenchError('hub: lane %d has loads that were never sent: %s' % (n, unsent))
        busy[n] += [(load[0] + 1, reset_ends[epoch(load[0])]) for load in queue]

    # Lane choice. The loadable lanes are the empty ones with an enabled
    # tile, and those with an enabled tile that holds no job come first.
    # Round robin within them, from the lane after the last one loaded.
    last_lane = None
    last_epoch = 0
    passed_over = 0
    for c, lane, mask in sorted((int(c), int(lane), int(mask, 16)) for c, lane, mask in records['load']):
        if epoch(c) != last_epoch:
            last_lane = None
            last_epoch = epoch(c)
        held = held_at(c)
        loadable = [m for m in range(4) if (mask >> (3 * m)) & 7
                    and not any(first <= c <= last for first, last in busy[m])]
        free = [m for m in loadable
                if any((mask >> (3 * m + j)) & 1 and held[3 * m + j] == 0 for j in range(3))]
        order = list(range(4)) if last_lane is None else [(last_lane + 1 + k) % 4 for k in range(4)]
        want = next((m for m in order if m in (free or loadable)), None)
        if want != lane:
            raise BenchError('hub: load at %d went to lane %d, loadable lanes %s, free lanes %s after lane %s'
                             % (c, lane, loadable, free, last_lane))
        if want != next((m for m in order if m in loadable), None):
            passed_over += 1
        last_lane = lane

    # A free lane must have passed over a loadable one somewhere, or the
    # check above cannot tell the rule from plain round robin.
    if not passed_over:
        raise BenchError('hub: no load passed over a loadable lane for a free one')

    # grants
    grants = [(int(c), int(t)) for c, t in records['grant']]
    upvalid = {int(c): int(m, 16) for c, m in records['upvalid']}
    granted_at = dict(grants)
    last_grant = {}
    previous = -10
    last_tile = None
    for c, t in grants:
        if c - previous < 2:
            raise BenchError('hub: grants at %d and %d' % (previous, c))
        if c - last_grant.get(t, -10) < 3:
            raise BenchError('hub: tile %d granted again at %d' % (t, c))
        if last_tile is not None and epoch(c) != epoch(previous):
            last_tile = None
        requests = [u for u in range(12) if (upvalid.get(c - 2, 0) >> u) & 1 and granted_at.get(c - 2) != u]
        order = list(range(12)) if last_tile is None else [(last_tile + 1 + k) % 12 for k in range(12)]
        if t != next((u for u in order if u in requests), None):
            raise BenchError('hub: grant at %d to tile %d, requests %s after tile %s' % (c, t, requests, last_tile))
        previous = c
        last_grant[t] = c
        last_tile = t

    # results
    results = {}
    for c, data in records['result']:
        value = int(data, 16)
        tag = value & 0xFFFFFF
        if tag not in sent_tags or tag in results:
            raise BenchError('hub: result with unknown or repeated tag %d at %d' % (tag, int(c)))
        if value != stub_result(beats_of(job_by_tag[tag], store)):
            raise BenchError('hub: result of tag %d differs' % tag)
        if epoch(int(c)) != epoch(accept_of_tag[tag]):
            raise BenchError('hub: result of tag %d crossed a reset' % tag)
        results[tag] = int(c)
    for k, c in accepts.items():
        if c >= reset_ends[-1] and jobs[k].tag not in results:
            raise BenchError('hub: job %d accepted at %d has no result' % (k, c))

    # chain output: only the routed packet, three cycles after its header
    routed = script.marks['routed']
    chain = [(int(c), int(sop), int(data, 16)) for c, sop, data in records['chain']]
    if chain != [(routed + 3, 1, miu.chain_header(2, hop=0, mask=0x0F0))]:
        raise BenchError('hub: chain output %s' % chain)

    # all tiles disabled: the job port must close
    off = script.marks['all_off'] + 3
    on = script.marks['all_on']
    taken = [c for c in accepts.values() if off <= c < on]
    if state[on - 1][2]:
        raise BenchError('hub: job_ready still high with every tile disabled')

    # latency of the lone job
    lone = min(k for k, c in accepts.items() if c >= script.marks['latency'])
    accept_cycle = accepts[lone]
    tag = jobs[lone].tag
    first_beat, tile = next((c, t) for c, t, sent in sends if sent == tag)
    rise = next(c for c in sorted(upvalid) if c > first_beat and (upvalid[c] >> tile) & 1)
    if (first_beat - accept_cycle, results[tag] - rise) != (FRONT_LATENCY, BACK_LATENCY):
        raise BenchError('hub: lone job took %d cycles to beat 0 and %d from up_valid to res_valid'
                         % (first_beat - accept_cycle, results[tag] - rise))
    return ('hub: %d cycles, %d jobs accepted, %d sent, %d results, %d resets checked; lone job: '
            'accept to beat 0 %d cycles, up_valid to res_valid %d cycles, accept to result %d cycles; '
            '%d jobs accepted after every tile was disabled; %d loads passed over a lane whose tiles held jobs'
            % (cycles, len(accepts), len(sends), len(results), len(script.resets),
               first_beat - accept_cycle, results[tag] - rise, results[tag] - accept_cycle, len(taken),
               passed_over))


def credit_model(records, sends, epoch):
    """Credit counters as the dispatcher sees them in a decision cycle."""
    pulses = [(int(c), int(t)) for c, t in records['credit']]

    def credits_at(cycle):
        now = epoch(cycle)
        credit = [2] * 12
        for first_beat, tile, _ in sends:
            if first_beat <= cycle and epoch(first_beat - 1) == now:
                credit[tile] -= 1
        for pulse, tile in pulses:
            if pulse <= cycle - 2 and epoch(pulse) == now:
                credit[tile] += 1
        for value in credit:
            if not 0 <= value <= 2:
                raise BenchError('hub: credit model out of range at %d: %s' % (cycle, credit))
        return credit
    return credits_at


def held_model(records, sends, epoch):
    """Jobs each tile holds in a decision cycle. The count rises in the
    cycle of beat 0, one after the lane's start, and falls one cycle after
    the tile's up_grant pulse. Reset clears it."""
    grants = [(int(c), int(t)) for c, t in records['grant']]

    def held_at(cycle):
        now = epoch(cycle)
        held = [0] * 12
        for first_beat, tile, _ in sends:
            if first_beat <= cycle and epoch(first_beat - 1) == now:
                held[tile] += 1
        for grant, tile in grants:
            if grant < cycle and epoch(grant) == now:
                held[tile] -= 1
        for value in held:
            if not 0 <= value <= 4:
                raise BenchError('hub: held-job model out of range at %d: %s' % (cycle, held))
        return held
    return held_at


# ============================================================================
# Main
# ============================================================================
BENCHES = {'cfg_decoder': cfg_bench, 'kf_index': index_bench, 'hub': hub_bench}


def main():
    global TIMEOUT
    parser = argparse.ArgumentParser(description='Hub smoke benches')
    parser.add_argument('benches', nargs='*', default=list(BENCHES), help='subset of %s' % list(BENCHES))
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'), help='RTL folder')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=TIMEOUT, help='seconds for each build and run')
    arguments = parser.parse_args()
    TIMEOUT = arguments.timeout
    failed = 0
    for name in arguments.benches:
        if name not in BENCHES:
            print('FAIL %s: no such bench' % name)
            failed += 1
            continue
        try:
            print('PASS ' + BENCHES[name](os.path.abspath(arguments.rtl), arguments.seed))
        except (BenchError, subprocess.SubprocessError, OSError) as error:
            print('FAIL %s: %s' % (name, error))
            failed += 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
