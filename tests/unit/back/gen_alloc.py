#!/usr/bin/env python3
"""Allocator test segments"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import bpc_model as model

# Layout of one segment in the stimulus memory, in 64-bit words
STRIDE = 128
RECORDS = 32


class Synthetic:
    """Block with records made up directly, for cases a coder rarely makes."""

    def __init__(self, first_plane, points):
        self.T = first_plane
        self.S = max(0, 2 * first_plane - 18)
        self.records = [(rate, scaled, scaled << self.S) for rate, scaled in points]
        self.J = len(self.records)

    def rate(self, passes):
        return self.records[passes - 1][0] if passes else 0


def laplace_block(rng, scale, peak=32767, density=1.0):
    block = []
    for _ in range(model.BLOCK_SIZE):
        if rng.random() > density:
            block.append(0)
            continue
        magnitude = min(peak, int(rng.expovariate(1.0 / scale)))
        block.append(-magnitude if rng.random() < 0.5 else magnitude)
    return block


def coded(rng, planes=None, scale=None, density=None):
    if planes is None:
        planes = rng.randint(1, 15)
    if scale is None:
        scale = rng.choice([1, 4, 30, 300, 3000, 20000])
    if density is None:
        density = rng.choice([1.0, 0.3, 0.05, 0.01])
    return model.encode_block(laplace_block(rng, scale, density=density), planes)


def empty():
    return model.encode_block([0] * model.BLOCK_SIZE, 12)


def rising(rng, first_plane, count, step_rate=(1, 400), step_scaled=(-50, 5000)):
    points = []
    rate = 0
    scaled = 0
    for _ in range(count):
        rate = min(32767, rate + rng.randint(*step_rate))
        scaled = max(0, min((1 << 31) - 1, scaled + rng.randint(*step_scaled)))
        points.append((rate, scaled))
    return Synthetic(first_plane, points)


def segments(rng):
    """Yield (name, blocks, budget)."""
    # blocks from the model's coder
    for n in range(24):
        blocks = [coded(rng) for _ in range(3)]
        yield 'coded %d' % n, blocks, rng.randint(12, 3100)
    for n in range(4):
        blocks = [coded(rng, planes=15, scale=20000, density=1.0) for _ in range(3)]
        yield 'full depth %d' % n, blocks, 65535
    blocks = [coded(rng, planes=15, scale=20000) for _ in range(3)]
    yield 'budget 12', blocks, 12
    blocks = [coded(rng, planes=15, scale=3000) for _ in range(3)]
    yield 'budget 65535', blocks, 65535
    yield 'three empty blocks', [empty(), empty(), empty()], 2400
    blocks = [empty(), coded(rng, planes=12, scale=300), empty()]
    yield 'empty around one', blocks, 400
    blocks = [coded(rng, planes=8, scale=1000), empty(), coded(rng, planes=3, scale=30)]
    yield 'empty in the middle', blocks, 600

    # equal slopes: copies of one block tie, the lower block wins
    same = coded(rng, planes=10, scale=2000)
    for budget in (12, 40, 150, 400, 1000, 65535):
        yield 'three equal blocks, budget %d' % budget, [same, same, same], budget

    # equal slopes through the shift: scaled reduction times 4 at S = 2
    base = rising(rng, 9, 12, step_scaled=(1, 3000))
    shifted = Synthetic(10, [(r, d >> 2) for r, d, _ in base.records])
    exact = Synthetic(9, [(r, (d >> 2) << 2) for r, d, _ in base.records])
    for budget in (30, 200, 65535):
        yield 'tie through shift, budget %d' % budget, [shifted, exact, shifted], budget

    # collinear points, removed by the hull's equality case
    line = Synthetic(12, [(100 * k, 700 * k) for k in range(1, 11)])
    yield 'collinear', [line, line, rising(rng, 12, 10)], 300

    # falling reductions, as a refinement pass can give
    for n in range(6):
        blocks = [rising(rng, rng.randint(0, 14), rng.randint(1, 30), step_scaled=(-4000, 4000))
                  for _ in range(3)]
        yield 'falling reductions %d' % n, blocks, rng.randint(12, 4000)

    # passes with no bits
    flat = Synthetic(11, [(0, 0), (50, 300), (50, 300), (50, 900), (120, 1000), (120, 800)])
    yield 'passes with no bits', [flat, flat, rising(rng, 11, 6)], 100

    # widest values: top plane 14, reductions near 2^31
    wide = [rising(rng, 14, 30, step_rate=(1000, 1090), step_scaled=(60000000, 71000000))
            for _ in range(3)]
    for budget in (2000, 65535):
        yield 'widest values, budget %d' % budget, wide, budget

    # random mixes
    for n in range(16):
        blocks = []
        for _ in range(3):
            pick = rng.random()
            if pick < 0.1:
                blocks.append(empty())
            elif pick < 0.6:
                blocks.append(coded(rng))
            else:
                blocks.append(rising(rng, rng.randint(0, 14), rng.randint(1, 30)))
        yield 'mix %d' % n, blocks, rng.choice([12, 13, 100, rng.randint(12, 65535), 65535])


def block_word(block, lane, bank, passes, count):
    return (block.T << 40) | (block.J << 32) | (bank << 28) | (lane << 24) | (passes << 16) | count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    memory = []
    names = []
    for number, (name, blocks, budget) in enumerate(segments(rng)):
        allocation = model.allocate(blocks, budget)
        words = [0] * STRIDE
        words[0] = budget
        for k, block in enumerate(blocks):
            assert block.J <= 30
            bank = number % 2
            words[1 + k] = block_word(block, k, bank, allocation[k].passes, allocation[k].bytes)
            for j, (rate, scaled, _) in enumerate(block.records):
                assert 0 <= scaled < (1 << 31) and 0 <= rate < (1 << 15)
                words[RECORDS + RECORDS * k + j] = model.record_word(rate, scaled)
        memory.extend(words)
        names.append(name)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as stream:
        for word in memory:
            stream.write('%016x\n' % word)
    with open(args.out + '.names', 'w') as stream:
        for name in names:
            stream.write(name + '\n')
    print('gen_alloc: %d segments written to %s' % (len(names), args.out))


if __name__ == '__main__':
    main()
