"""Reference model self-test"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bpc_decoder as decoder
import bpc_model as model


def noise_block(rng, scale, peak=32767):
    block = []
    for _ in range(model.BLOCK_SIZE):
        magnitude = min(peak, int(rng.expovariate(1.0 / scale)))
        block.append(-magnitude if rng.random() < 0.5 else magnitude)
    return block


def single(index, value):
    block = [0] * model.BLOCK_SIZE
    block[index] = value
    return block


def edge_blocks():
    rng = random.Random(7)
    blocks = {
        'all +32767': [32767] * 512,
        'all -32768': [-32768] * 512,
        '0x5FFF mixed signs': [0x5FFF if rng.random() < 0.5 else -0x5FFF for _ in range(512)],
        'magnitudes up to 3': [rng.randint(-3, 3) for _ in range(512)],
        'all zero': [0] * 512,
        'single +1 at 0': single(0, 1),
        'single -1 at 511': single(511, -1),
        'single 16384 at 300': single(300, 16384),
        'one large per 2x2x2 node': [0] * 512,
        'one 0x4000, rest 1': [1] * 511 + [0x4000],
        'alternating 1 and -1': [1 if i % 2 else -1 for i in range(512)],
    }
    for node in range(9, 73):
        blocks['one large per 2x2x2 node'][model.MEMBERS[node][node % 8]] = 1000 + node
    return blocks


def check_round_trip(coeffs, planes):
    """Decode at every truncation point and compare with the records."""
    coded = model.encode_block(coeffs, planes)
    assert len(coded.bits) <= model.MAX_BLOCK_BITS, 'block of %d bits' % len(coded.bits)
    for passes in range(coded.J + 1):
        count = (coded.rate(passes) + 7) // 8
        decoded = decoder.DecodedBlock(coded.stream_bytes(count), coded.T, passes)
        assert decoded.bits == coded.rate(passes), \
            'pass %d: %d bits read, R %d' % (passes, decoded.bits, coded.rate(passes))
        measured = decoder.measured_reduction(coeffs, decoded)
        assert measured == coded.reduction(passes), \
            'pass %d: measured %d, C %d' % (passes, measured, coded.reduction(passes))

    # Check the fully decoded magnitudes against the coded planes
    for i, value in enumerate(coeffs):
        sign, magnitude = model.sign_magnitude(value)
        expected = magnitude >> coded.L << coded.L if not coded.zero else 0
        if expected:
            assert decoded.known[i] == expected and decoded.signs[i] == sign, \
                'coefficient %d decoded as %d, expected %d' % (i, decoded.known[i], expected)
        else:
            assert decoded.plane[i] is None, 'coefficient %d wrongly significant' % i
    return coded


def words_for(segments, configs=None):
    """Input words for segments of blocks, with a configuration before some."""
    words = []
    for n, blocks in enumerate(segments):
        if configs and n in configs:
            words += model.config_words(*configs[n])
        for block in blocks:
            words += model.block_words(block)
    return words


# Octree

def test_octree_covers_block():
    for node in range(9, 73):
        leaves = model.MEMBERS[node]
        bands = {i >> 6 for i in leaves}
        rows = {(i >> 3) & 7 for i in leaves}
        columns = {i & 7 for i in leaves}
        assert len(bands) == len(rows) == len(columns) == 2, 'node %d not a 2x2x2 cube' % node
        assert min(bands) % 2 == min(rows) % 2 == min(columns) % 2 == 0
    everything = sorted(i for node in range(9, 73) for i in model.MEMBERS[node])
    assert everything == list(range(512))
    assert model.MEMBERS[9 + 8 * 5 + 3] == [
        (4 + 0 + q // 4) * 64 + (0 + 2 + (q >> 1) % 2) * 8 + (4 + 2 + q % 2) for q in range(8)]


# Hand-worked blocks

def test_hand_single_five_at_origin():
    # Plane 2 sorting: root 1, node 1 1, node 9 1, coefficient 0 1 and sign 0,
    # then 7 coefficients, nodes 10..16 and nodes 2..8 all 0.
    # Plane 1: 21 zeros, then refinement bit 1 of 5 (0).
    # Plane 0: 21 zeros, then refinement bit 0 of 5 (1).
    zeros = '0' * 21
    expected = '1111' + '0' + zeros + zeros + '0' + zeros + '1'
    coded = model.encode_block(single(0, 5), 12)
    assert ''.join(map(str, coded.bits)) == expected
    assert (coded.T, coded.L, coded.S, coded.J) == (2, 0, 0, 6)
    assert coded.records == [(26, 96, 96), (26, 96, 96), (47, 96, 96),
                             (48, 100, 100), (69, 100, 100), (70, 99, 99)]
    assert model.hull(coded.records) == [0, 1, 4]
    assert coded.words == [int(expected[:64], 2), int(expected[64:] + '0' * 58, 2)]


def test_hand_single_minus_one_at_last():
    # One plane: root 1, nodes 1..7 0, node 8 1, nodes 65..71 0, node 72 1,
    # coefficients of octants 0..6 0, coefficient 511 1 with sign 1.
    expected = '1' + '0' * 7 + '1' + '0' * 7 + '1' + '0' * 7 + '11'
    coded = model.encode_block(single(511, -1), 12)
    assert ''.join(map(str, coded.bits)) == expected
    assert coded.records == [(26, 3, 3), (26, 3, 3)]
    assert coded.stream_bytes(4) == [0x80, 0x80, 0x80, 0xC0]


def test_hand_two_planes_limited():
    # Value 6 at index 1 with one plane coded: root, node 1 and node 9 are 1,
    # coefficient 0 is 0, coefficient 1 is 1 with sign 0, then 20 zeros.
    coded = model.encode_block(single(1, 6), 1)
    expected = '111' + '0' + '10' + '0' * 6 + '0' * 7 + '0' * 7
    assert ''.join(map(str, coded.bits)) == expected
    assert coded.records == [(26, 144, 144), (26, 144, 144)]
    decoded = decoder.DecodedBlock(coded.stream_bytes(4), coded.T, 2)
    assert decoded.doubled[1] == 12


def test_reduction_formulas():
    for p in range(15):
        for m in list(range(1 << p, min(2 << p, 1 << p + 40))) + [(2 << p) - 1]:
            before = 4 * m * m
            after = (2 * m - 3 * (1 << p)) ** 2
            assert model.sorting_reduction(m, p) == before - after
    for p in range(14):
        for m in range(2 << p, 32768, max(1, 997 >> (14 - p))):
            d = m % (2 << p)
            q = (m >> p) & 1
            e1 = 2 * d - (2 << p)
            e2 = 2 * d - (2 * q + 1) * (1 << p)
            assert model.refinement_reduction(m, p) == e1 * e1 - e2 * e2


# Round trips

def test_round_trip_random():
    rng = random.Random(11)
    for trial in range(60):
        planes = rng.randint(1, 15)
        scale = rng.choice([0.5, 2, 20, 300, 3000, 20000])
        check_round_trip(noise_block(rng, scale), planes)


def test_round_trip_edges():
    for name, block in edge_blocks().items():
        for planes in (1, 5, 12, 15):
            try:
                check_round_trip(block, planes)
            except AssertionError as error:
                raise AssertionError('%s at %d planes: %s' % (name, planes, error))


def test_zero_block():
    coded = model.encode_block([0] * 512, 12)
    assert (coded.T, coded.J, coded.bits, coded.records, coded.words) == (15, 0, [], [], [])
    data = model.segment_bytes(0, [coded] * 3, 2400)
    assert data == [0x1A, 0xCF, 0] + [0xF0, 0, 0] * 3


# Saturation and bounds

def test_saturation():
    low = model.encode_block([-32768] * 512, 15)
    clipped = model.encode_block([-32767] * 512, 15)
    raw = model.encode_block([0x8000] * 512, 15)
    assert low.magnitudes == [32767] * 512
    assert low.bits == clipped.bits == raw.bits
    assert low.records == clipped.records
    assert model.sign_magnitude(-32768) == (1, 32767)
    assert model.sign_magnitude(0xFFFF) == (1, 1)
    assert model.sign_magnitude(32767) == (0, 32767)


def test_all_max_within_bits():
    coded = model.encode_block([32767] * 512, 15)
    assert coded.T == 14 and coded.J == 30
    assert len(coded.bits) == 73 + 512 * 2 + 512 * 14
    assert len(coded.bits) <= model.MAX_BLOCK_BITS
    assert len(coded.words) <= 256


def test_worst_case_bits():
    rng = random.Random(5)
    worst = 0
    for name, block in edge_blocks().items():
        worst = max(worst, len(model.encode_block(block, 15).bits))
    for _ in range(20):
        worst = max(worst, len(model.encode_block(noise_block(rng, 30000), 15).bits))
    assert worst <= model.MAX_BLOCK_BITS, 'worst block %d bits' % worst
    print('  largest block seen: %d bits' % worst)


def test_distortion_bounds():
    rng = random.Random(3)
    blocks = []
    for top in range(15):
        full = (2 << top) - 1
        blocks.append([full if rng.random() < 0.5 else -full for _ in range(512)])
        blocks.append([rng.randint(1 << top, full) for _ in range(512)])
        blocks.append(noise_block(rng, 1 << top, full))
    blocks.append([-32768] * 512)
    for block in blocks:
        coded = model.encode_block(block, 15)
        for rate, scaled, cumulative in coded.records:
            assert 0 <= cumulative < 1 << (2 * coded.T + 13)
            assert cumulative < 1 << 42
            assert 0 <= scaled < 1 << 31, 'D %d at T %d' % (scaled, coded.T)
            assert rate < 1 << 15
        assert coded.S == max(0, 2 * coded.T - 18)


def test_record_layout():
    assert model.record_word(9400, 5) == (9400 << 33) | 5
    assert model.record_word(1, (1 << 31) - 1) >> 33 == 1
    assert model.block_field(14, 30, 1034) == 0xEF040A


# Allocation

def test_hull_slopes_fall():
    rng = random.Random(17)
    for _ in range(30):
        coded = model.encode_block(noise_block(rng, rng.choice([3, 100, 4000])), rng.randint(1, 15))
        points = [(0, 0)] + [(r, d) for r, d, _ in coded.records]
        hull = model.hull(coded.records)
        assert hull[0] == 0
        previous = None
        for a, b in zip(hull, hull[1:]):
            rate = points[b][0] - points[a][0]
            reduction = points[b][1] - points[a][1]
            assert rate > 0 and reduction > 0
            if previous:
                assert reduction * previous[0] < previous[1] * rate
            previous = (rate, reduction)


def test_selection_respects_budget():
    rng = random.Random(23)
    for _ in range(10):
        blocks = [model.encode_block(noise_block(rng, rng.choice([5, 300, 6000])), 12)
                  for _ in range(3)]
        budget = rng.randint(12, 4000)
        kept = model.allocate(blocks, budget)
        assert 12 + sum(k.bytes for k in kept) <= budget
        data = model.segment_bytes(0, blocks, budget, kept)
        assert len(data) == 12 + sum(k.bytes for k in kept) <= budget
        for block, k in zip(blocks, kept):
            assert k.rate == block.rate(k.passes) and k.bytes == (k.rate + 7) // 8


def test_selection_tie_goes_to_lower_block():
    coded = model.encode_block(single(0, 5), 12)
    first = (coded.rate(1) + 7) // 8
    kept = model.allocate([coded] * 3, 12 + first)
    assert [k.passes for k in kept] == [1, 0, 0]
    kept = model.allocate([coded] * 3, 12 + 2 * first)
    assert [k.passes for k in kept] == [1, 1, 0]


def test_selection_stops_at_first_misfit():
    # The bright block's first segment is steepest and does not fit, so the
    # small block's segment, which would fit, is never taken.
    bright = model.encode_block([32767] * 512, 12)
    small = model.encode_block(single(0, 5), 12)
    kept = model.allocate([small, bright, small], 12 + 10)
    assert [k.passes for k in kept] == [0, 0, 0]
    assert (bright.rate(1) + 7) // 8 == 138 and (small.rate(1) + 7) // 8 == 4
    kept = model.allocate([small, bright, small], 12 + 138 + 4)
    assert [k.passes for k in kept] == [0, 1, 0]


def test_slope_shift():
    # Equal scaled slopes with shifts 10 and 0: the shifted block is steeper.
    assert model.steeper((10, 5), 10, (10, 5), 0)
    assert not model.steeper((10, 5), 0, (10, 5), 0)
    assert not model.steeper((10, 5), 0, (10, 5), 10)


def test_budget_extremes():
    rng = random.Random(29)
    blocks = [model.encode_block(noise_block(rng, 2000), 12) for _ in range(3)]
    assert model.segment_bytes(0, blocks, 12)[3:] == [
        blocks[0].T << 4, 0, 0, blocks[1].T << 4, 0, 0, blocks[2].T << 4, 0, 0]
    kept = model.allocate(blocks, 65535)
    for block, k in zip(blocks, kept):
        assert k.passes == model.hull(block.records)[-1]


# Chip level

def test_segment_numbers_wrap():
    words = words_for([[[0] * 512] * 3] * 258)
    result = model.run(words)
    assert len(result.bytes) == 258 * 12 and result.error == 0
    numbers = [result.bytes[12 * n + 2] for n in range(258)]
    assert numbers[:3] == [0, 1, 2] and numbers[255:] == [255, 0, 1]


def test_reset_configuration():
    rng = random.Random(31)
    blocks = [noise_block(rng, 3000) for _ in range(3)]
    result = model.run(words_for([blocks]))
    coded = [model.encode_block(b, 12) for b in blocks]
    assert result.bytes == model.segment_bytes(0, coded, 2400)
    assert result.segments[0].planes == 12 and result.segments[0].budget == 2400
    assert result.error == 0


def test_configuration_timing():
    rng = random.Random(37)
    blocks = [noise_block(rng, 2000) for _ in range(9)]
    words = model.config_words(3, 500, reserved=0xA5)
    words += model.block_words(blocks[0], reserved=0x123)

    # Arrives after block 0 and after block 1: both wait for the next segment
    words += model.config_words(15, 3000)
    words += model.block_words(blocks[1])
    words += model.config_words(7, 900)
    words += model.block_words(blocks[2])

    words += model.block_words(blocks[3])
    words += model.block_words(blocks[4])
    words += model.block_words(blocks[5])

    # Arrives exactly at the boundary
    words += model.config_words(1, 65535)
    words += sum((model.block_words(b) for b in blocks[6:9]), [])

    result = model.run(words)
    configs = [(s.planes, s.budget) for s in result.segments]
    assert configs == [(3, 500), (7, 900), (1, 65535)], configs
    expected = []
    for n, (planes, budget) in enumerate(configs):
        coded = [model.encode_block(b, planes) for b in blocks[3 * n:3 * n + 3]]
        expected += model.segment_bytes(n, coded, budget)
    assert result.bytes == expected
    assert result.error == 0
    assert not decoder.check_stream(result.bytes, [
        (blocks[3 * n:3 * n + 3], planes) for n, (planes, _) in enumerate(configs)])


def test_bad_configuration():
    rng = random.Random(41)
    blocks = [noise_block(rng, 500) for _ in range(6)]
    words = model.config_words(5, 800)
    words += model.config_words(0, 1000)
    words += model.config_words(9, 11)
    words += sum((model.block_words(b) for b in blocks[:3]), [])
    words += model.config_words(15, 12)
    words += sum((model.block_words(b) for b in blocks[3:]), [])
    result = model.run(words)
    configs = [(s.planes, s.budget) for s in result.segments]
    assert configs == [(5, 800), (15, 12)], configs
    assert result.error == 1
    assert len(result.segments[0].bytes) <= 800
    assert result.segments[1].bytes[:3] == [0x1A, 0xCF, 1]
    assert len(result.segments[1].bytes) == 12


def test_no_error_without_faults():
    rng = random.Random(43)
    words = model.config_words(15, 12) + model.config_words(1, 65535)
    words += sum((model.block_words(noise_block(rng, 50)) for _ in range(3)), [])
    assert model.run(words).error == 0


def test_framing_error():
    rng = random.Random(47)
    blocks = [noise_block(rng, 1500) for _ in range(8)]
    words = sum((model.block_words(b) for b in blocks[:7]), [])
    words += [0x3000]
    words += model.block_words(blocks[7]) + model.config_words(4, 100) + [0x2000] * 2000
    result = model.run(words)
    assert result.error == 1
    assert len(result.segments) == 2
    good = model.run(sum((model.block_words(b) for b in blocks[:6]), []))
    assert result.bytes == good.bytes


def test_framing_error_types():
    for kind in [0, 3] + list(range(5, 16)):
        result = model.run([kind << 12] + model.block_words([1] * 512) * 3)
        assert result.bytes == [] and result.error == 1, 'type %d' % kind


def test_clear_after_dropped_configuration():
    rng = random.Random(67)
    blocks = [noise_block(rng, 900) for _ in range(3)]
    data = sum((model.block_words(b) for b in blocks), [])
    plain = model.run(model.config_words(5, 800) + data)
    words = model.config_words(5, 800) + model.config_words(0, 1000)
    words += model.clear_words(reserved=0xFFF) + data
    result = model.run(words)
    assert result.error == 0 and result.error_changes == [1, 0]
    assert result.clears == 1
    assert [(s.planes, s.budget) for s in result.segments] == [(5, 800)]
    assert result.bytes == plain.bytes


def test_clear_without_error():
    rng = random.Random(71)
    blocks = [noise_block(rng, 900) for _ in range(6)]
    plain = model.run(model.config_words(9, 1000) + words_for([blocks[:3], blocks[3:]]))

    # At the start, inside a segment, at a segment boundary and twice in a row
    words = model.clear_words() + model.config_words(9, 1000)
    words += model.block_words(blocks[0]) + model.clear_words(reserved=0x123)
    words += model.block_words(blocks[1]) + model.block_words(blocks[2])
    words += model.clear_words() + model.clear_words(reserved=0xABC)
    words += sum((model.block_words(b) for b in blocks[3:]), [])
    result = model.run(words)
    assert result.error == 0 and result.error_changes == [] and result.clears == 4
    assert result.bytes == plain.bytes


def test_clear_between_dropped_configurations():
    rng = random.Random(73)
    blocks = [noise_block(rng, 900) for _ in range(3)]
    words = model.config_words(0, 600) + model.clear_words() + model.config_words(4, 11)
    words += sum((model.block_words(b) for b in blocks), [])
    result = model.run(words)
    assert result.error == 1 and result.error_changes == [1, 0, 1]
    assert [(s.planes, s.budget) for s in result.segments] == [(12, 2400)]

    # a second clear works as the first did
    result = model.run(words + model.clear_words())
    assert result.error == 0 and result.error_changes == [1, 0, 1, 0]


def test_clear_inside_segment_with_dropped_configuration():
    rng = random.Random(79)
    blocks = [noise_block(rng, 900) for _ in range(6)]
    words = model.block_words(blocks[0]) + model.config_words(0, 700)
    words += model.block_words(blocks[1]) + model.config_words(6, 500)
    words += model.clear_words() + model.block_words(blocks[2])
    words += sum((model.block_words(b) for b in blocks[3:]), [])
    result = model.run(words)
    assert result.error == 0 and result.error_changes == [1, 0]
    configs = [(s.planes, s.budget) for s in result.segments]
    assert configs == [(12, 2400), (6, 500)], configs


def test_clear_after_framing_error():
    rng = random.Random(83)
    blocks = [noise_block(rng, 900) for _ in range(5)]
    good = sum((model.block_words(b) for b in blocks[:4]), [])
    for kind in (0, 5, 15):
        words = good + [(kind << 12) | 0x4C] + model.clear_words()
        words += model.block_words(blocks[4]) + model.clear_words() + model.config_words(3, 100)
        result = model.run(words)
        assert result.error == 1 and result.error_changes == [1], 'type %d' % kind
        assert result.clears == 0
        assert result.bytes == model.run(good).bytes


def test_clear_values_as_budget_and_coefficient():
    rng = random.Random(89)
    block = [0x4000 | rng.randrange(0x1000) for _ in range(512)]
    others = [noise_block(rng, 900) for _ in range(2)]

    # With the error set, neither the budget nor the coefficients clear it
    words = model.config_words(0, 500) + model.config_words(7, 0x4000)
    words += model.block_words(block) + sum((model.block_words(b) for b in others), [])
    result = model.run(words)
    assert result.error == 1 and result.error_changes == [1] and result.clears == 0
    segment = result.segments[0]
    assert (segment.planes, segment.budget) == (7, 0x4000)
    assert segment.blocks[0].magnitudes == block
    assert not decoder.check_stream(result.bytes, [([block] + others, 7)])

    result = model.run(words + model.clear_words())
    assert result.error == 0 and result.error_changes == [1, 0]


def test_header_values_inside_block_data():
    block = [0x3000, 0xF00F, 0x1000, 0x2000] * 128
    result = model.run(model.block_words(block) * 3)
    assert result.error == 0 and len(result.segments) == 1


def test_incomplete_segment_not_sent():
    rng = random.Random(53)
    blocks = [noise_block(rng, 800) for _ in range(5)]
    words = sum((model.block_words(b) for b in blocks), [])
    result = model.run(words + model.block_words(blocks[0])[:100])
    assert len(result.segments) == 1 and result.error == 0
    assert result.bytes == model.run(words[:3 * 513]).bytes


def test_stream_check_passes():
    rng = random.Random(59)
    segments = [[noise_block(rng, 1500) for _ in range(3)] for _ in range(3)]
    result = model.run(words_for(segments, {1: (15, 4000), 2: (4, 300)}))
    originals = [(segments[0], 12), (segments[1], 15), (segments[2], 4)]
    faults = decoder.check_stream(result.bytes, originals)
    assert not faults, faults


def test_stream_check_detects_flipped_byte():
    rng = random.Random(61)
    segments = [[noise_block(rng, 1500) for _ in range(3)] for _ in range(2)]
    result = model.run(words_for(segments))
    originals = [(blocks, 12) for blocks in segments]
    data = list(result.bytes)
    data[12 + 40] ^= 0xFF
    faults = decoder.check_stream(data, originals)
    print('  flipped byte 52: %s' % (faults[0] if faults else 'no fault found'))
    assert faults


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith('test_') and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print('FAIL %s: %s: %s' % (name, type(error).__name__, error))
        else:
            passed += 1
            print('pass %s' % name)
        sys.stdout.flush()
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
