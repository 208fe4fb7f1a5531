"""Bit-plane coder reference model"""

from collections import deque, namedtuple

BLOCK_SIZE = 512
BLOCKS_PER_SEGMENT = 3
NODES = 73
MAX_BLOCK_BITS = 9400
HEADER_BYTES = 12
SYNC = (0x1A, 0xCF)

PLANES_RESET = 12
BUDGET_RESET = 2400

TYPE_CONFIG = 1
TYPE_BLOCK = 2
TYPE_CLEAR = 4

# Entry kinds in the lists and the child stack
SET = 0
COEF = 1


# Octree tables

def _octant(origin, edge, k):
    b, r, c = origin
    return (b + edge * ((k >> 2) & 1), r + edge * ((k >> 1) & 1), c + edge * (k & 1))


def _build_tree():
    children = [None] * NODES
    members = [None] * NODES
    children[0] = [(SET, 1 + k) for k in range(8)]
    for k in range(8):
        level1 = _octant((0, 0, 0), 4, k)
        children[1 + k] = [(SET, 9 + 8 * k + j) for j in range(8)]
        for j in range(8):
            level2 = _octant(level1, 2, j)
            leaves = []
            for q in range(8):
                b, r, c = _octant(level2, 1, q)
                leaves.append(b * 64 + r * 8 + c)
            node = 9 + 8 * k + j
            children[node] = [(COEF, i) for i in leaves]
            members[node] = leaves
    for k in range(8):
        members[1 + k] = [i for j in range(8) for i in members[9 + 8 * k + j]]
    members[0] = list(range(BLOCK_SIZE))
    return children, members


CHILDREN, MEMBERS = _build_tree()


# Coefficient conversion

def sign_magnitude(value):
    """Return (sign, magnitude) of a 16-bit coefficient, signed or raw word."""
    if not -32768 <= value <= 0xFFFF:
        raise ValueError('coefficient %d is not a 16-bit value' % value)
    if value >= 0x8000:
        value -= 0x10000
    if value < 0:
        return 1, min(-value, 32767)
    return 0, value


def node_codes(magnitudes):
    codes = []
    for node in range(NODES):
        merged = 0
        for i in MEMBERS[node]:
            merged |= magnitudes[i]
        codes.append(merged.bit_length())
    return codes


# Distortion reductions, quarter units

def sorting_reduction(m, p):
    return 3 * (1 << p) * (4 * m - 3 * (1 << p))


def refinement_reduction(m, p):
    d = m & ((2 << p) - 1)
    q = (m >> p) & 1
    return (2 * q - 1) * (1 << p) * (4 * d - (2 * q + 3) * (1 << p))


# Block coder

class Block:
    """One coded block.

    bits      every bit of the block's stream, all passes
    words     bits packed MSB first into 64-bit words
    records   (R_j, D_j, C_j) for passes j = 1 to J
    T         first plane, 15 for an all-zero block
    S         distortion shift
    J         pass count
    """

    def __init__(self, coeffs, planes):
        if len(coeffs) != BLOCK_SIZE:
            raise ValueError('a block holds %d coefficients' % BLOCK_SIZE)
        if not 1 <= planes <= 15:
            raise ValueError('bit-plane count must be 1 to 15')
        pairs = [sign_magnitude(v) for v in coeffs]
        self.planes = planes
        self.signs = [s for s, _ in pairs]
        self.magnitudes = [m for _, m in pairs]
        self.code = node_codes(self.magnitudes)
        self.zero = self.code[0] == 0
        self.bits = []
        self.records = []
        if self.zero:
            self.T = 15
            self.L = 15
            self.S = 0
        else:
            self.T = self.code[0] - 1
            self.L = max(0, self.T - planes + 1)
            self.S = max(0, 2 * self.T - 18)
            self._code_planes()
        self.J = len(self.records)
        self.words = pack_words(self.bits)

    def _record(self, cumulative):
        self.records.append((len(self.bits), cumulative >> self.S, cumulative))

    def _code_planes(self):
        emit = self.bits.append
        code = self.code
        mags = self.magnitudes
        insignificant = deque()
        significant = []
        stack = [(SET, 0)]
        cumulative = 0

        for p in range(self.T, self.L - 1, -1):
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
                if kind == SET:
                    if code[index] > p:
                        emit(1)
                        stack.extend(reversed(CHILDREN[index]))
                    else:
                        emit(0)
                        insignificant.append(entry)
                elif mags[index] >> p:
                    emit(1)
                    emit(self.signs[index])
                    significant.append(index)
                    cumulative += sorting_reduction(mags[index], p)
                else:
                    emit(0)
                    insignificant.append(entry)
            self._record(cumulative)

            # refinement pass
            for index in significant[:refined]:
                emit((mags[index] >> p) & 1)
                cumulative += refinement_reduction(mags[index], p)
            self._record(cumulative)

    def rate(self, passes):
        return self.records[passes - 1][0] if passes else 0

    def reduction(self, passes):
        return self.records[passes - 1][2] if passes else 0

    def stream_bytes(self, count):
        """First count bytes of the stream, the last as stored."""
        out = []
        for k in range(count):
            word = self.words[k // 8]
            out.append((word >> (56 - 8 * (k % 8))) & 0xFF)
        return out

    def record_words(self):
        return [record_word(r, d) for r, d, _ in self.records]

    def coefficient_words(self):
        """Framer coefficient words, two {sign, magnitude} halves each."""
        halves = [(s << 15) | m for s, m in zip(self.signs, self.magnitudes)]
        return [halves[2 * w] | (halves[2 * w + 1] << 16) for w in range(BLOCK_SIZE // 2)]

    def node_words(self):
        """Framer node words, eight 4-bit codes each."""
        codes = self.code + [0] * (8 * 10 - NODES)
        return [sum(codes[8 * w + k] << (4 * k) for k in range(8)) for w in range(10)]


def encode_block(coeffs, planes=PLANES_RESET):
    return Block(coeffs, planes)


def pack_words(bits):
    words = []
    for start in range(0, len(bits), 64):
        chunk = bits[start:start + 64]
        word = 0
        for bit in chunk:
            word = (word << 1) | bit
        words.append(word << (64 - len(chunk)))
    return words


def record_word(rate, scaled):
    return (rate << 33) | (scaled & ((1 << 33) - 1))


# Rate allocation

def hull(records):
    """Pass numbers of the hull points, starting with 0."""
    points = [(0, 0)] + [(r, d) for r, d, _ in records]
    stack = [0]
    for j in range(1, len(points)):
        rate, scaled = points[j]
        if scaled <= points[stack[-1]][1]:
            continue
        while len(stack) >= 2:
            ra, da = points[stack[-2]]
            rb, db = points[stack[-1]]
            if (db - da) * (rate - rb) <= (scaled - db) * (rb - ra):
                stack.pop()
            else:
                break
        stack.append(j)
    return stack


def steeper(slope_a, shift_a, slope_b, shift_b):
    rate_a, red_a = slope_a
    rate_b, red_b = slope_b
    return (red_a * rate_b) << shift_a > (red_b * rate_a) << shift_b


Allocation = namedtuple('Allocation', 'passes bytes rate')


def _bytes(rate):
    return (rate + 7) // 8


def allocate(blocks, budget):
    """Truncation point of every block of a segment under a byte budget."""
    hulls = [hull(block.records) for block in blocks]
    points = [[(0, 0)] + [(r, d) for r, d, _ in block.records] for block in blocks]
    position = [0] * len(blocks)
    rates = [0] * len(blocks)

    while True:
        best = None
        best_slope = None
        for n, block in enumerate(blocks):
            if position[n] + 1 >= len(hulls[n]):
                continue
            start = points[n][hulls[n][position[n]]]
            end = points[n][hulls[n][position[n] + 1]]
            slope = (end[0] - start[0], end[1] - start[1])
            if best is None or steeper(slope, block.S, best_slope, blocks[best].S):
                best = n
                best_slope = slope
        if best is None:
            break

        end_rate = blocks[best].rate(hulls[best][position[best] + 1])
        total = HEADER_BYTES + sum(_bytes(end_rate if n == best else rates[n])
                                   for n in range(len(blocks)))
        if total > budget:
            break
        position[best] += 1
        rates[best] = end_rate

    result = []
    for n in range(len(blocks)):
        passes = hulls[n][position[n]]
        result.append(Allocation(passes, _bytes(rates[n]), rates[n]))
    return result


# Segment format

def block_field(first_plane, passes, count):
    return (first_plane << 20) | (passes << 15) | count


def segment_bytes(number, blocks, budget, allocation=None):
    if allocation is None:
        allocation = allocate(blocks, budget)
    out = [SYNC[0], SYNC[1], number % 256]
    for block, kept in zip(blocks, allocation):
        field = block_field(block.T, kept.passes, kept.bytes)
        out += [(field >> 16) & 0xFF, (field >> 8) & 0xFF, field & 0xFF]
    for block, kept in zip(blocks, allocation):
        out += block.stream_bytes(kept.bytes)
    return out


# Chip

Segment = namedtuple('Segment', 'number planes budget blocks allocation bytes')


class RunResult(namedtuple('RunResult', 'bytes error')):
    segments = ()
    error_changes = ()
    clears = 0


class Chip:
    """Packet handling at the input port, one word at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.planes = PLANES_RESET
        self.budget = BUDGET_RESET
        self.error = False
        self.framing_error = False
        self.clears = 0
        self.error_changes = []
        self.segment_number = 0
        self.output = []
        self.segments = []
        self._state = 'header'
        self._config_planes = 0
        self._coeffs = []
        self._blocks = []
        self._segment_config = None

    def push(self, word):
        if not 0 <= word <= 0xFFFF:
            raise ValueError('input word %r is not 16 bits' % word)
        error = self.error
        self._take(word)
        if self.error != error:
            self.error_changes.append(int(self.error))

    def _take(self, word):
        if self.framing_error:
            return

        if self._state == 'header':
            kind = word >> 12
            if kind == TYPE_CONFIG:
                self._config_planes = word & 0xF
                self._state = 'budget'
            elif kind == TYPE_BLOCK:
                if not self._blocks:
                    self._segment_config = (self.planes, self.budget)
                self._coeffs = []
                self._state = 'coeffs'
            elif kind == TYPE_CLEAR:
                self.clears += 1
                self.error = False
            else:
                self.error = True
                self.framing_error = True

        elif self._state == 'budget':
            if self._config_planes == 0 or word < HEADER_BYTES:
                self.error = True
            else:
                self.planes = self._config_planes
                self.budget = word
            self._state = 'header'

        else:
            self._coeffs.append(word)
            if len(self._coeffs) == BLOCK_SIZE:
                self._state = 'header'
                self._end_block()

    def _end_block(self):
        planes, budget = self._segment_config
        self._blocks.append(Block(self._coeffs, planes))
        if len(self._blocks) < BLOCKS_PER_SEGMENT:
            return
        blocks = self._blocks
        self._blocks = []
        allocation = allocate(blocks, budget)
        data = segment_bytes(self.segment_number, blocks, budget, allocation)
        self.segments.append(Segment(self.segment_number, planes, budget,
                                     blocks, allocation, data))
        self.output += data
        self.segment_number += 1


def run(words):
    """Output bytes and final status_error for an input word stream."""
    chip = Chip()
    for word in words:
        chip.push(word)
    result = RunResult(list(chip.output), int(chip.error))
    result.segments = chip.segments
    result.error_changes = chip.error_changes
    result.clears = chip.clears
    return result


# Input packets

def config_words(planes, budget, reserved=0):
    return [(TYPE_CONFIG << 12) | ((reserved & 0xFF) << 4) | (planes & 0xF), budget & 0xFFFF]


def block_words(coeffs, reserved=0):
    if len(coeffs) != BLOCK_SIZE:
        raise ValueError('a block holds %d coefficients' % BLOCK_SIZE)
    return [(TYPE_BLOCK << 12) | (reserved & 0xFFF)] + [v & 0xFFFF for v in coeffs]


def clear_words(reserved=0):
    return [(TYPE_CLEAR << 12) | (reserved & 0xFFF)]
