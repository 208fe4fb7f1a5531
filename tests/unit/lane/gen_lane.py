#!/usr/bin/env python3
"""Lane unit test vectors from the reference model"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import bpc_model  # noqa: E402

KIND_COEF = 0
KIND_NODE = 1
KIND_LOADED = 2

NODE_WORDS = 10
LANE = 2
FEW_BLOCKS = 40


def laplacian(rng, scale, count=512):
    values = []
    for _ in range(count):
        magnitude = int(rng.expovariate(1.0 / scale))
        values.append(max(-32768, min(32767, magnitude if rng.random() < 0.5 else -magnitude)))
    return values


def single_one_beside_zero_node():
    # root MSB 10; node 9 (first 2x2x2) all zero, node 10 holds a single 1
    coeffs = [0] * 512
    coeffs[511] = 1500
    node10 = bpc_model.MEMBERS[10]
    coeffs[node10[5]] = 1
    coeffs[bpc_model.MEMBERS[20][3]] = -37
    return coeffs


def one_per_level2_node(rng):
    # every set splits while most coefficients stay insignificant
    coeffs = [0] * 512
    for node in range(9, 73):
        coeffs[rng.choice(bpc_model.MEMBERS[node])] = rng.choice([-1, 1]) * rng.randint(8192, 16383)
    return coeffs


def list_collision():
    # nine entries listed at plane T-1, so the last read meets the first append
    coeffs = [0] * 512
    for node in range(9, 16):
        for i in bpc_model.MEMBERS[node]:
            coeffs[i] = 32767
    coeffs[bpc_model.MEMBERS[15][2]] = 0
    return coeffs


def cases(rng):
    yield 'noise', [rng.randint(-3000, 3000) for _ in range(512)], 12
    yield 'max_positive', [32767] * 512, 15
    yield 'max_negative', [-32768] * 512, 15
    yield 'magnitude_5fff', [rng.choice([-1, 1]) * 0x5FFF for _ in range(512)], 15
    yield 'one_nonzero', [0] * 300 + [-4321] + [0] * 211, 12
    yield 'all_zero', [0] * 512, 12
    yield 'zero_node_beside_one', single_one_beside_zero_node(), 12
    yield 'split_sets', one_per_level2_node(rng), 15
    yield 'list_collision', list_collision(), 15
    yield 'laplace_small', laplacian(rng, 20.0), 9
    yield 'laplace_large', laplacian(rng, 900.0), 14
    yield 'sparse', [rng.choice([0] * 30 + [rng.randint(-20000, 20000)]) for _ in range(512)], 15
    yield 'one_plane', laplacian(rng, 300.0), 1
    yield 'ones', [rng.choice([-1, 0, 1]) for _ in range(512)], 12
    yield 'all_zero_again', [0] * 512, 5
    for index in range(6):
        scale = rng.choice([3.0, 50.0, 400.0, 4000.0])
        yield 'random_%d' % index, laplacian(rng, scale), rng.randint(1, 15)
    for index in range(FEW_BLOCKS):
        coeffs = [0] * 512
        for _ in range(rng.randint(1, 24)):
            coeffs[rng.randrange(512)] = rng.randint(-32768, 32767) >> rng.randint(0, 14)
        yield 'few_%d' % index, coeffs, rng.randint(1, 15)


def dispatch_words(coeffs, planes, budget, tag):
    pairs = [bpc_model.sign_magnitude(v) for v in coeffs]
    words16 = [(s << 15) | m for s, m in pairs]
    codes = bpc_model.node_codes([m for _, m in pairs])
    words = []
    for w in range(256):
        words.append((KIND_COEF, w, words16[2 * w] | (words16[2 * w + 1] << 16)))
    for w in range(NODE_WORDS):
        data = 0
        for k in range(8):
            node = 8 * w + k
            if node < bpc_model.NODES:
                data |= codes[node] << (4 * k)
        words.append((KIND_NODE, w, data))
    words.append((KIND_LOADED, 0, (tag << 20) | (planes << 16) | budget))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'lane', 'vectors'))
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    stimulus = []
    expect = []
    names = []
    for number, (name, coeffs, planes) in enumerate(cases(rng)):
        budget = rng.randint(12, 3022)
        tag = (((number // 3) & 1) << 2) | (number % 3)
        block = bpc_model.encode_block(coeffs, planes)
        stimulus.extend(dispatch_words(coeffs, planes, budget, tag))

        # expected stream words, pass records, then the block record
        records = []
        for j, (rate, scaled, _) in enumerate(block.records, start=1):
            records.append((0, tag, j, bpc_model.record_word(rate, scaled)))
        block_record = ((block.T << 40) | (block.J << 35) | ((number & 1) << 34)
                        | (LANE << 32) | budget)
        records.append((1, tag, 0, block_record))
        expect.append(len(block.words))
        expect.append(len(records))
        expect.extend(block.words)
        for last, rtag, rpass, data in records:
            expect.append((last << 56) | (rtag << 53) | (rpass << 48) | data)
        names.append('%s T=%d J=%d words=%d bits=%d' % (name, block.T, block.J,
                                                        len(block.words), len(block.bits)))
        print('block %2d %s' % (number, names[-1]))

    with open(os.path.join(args.out, 'stim.hex'), 'w') as f:
        f.write('%016x\n' % len(stimulus))
        for kind, addr, data in stimulus:
            f.write('%016x\n' % ((kind << 40) | (addr << 32) | data))
    with open(os.path.join(args.out, 'expect.hex'), 'w') as f:
        f.write('%016x\n' % len(names))
        for value in expect:
            f.write('%016x\n' % value)
    with open(os.path.join(args.out, 'blocks.txt'), 'w') as f:
        for number, name in enumerate(names):
            f.write('%d %s\n' % (number, name))
    print('wrote %d blocks, %d dispatch words to %s' % (len(names), len(stimulus), args.out))


if __name__ == '__main__':
    main()
