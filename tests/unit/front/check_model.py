#!/usr/bin/env python3
"""Front end words against the reference model"""

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import bpc_model  # noqa: E402

NUM_LANES = 3
KIND_COEF, KIND_NODE, KIND_LOADED = 0, 1, 2


def read_sections(path):
    """Split the dump at each reset into (stream, lane words) pairs."""
    sections = [([], [])]
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'reset':
                sections.append(([], []))
            elif fields[0] == 'word':
                sections[-1][0].append(int(fields[1], 16))
            elif fields[0] == 'lane':
                lane, kind, bank, addr = (int(value) for value in fields[1:5])
                sections[-1][1].append((lane, kind, bank, addr, int(fields[5], 16)))
    return [section for section in sections if section[0]]


def expected_words(stream):
    """Lane words for one stream, blocks decoded by the model's chip."""
    chip = bpc_model.Chip()
    lanes = [[] for _ in range(NUM_LANES)]
    next_bank = [0] * NUM_LANES
    block = 0
    coeffs = None
    budget_next = False
    segment = (bpc_model.PLANES_RESET, bpc_model.BUDGET_RESET)
    for word in stream:
        header = coeffs is None and not budget_next
        if header and word >> 12 == bpc_model.TYPE_BLOCK and block % 3 == 0:
            segment = (chip.planes, chip.budget)
        chip.push(word)
        if chip.framing_error:
            break
        if budget_next:
            budget_next = False
        elif header and word >> 12 == bpc_model.TYPE_CONFIG:
            budget_next = True
        elif header and word >> 12 == bpc_model.TYPE_BLOCK:
            coeffs = []
        elif coeffs is not None:
            coeffs.append(word)
            if len(coeffs) == bpc_model.BLOCK_SIZE:
                lane = block % NUM_LANES
                bank = next_bank[lane]
                next_bank[lane] ^= 1
                model = bpc_model.encode_block(coeffs, segment[0])
                for addr, data in enumerate(model.coefficient_words()):
                    lanes[lane].append((lane, KIND_COEF, bank, addr, data))
                for addr, data in enumerate(model.node_words()):
                    lanes[lane].append((lane, KIND_NODE, bank, addr, data))
                tag = ((block // 3) % 2) << 2 | (block % 3)
                data = tag << 20 | segment[0] << 16 | segment[1]
                lanes[lane].append((lane, KIND_LOADED, bank, 0, data))
                block += 1
                coeffs = None
    return lanes


def main():
    if len(sys.argv) != 2:
        print('usage: check_model.py DUMP')
        return 2
    sections = read_sections(sys.argv[1])
    if not sections:
        print('model check: no stream in %s' % sys.argv[1])
        return 1
    failures = 0
    for number, (stream, received) in enumerate(sections):
        lanes = expected_words(stream)
        for lane in range(NUM_LANES):
            got = [word for word in received if word[0] == lane]
            want = lanes[lane]
            if got != want:
                failures += 1
                first = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b),
                             min(len(got), len(want)))
                print('model check: stream %d lane %d differs at word %d of %d (model %d)'
                      % (number, lane, first, len(got), len(want)))
        blocks = sum(len(words) for words in lanes) // 267
        print('model check: stream %d, %d words in, %d blocks compared' % (number, len(stream), blocks))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
