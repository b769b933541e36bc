# 64b/66b line coding

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

TYPE_START0 = 0x78
TYPE_START4 = 0x33
TYPE_IDLE = 0x1E
TERM_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
OSET_TYPES = [0x2D, 0x4B, 0x55]

KIND_DATA = 0
KIND_START0 = 1
KIND_START4 = 2
KIND_IDLE = 3
KIND_OSET = 4
KIND_MARKER = 5
KIND_ERROR = 6
KIND_TERM0 = 8

AM_INTERVAL = 16384
PREAMBLE = [0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5]

MARKER_BYTES = [
    (0x90, 0x76, 0x47),
    (0xF0, 0xC4, 0xE6),
    (0xC5, 0x65, 0x9B),
    (0xA2, 0x79, 0x3D),
]

MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1

# Characters of the byte stream
IDLE = -1
START = -2
TERMINATE = -3


def make_block(sync, payload_bytes):
    payload = 0
    for index, value in enumerate(payload_bytes):
        payload |= (value & 0xFF) << (8 * index)
    return sync | (payload << 2)


def block_sync(block):
    return block & 3


def block_payload(block):
    return (block >> 2) & MASK64


def payload_byte(payload, index):
    return (payload >> (8 * index)) & 0xFF


def idle_block():
    return make_block(SYNC_CONTROL, [TYPE_IDLE, 0, 0, 0, 0, 0, 0, 0])


def marker_block(logical_lane, bip3):
    m0, m1, m2 = MARKER_BYTES[logical_lane]
    values = [m0, m1, m2, bip3, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip3 ^ 0xFF]
    return make_block(SYNC_CONTROL, values)


def encode_characters(chars):
    """One block from eight stream characters (bytes or IDLE, START, TERMINATE)."""
    if all(value >= 0 for value in chars):
        return make_block(SYNC_DATA, chars)
    if chars[0] == START:
        return make_block(SYNC_CONTROL, [TYPE_START0] + chars[1:8])
    if chars[4] == START:
        return make_block(SYNC_CONTROL, [TYPE_START4, 0, 0, 0, 0] + chars[5:8])
    for position in range(8):
        if chars[position] == TERMINATE:
            data = chars[0:position]
            return make_block(SYNC_CONTROL, [TERM_TYPES[position]] + data + [0] * (7 - position))
    return idle_block()


class FrameLayout:
    """Frames placed on a stream, each as a start byte position and its bytes."""

    def __init__(self):
        self.frames = []

    def add(self, start, data, error_offset=None):
        if start % 4:
            raise ValueError("frame start must be a multiple of 4")
        if self.frames:
            last_start, last_data, _ = self.frames[-1]
            terminate = last_start + 8 + len(last_data)
            if start < terminate + 12 or start // 8 == terminate // 8:
                raise ValueError("frames too close at byte %d" % start)
        self.frames.append((start, bytes(data), error_offset))

    def next_start(self, gap=12):
        """Earliest start after the last frame with the given gap from its terminate."""
        if not self.frames:
            return 0
        last_start, last_data, _ = self.frames[-1]
        terminate = last_start + 8 + len(last_data)
        start = terminate + gap
        start = (start + 3) // 4 * 4
        if start // 8 == terminate // 8:
            start = (terminate // 8 + 1) * 8
        return start

    def blocks(self, count):
        result = [idle_block()] * count
        for start, data, error_offset in self.frames:
            terminate = start + 8 + len(data)
            first = start // 8
            last = terminate // 8
            for index in range(first, min(last + 1, count)):
                chars = []
                for position in range(8 * index, 8 * index + 8):
                    if position == start:
                        chars.append(START)
                    elif start < position < start + 8:
                        chars.append(PREAMBLE[position - start - 1])
                    elif start + 8 <= position < terminate:
                        chars.append(data[position - start - 8])
                    elif position == terminate:
                        chars.append(TERMINATE)
                    else:
                        chars.append(IDLE)
                block = encode_characters(chars)
                if error_offset is not None and index == (start + 8 + error_offset) // 8:
                    block &= ~3
                result[index] = block
        return result


class Scrambler:
    """Self-synchronizing x^58 + x^39 + 1 over the payload bits in line order."""

    def __init__(self, state):
        self.state = state & MASK58

    def scramble(self, payload):
        out = 0
        for bit in range(64):
            value = (payload >> bit) & 1
            value ^= (self.state >> 38) & 1
            value ^= (self.state >> 57) & 1
            self.state = ((self.state << 1) | value) & MASK58
            out |= value << bit
        return out

    def descramble(self, payload):
        out = 0
        for bit in range(64):
            line = (payload >> bit) & 1
            value = line ^ ((self.state >> 38) & 1) ^ ((self.state >> 57) & 1)
            self.state = ((self.state << 1) | line) & MASK58
            out |= value << bit
        return out


def bip_of_block(block):
    value = 0
    payload = block_payload(block)
    for index in range(8):
        value ^= payload_byte(payload, index)
    value ^= (block & 1) << 3
    value ^= ((block >> 1) & 1) << 4
    return value


class LaneTransmitter:
    """One lane of the far end: markers, scrambler and BIP3 in lane block positions."""

    def __init__(self, logical_lane, first_marker, seed):
        self.logical_lane = logical_lane
        self.first_marker = first_marker
        self.scrambler = Scrambler(seed)
        self.position = 0
        self.bip = 0

    def is_marker(self, position):
        return position >= self.first_marker and (position - self.first_marker) % AM_INTERVAL == 0

    def next_line_block(self, data_block):
        """Line block for the next position; returns (block, consumed data)."""
        if self.is_marker(self.position):
            block = marker_block(self.logical_lane, self.bip)
            self.bip = bip_of_block(block)
            self.position += 1
            return block, False
        payload = self.scrambler.scramble(block_payload(data_block))
        block = block_sync(data_block) | (payload << 2)
        self.bip ^= bip_of_block(block)
        self.position += 1
        return block, True


def line_words(blocks, slip):
    """132-bit words from line blocks, with `slip` bits of zeros ahead of the first."""
    stream = 0
    length = slip
    words = []
    for block in blocks:
        stream |= block << length
        length += 66
        while length >= 132:
            words.append(stream & ((1 << 132) - 1))
            stream >>= 132
            length -= 132
    return words


def decode_kind(block, descrambled_payload):
    sync = block_sync(block)
    if sync == SYNC_DATA:
        return KIND_DATA
    if sync != SYNC_CONTROL:
        return KIND_ERROR
    block_type = payload_byte(descrambled_payload, 0)
    if block_type == TYPE_START0:
        return KIND_START0
    if block_type in (TYPE_START4, 0x66):
        return KIND_START4
    if block_type == TYPE_IDLE:
        return KIND_IDLE
    if block_type in OSET_TYPES:
        return KIND_OSET
    if block_type in TERM_TYPES:
        return KIND_TERM0 + TERM_TYPES.index(block_type)
    return KIND_ERROR


def is_marker_block(block):
    if block_sync(block) != SYNC_CONTROL:
        return None
    payload = block_payload(block)
    values = [payload_byte(payload, index) for index in range(8)]
    for lane, (m0, m1, m2) in enumerate(MARKER_BYTES):
        if values[0:3] == [m0, m1, m2] and values[4:7] == [m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF]:
            return lane
    return None
