# Reference model self-test

import argparse
import random
import sys
import zlib

from model import behaviour
from model import frames
from model import line

failures = []


def check(name, condition):
    print("selftest: %-44s %s" % (name, "ok" if condition else "FAILED"))
    if not condition:
        failures.append(name)


def decode_frames(blocks):
    """Frames back from unscrambled blocks, by kind."""
    result = []
    current = None
    for block in blocks:
        payload = line.block_payload(block)
        kind = line.decode_kind(block, payload)
        data = [line.payload_byte(payload, index) for index in range(8)]
        if kind == line.KIND_START0:
            current = []
            skip = 0
        elif kind == line.KIND_START4:
            current = []
            skip = 4
        elif kind == line.KIND_DATA and current is not None:
            current.extend(data[skip:])
            skip = 0
        elif kind >= line.KIND_TERM0 and current is not None:
            current.extend(data[1:1 + kind - line.KIND_TERM0])
            result.append(bytes(current))
            current = None
    return result


def main():
    parser = argparse.ArgumentParser(description="Check the reference model on known values.")
    parser.add_argument("--inject-fault", action="store_true",
                        help="use a wrong known value, so that the self-test must fail")
    arguments = parser.parse_args()
    rng = random.Random(5)

    # CRC-32 and FCS
    known = 0xCBF43927 if arguments.inject_fault else 0xCBF43926
    check("CRC-32 of 123456789 is CBF43926", frames.crc32(b"123456789") == known)
    frame = frames.venue_frame(0x0A0B0C0D12345678, frames.TYPE_ACK, 7, 0x1122334455667788)
    check("CRC-32 of a venue frame matches zlib", frames.crc32(frame[:-4]) == zlib.crc32(frame[:-4]))
    check("venue frame FCS checks", frames.fcs_ok(frame))
    broken = bytearray(frame)
    broken[30] ^= 0x04
    check("one changed byte fails the FCS", not frames.fcs_ok(bytes(broken)))
    check("bad FCS flag fails the FCS",
          not frames.fcs_ok(frames.venue_frame(1, frames.TYPE_ACK, 1, 1, flags=frames.BAD_FCS)))
    header = frame[14:34]
    check("IPv4 header checksum sums to FFFF", frames.ipv4_checksum(header) == 0)

    # Fields
    keys = [0] * 8
    keys[3] = 0x0A0B0C0D12345678
    fields = frames.parse_venue(frame, keys)
    check("venue fields at the specification's offsets",
          fields is not None and fields["session"] == 3 and fields["seq"] == 7
          and fields["order_id"] == 0x1122334455667788 and frame[42] == 0x41)
    order = frames.order_frame(keys[3], frames.TYPE_ORDER, 9, 42, length=80)
    check("order key matches its inbound session", frames.parse_order(order, keys) == 3)
    wrong = frames.order_frame(keys[3], frames.TYPE_ORDER, 9, 42, flags=frames.WRONG_TOTAL_LENGTH)
    check("order of wrong length is untracked", frames.parse_order(wrong, keys) is None)

    # Hash examples worked by hand
    check("hash of 0 with seed 0 is 0", frames.bucket(0, 0) == 0)
    check("hash of byte 1 = 01 is rotl1(01) = 02", frames.bucket(0x0100, 0) == 0x02)
    check("hash of byte 7 = 80 is rotl7(80) = 40", frames.bucket(0x80 << 56, 0) == 0x40)
    check("hash of all ones is 0", frames.bucket((1 << 64) - 1, 0) == 0)
    check("hash of the seed itself is 0", frames.bucket(0x123456789ABCDEF0, 0x123456789ABCDEF0) == 0)
    check("hash of 0300 is rotl1(03) = 06", frames.bucket(0x0300, 0) == 0x06)

    # Scrambler round trip and self-synchronization
    state = rng.getrandbits(58)
    scrambler = line.Scrambler(state)
    descrambler = line.Scrambler(state)
    payloads = [rng.getrandbits(64) for _ in range(64)]
    recovered = [descrambler.descramble(scrambler.scramble(value)) for value in payloads]
    check("scrambler round trip", recovered == payloads)
    scrambler = line.Scrambler(state)
    stranger = line.Scrambler(state ^ 0x2AAAAAAAAAAAAAA)
    line_payloads = [scrambler.scramble(value) for value in payloads[:4]]
    recovered = [stranger.descramble(value) for value in line_payloads]
    check("descrambler recovers after 58 bits", recovered[1:] == payloads[1:4] and recovered[0] != payloads[0])

    # Markers and BIP3
    for lane in range(4):
        block = line.marker_block(lane, 0x5A)
        payload = line.block_payload(block)
        check("marker of logical lane %d" % lane,
              line.is_marker_block(block) == lane and line.payload_byte(payload, 7) == 0xA5)
    transmitter = line.LaneTransmitter(2, 4, state)
    expected = 0
    blocks = []
    for _ in range(4):
        block, _ = transmitter.next_line_block(line.idle_block())
        blocks.append(block)
        expected ^= line.bip_of_block(block)
    marker, consumed = transmitter.next_line_block(line.idle_block())
    check("BIP3 covers the blocks before the marker",
          not consumed and line.payload_byte(line.block_payload(marker), 3) == expected)
    single = line.make_block(line.SYNC_DATA, [1, 0, 0, 0, 0, 0, 0, 0])
    check("BIP bit 0 from payload bit 0, bit 4 from sync bit 1", line.bip_of_block(single) == 0x11)

    # Block coding of frames at both start positions
    layout = line.FrameLayout()
    first = frames.venue_frame(keys[3], frames.TYPE_ACK, 1, 5)
    second = frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, 2, 0, length=71)
    layout.add(0, first)
    layout.add(layout.next_start(), second)
    check("second frame starts at byte 4 of a block", layout.frames[1][0] % 8 == 4)
    blocks = layout.blocks(24)
    check("frames decode back from their blocks", decode_frames(blocks) == [first, second])
    check("a line-rate frame takes 84 bytes", layout.frames[1][0] == 84)

    # Sequence check, gaps and requests
    block = behaviour.Block()
    block.ring_write(0, keys[3])
    block.apply()
    for seq in (1, 2, 5):
        block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, seq, 0))
    block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, 3, 0))
    block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, 2, 0))
    check("gap requests 3-4, then 4-4", block.requests == [(0, 3, 4), (0, 4, 4)])
    check("duplicate counted", block.sessions[0].duplicates == 1 and block.sessions[0].base == 4)
    block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, 4, 0))
    check("base passes the received bit", block.sessions[0].base == 6 and not block.sessions[0].has_gap())
    block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, 6 + 32, 0))
    check("beyond the window requests base to base+31",
          block.requests[-1] == (0, 6, 37) and block.sessions[0].beyond == 1)

    # Overflow mark: 2 lost, 3 opens a gap, 4 + SEQ_WINDOW is beyond the window, then the fills
    block = behaviour.Block()
    block.ring_write(0, keys[3])
    block.apply()
    window = behaviour.SEQ_WINDOW
    for seq in (1, 3, 2 + window):
        block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, seq, 0))
    session = block.sessions[0]
    check("message beyond the window sets the mark", session.mark == 2 + window and session.beyond == 1)
    block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, 2, 0))
    check("gap stays while the mark is at or above base",
          session.base == 4 and session.has_gap() and block.requests[-1] == (0, 4, 3 + window))
    for seq in range(4, 3 + window):
        block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, seq, 0))
    count = len(block.requests)
    block.message(frames.venue_frame(keys[3], frames.TYPE_HEARTBEAT, 2 + window, 0))
    check("base passes the mark, the gap closes with no request",
          session.base == 3 + window and session.mark is None and not session.has_gap()
          and len(block.requests) == count and block.gap_closes == [0])

    # A line error after the FCS changes the frame but not the fields used
    damaged = frames.venue_frame(keys[3], frames.TYPE_ACK, 7, 99, flags=frames.BAD_RESERVED)
    fields = frames.parse_venue(damaged, keys)
    check("reserved bit error fails the FCS and keeps the fields",
          not frames.fcs_ok(damaged) and fields["seq"] == 7 and fields["order_id"] == 99)
    damaged = frames.venue_frame(keys[3], frames.TYPE_ACK, 8, 99, flags=frames.BAD_SEQUENCE)
    check("sequence bit error fails the FCS and moves the number by 4",
          not frames.fcs_ok(damaged) and frames.parse_venue(damaged, keys)["seq"] == 12)

    # Table refusal and close
    block = behaviour.Block()
    block.ring_write(0, keys[3])
    block.apply()
    same_bucket = [(value << 8) | frames.bucket(value << 8, 0) for value in (1, 2, 3, 4, 5)]
    results = []
    for index, order_id in enumerate(same_bucket):
        results.append(block.order(frames.order_frame(keys[3], frames.TYPE_ORDER, index + 1, order_id), index))
    check("fifth order in one bucket is refused",
          results[4] == "refused" and block.counters.inserts_refused == 1
          and len({frames.bucket(value, 0) for value in same_bucket}) == 1)
    result = block.message(frames.venue_frame(keys[3], frames.TYPE_ACK, 1, same_bucket[2]))
    check("ack closes its order", result["record"] == behaviour.RECORD_HIT and result["order_index"] == 2)
    result = block.message(frames.venue_frame(keys[3], frames.TYPE_ACK, 2, same_bucket[2]))
    check("second ack misses", result["record"] == behaviour.RECORD_MISS)
    result = block.message(frames.venue_frame(keys[3], frames.TYPE_ACK, 3, same_bucket[1], flags=frames.BAD_FCS))
    check("bad FCS withdraws the close", result["record"] == 0 and block.is_open(same_bucket[1], 0))

    # Replay slots
    for seq in (40, 40 + 32):
        block.order(frames.order_frame(keys[3], frames.TYPE_ORDER, seq, 1000 + seq), seq)
    block.message(frames.venue_frame(keys[3], frames.TYPE_RESEND, 3, 72 << 32))
    block.message(frames.venue_frame(keys[3], frames.TYPE_RESEND, 4, 40 << 32))
    check("replay of a live slot and notice of an overwritten one",
          block.replays == [(0, 72, "replay", 72), (0, 40, "notice", None)])

    if failures:
        print("selftest: %d FAILED" % len(failures))
        return 1
    print("selftest: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
