#!/usr/bin/env python3
# ============================================================================
# tile_cases.py  downlink beats and expected results for the tile bench
# ============================================================================

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import graph
from model import miu_model as model


def special_words():
    words = []
    for name, job, records in model.special_cases():
        index = model.keyframe_index(job)
        first = model.pack_record(records[index.address0])
        second = model.pack_record(records[index.address1])
        words.append((name, model.tile_words(job, first, second, index.fraction)))
    return words


def random_keyframe(rng, center):
    angle = rng.uniform(-math.pi, math.pi)
    axis = [rng.gauss(0.0, 1.0) for _ in range(3)]
    norm = math.sqrt(sum(a * a for a in axis)) or 1.0
    half = math.sin(angle / 2.0)
    quat = [a / norm * half for a in axis] + [math.cos(angle / 2.0)]
    # an unnormalised quaternion exercises the RSQRT
    stretch = rng.uniform(0.5, 2.0)
    quat = [q * stretch for q in quat]
    scale = [rng.uniform(0.25, 4.0) * rng.choice((1.0, -1.0)) for _ in range(3)]
    translation = [c + rng.uniform(-2.0, 2.0) for c in center]
    low = [rng.uniform(-3.0, 0.0) for _ in range(3)]
    high = [l + rng.uniform(0.0, 4.0) for l in low]
    return model.keyframe(scale=tuple(scale), quat=tuple(quat), translation=tuple(translation),
                          box_min=tuple(low), box_max=tuple(high))


def random_words(rng):
    center = [rng.uniform(-20.0, 20.0) for _ in range(3)]
    first = model.pack_record(random_keyframe(rng, center))
    second = model.pack_record(random_keyframe(rng, center))
    origin = [c + rng.uniform(-30.0, 30.0) for c in center]
    target = [c + rng.uniform(-3.0, 3.0) for c in center]
    direction = [t - o for t, o in zip(target, origin)]
    if rng.random() < 0.2:
        direction[rng.randrange(3)] = 0.0
    job = model.job_fields(origin=tuple(origin), direction=tuple(direction),
                           tmax=rng.choice((1.0e30, rng.uniform(0.0, 2.0))))
    fraction = model.f32(rng.choice((0.0, 1.0, rng.random())))
    return model.tile_words(job, first, second, fraction)


def main():
    parser = argparse.ArgumentParser(description="Tile bench vectors.")
    parser.add_argument("--random", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    jobs = [words for _, words in special_words()]
    jobs += [random_words(rng) for _ in range(args.random)]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "beats.hex"), "w") as beats, \
         open(os.path.join(args.out, "results.hex"), "w") as results:
        for tag, words in enumerate(jobs):
            words = list(words)
            words[40] = tag
            for beat in model.tile_beats(words):
                beats.write("%032x\n" % beat)
            outputs = graph.evaluate(words)
            results.write("%064x\n" % model.result_word(tag, outputs))
    print(len(jobs))


if __name__ == "__main__":
    main()
