# Venue and order frames

NIC_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x31])
VENUE_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x02])
NIC_ADDRESS = 0x0A000001
ETHERTYPE_IPV4 = 0x0800
UDP = 17

TYPE_ACK = 0x41
TYPE_REJECT = 0x52
TYPE_EXEC = 0x45
TYPE_RESEND = 0x51
TYPE_HEARTBEAT = 0x48
TYPE_ORDER = 0x4F

CLOSE_KIND = {TYPE_ACK: 0, TYPE_REJECT: 1, TYPE_EXEC: 2}

# Build flags of a venue frame
BAD_FCS = 1
BAD_ETHERTYPE = 2
BAD_PROTOCOL = 4
BAD_VERSION = 8
BAD_RESERVED = 16
BAD_SEQUENCE = 32

# Bits that a line error flips after the FCS is computed: reserved byte 57, or
# sequence number byte 47, which moves the number up by 4
RESERVED_ERROR = (57, 0x10)
SEQUENCE_ERROR = (47, 0x04)

# Build flags of an order frame
WRONG_TOTAL_LENGTH = 1


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def put(buffer, offset, value, size):
    buffer[offset:offset + size] = value.to_bytes(size, "big")


def ipv4_header(buffer, total_length, protocol, version, source, destination):
    buffer[14] = version
    put(buffer, 16, total_length, 2)
    buffer[22] = 64
    buffer[23] = protocol
    put(buffer, 26, source, 4)
    put(buffer, 30, destination, 4)
    put(buffer, 24, ipv4_checksum(bytes(buffer[14:34])), 2)


def venue_frame(key, msg_type, seq, order_id, length=64, flags=0):
    """Return the frame bytes with FCS, DA first."""
    body = bytearray(length - 4)
    body[0:6] = NIC_MAC
    body[6:12] = VENUE_MAC
    ethertype = 0x86DD if flags & BAD_ETHERTYPE else ETHERTYPE_IPV4
    put(body, 12, ethertype, 2)
    protocol = 6 if flags & BAD_PROTOCOL else UDP
    version = 0x46 if flags & BAD_VERSION else 0x45
    ipv4_header(body, length - 4 - 14, protocol, version, key >> 32, NIC_ADDRESS)
    put(body, 34, (key >> 16) & 0xFFFF, 2)
    put(body, 36, key & 0xFFFF, 2)
    put(body, 38, length - 4 - 34, 2)
    body[42] = msg_type
    put(body, 44, seq & 0xFFFFFFFF, 4)
    put(body, 48, order_id, 8)
    fcs = crc32(bytes(body))
    if flags & BAD_FCS:
        fcs ^= 0x000000FF
    if flags & BAD_RESERVED:
        body[RESERVED_ERROR[0]] ^= RESERVED_ERROR[1]
    if flags & BAD_SEQUENCE:
        body[SEQUENCE_ERROR[0]] ^= SEQUENCE_ERROR[1]
    return bytes(body) + fcs.to_bytes(4, "little")


def order_frame(key, msg_type, seq, order_id, length=64, flags=0):
    """Return an order frame as the TX MAC hands it over, without FCS."""
    body = bytearray(length)
    body[0:6] = VENUE_MAC
    body[6:12] = NIC_MAC
    put(body, 12, ETHERTYPE_IPV4, 2)
    total_length = length - 14
    if flags & WRONG_TOTAL_LENGTH:
        total_length += 4
    ipv4_header(body, total_length, UDP, 0x45, NIC_ADDRESS, key >> 32)
    put(body, 34, key & 0xFFFF, 2)
    put(body, 36, (key >> 16) & 0xFFFF, 2)
    put(body, 38, length - 34, 2)
    body[42] = msg_type
    put(body, 44, seq & 0xFFFFFFFF, 4)
    put(body, 48, order_id, 8)
    return bytes(body)


def fcs_ok(frame):
    return crc32(frame[:-4]).to_bytes(4, "little") == frame[-4:]


def parse_venue(frame, keys):
    """Fields of a venue message, or None when the frame is not one."""
    if len(frame) < 60:
        return None
    if int.from_bytes(frame[12:14], "big") != ETHERTYPE_IPV4:
        return None
    if frame[14] != 0x45 or frame[23] != UDP:
        return None
    key = (int.from_bytes(frame[26:30], "big") << 32)
    key |= int.from_bytes(frame[34:36], "big") << 16
    key |= int.from_bytes(frame[36:38], "big")
    if key == 0 or key not in keys:
        return None
    return {
        "session": keys.index(key),
        "type": frame[42],
        "seq": int.from_bytes(frame[44:48], "big"),
        "order_id": int.from_bytes(frame[48:56], "big"),
        "requested": int.from_bytes(frame[48:52], "big"),
    }


def parse_order(frame, keys):
    """Session of a tracked order, or None for an untracked one."""
    total_length = int.from_bytes(frame[16:18], "big")
    if len(frame) != 14 + total_length:
        return None
    key = (int.from_bytes(frame[30:34], "big") << 32)
    key |= int.from_bytes(frame[36:38], "big") << 16
    key |= int.from_bytes(frame[34:36], "big")
    if key == 0 or key not in keys:
        return None
    return keys.index(key)


def bucket(order_id, seed):
    value = order_id ^ seed
    result = 0
    for index in range(8):
        byte = (value >> (8 * index)) & 0xFF
        rotated = ((byte << index) | (byte >> (8 - index))) & 0xFF
        result ^= rotated
    return result
