"""Segment decoder and distortion check"""

import sys
from collections import deque, namedtuple

try:
    from . import bpc_model as model
except ImportError:
    import bpc_model as model

SET = model.SET
COEF = model.COEF


class DecodeError(Exception):
    pass


class BitReader:

    def __init__(self, data):
        self.data = data
        self.position = 0

    def read(self):
        if self.position >= 8 * len(self.data):
            raise DecodeError('read past the block bytes at bit %d' % self.position)
        byte = self.data[self.position >> 3]
        bit = (byte >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit


class DecodedBlock:
    """Reconstruction of one block.

    doubled   every coefficient's reconstruction times two, signed
    bits      bits taken from the stream
    """

    def __init__(self, data, first_plane, passes):
        self.first_plane = first_plane
        self.passes = passes
        self.known = [0] * model.BLOCK_SIZE
        self.plane = [None] * model.BLOCK_SIZE
        self.signs = [0] * model.BLOCK_SIZE
        reader = BitReader(data)

        if first_plane == 15:
            if passes or data:
                raise DecodeError('all-zero block with passes or bytes')
        elif passes:
            self._replay(reader, first_plane, passes)
        self.bits = reader.position

        self.doubled = []
        for i in range(model.BLOCK_SIZE):
            if self.plane[i] is None:
                self.doubled.append(0)
            else:
                value = 2 * self.known[i] + (1 << self.plane[i])
                self.doubled.append(-value if self.signs[i] else value)

    def _replay(self, reader, top, passes):
        insignificant = deque()
        significant = []
        stack = [(SET, 0)]
        done = 0
        p = top

        while True:
            if p < 0:
                raise DecodeError('%d passes run below plane 0' % passes)

            # sorting pass
            listed = len(insignificant)
            refined = len(significant)
            taken = 0
            while stack or taken < listed:
                if stack:
                    entry = stack.pop()
                else:
                    entry = insignificant.popleft()
                    taken += 1
                kind, index = entry
                if not reader.read():
                    insignificant.append(entry)
                elif kind == SET:
                    stack.extend(reversed(model.CHILDREN[index]))
                else:
                    self.signs[index] = reader.read()
                    self.known[index] = 1 << p
                    self.plane[index] = p
                    significant.append(index)
            done += 1
            if done == passes:
                return

            # refinement pass
            for index in significant[:refined]:
                self.known[index] |= reader.read() << p
                self.plane[index] = p
            done += 1
            if done == passes:
                return
            p -= 1


DecodedSegment = namedtuple('DecodedSegment', 'number fields blocks')


def decode_stream(data):
    """Split an output byte stream into segments and decode every block."""
    segments = []
    offset = 0
    while offset < len(data):
        if len(data) - offset < model.HEADER_BYTES:
            raise DecodeError('stream ends inside a segment header at byte %d' % offset)
        if tuple(data[offset:offset + 2]) != model.SYNC:
            raise DecodeError('no sync bytes at byte %d' % offset)
        number = data[offset + 2]
        fields = []
        for k in range(model.BLOCKS_PER_SEGMENT):
            raw = data[offset + 3 + 3 * k:offset + 6 + 3 * k]
            field = (raw[0] << 16) | (raw[1] << 8) | raw[2]
            fields.append((field >> 20, (field >> 15) & 0x1F, field & 0x7FFF))
        offset += model.HEADER_BYTES

        blocks = []
        for first_plane, passes, count in fields:
            if offset + count > len(data):
                raise DecodeError('stream ends inside a block of segment %d' % number)
            block = DecodedBlock(data[offset:offset + count], first_plane, passes)
            if (block.bits + 7) // 8 != count:
                raise DecodeError('segment %d: %d bits decoded from %d bytes'
                                  % (number, block.bits, count))
            blocks.append(block)
            offset += count
        segments.append(DecodedSegment(number, fields, blocks))
    return segments


def measured_reduction(coeffs, decoded):
    """Squared error removed by the reconstruction, quarter units."""
    total = 0
    for value, doubled in zip(coeffs, decoded.doubled):
        sign, magnitude = model.sign_magnitude(value)
        signed = -magnitude if sign else magnitude
        total += 4 * magnitude * magnitude - (2 * signed - doubled) ** 2
    return total


def check_stream(data, originals):
    """Compare a stream with the blocks it was coded from.

    originals is a list of segments, each a pair (list of three coefficient
    blocks, bit-plane count). Returns a list of faults, empty on success.
    """
    faults = []
    try:
        segments = decode_stream(data)
    except DecodeError as error:
        return ['decode: %s' % error]

    if len(segments) != len(originals):
        faults.append('%d segments sent, %d expected' % (len(segments), len(originals)))
    for number, (segment, (blocks, planes)) in enumerate(zip(segments, originals)):
        if segment.number != number % 256:
            faults.append('segment %d numbered %d' % (number, segment.number))
        for k, (coeffs, decoded) in enumerate(zip(blocks, segment.blocks)):
            coded = model.encode_block(coeffs, planes)
            where = 'segment %d block %d' % (number, k)
            if decoded.first_plane != coded.T:
                faults.append('%s: first plane %d, expected %d'
                              % (where, decoded.first_plane, coded.T))
                continue
            if decoded.passes > coded.J:
                faults.append('%s: %d passes kept of %d' % (where, decoded.passes, coded.J))
                continue
            if decoded.bits != coded.rate(decoded.passes):
                faults.append('%s: %d bits decoded, rate %d'
                              % (where, decoded.bits, coded.rate(decoded.passes)))
            measured = measured_reduction(coeffs, decoded)
            expected = coded.reduction(decoded.passes)
            if measured != expected:
                faults.append('%s: measured reduction %d, C %d' % (where, measured, expected))
    return faults


def originals_from_words(words):
    """Segments of an input word stream, as the packet rules form them."""
    chip = model.Chip()
    originals = []
    for word in words:
        chip.push(word)
    for segment in chip.segments:
        blocks = [_coefficients(block) for block in segment.blocks]
        originals.append((blocks, segment.planes))
    return originals


def _coefficients(block):
    return [-m if s else m for s, m in zip(block.signs, block.magnitudes)]


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                values.append(int(line, 16))
    if not values or values[0] != len(values) - 1:
        raise ValueError('%s: count does not match the values' % path)
    return values[1:]


def main(argv):
    if len(argv) != 3:
        print('usage: bpc_decoder.py INPUT.in.hex OUTPUT.out.hex')
        return 2
    words = read_hex(argv[1])
    data = read_hex(argv[2])
    originals = originals_from_words(words)
    print('checking %d bytes against %d segments' % (len(data), len(originals)))
    faults = check_stream(data, originals)
    for fault in faults:
        print('FAIL', fault)
    print('%d faults' % len(faults))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
