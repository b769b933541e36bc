# Bench runs

import random

from model import behaviour
from model import frames
from model import line
from model import scenario
from model.scenario import ALL
from model.scenario import Run

NOMINAL_PS = 5120.0
FAST_PS = 5119.49
SLOW_PS = 5120.51
CAPACITY_PS = 4740.0
CORE_PS = 888.89
LANE_DEPTH = 14

ACK = frames.TYPE_ACK
REJECT = frames.TYPE_REJECT
EXEC = frames.TYPE_EXEC
RESEND = frames.TYPE_RESEND
HEARTBEAT = frames.TYPE_HEARTBEAT

# Key indexes of the bench key table that no session uses
FOREIGN = 9
NEW_KEY = 10

# Counter fields that depend on how the design reacquires deskew
MARKER_LOSSES = 0xFFFF << 48
BUFFER_EVENTS = 0xFFFF << 16
RESENDS_SENT = 0xFFFF << 48
DUPLICATES = 0xFFFF << 32

# After a deskew loss, lanes that nobody reads overrun and count until the next marker, a
# discarded message may or may not have been closed and restored, and a message sent again may
# be a duplicate
SESSION_LOSS_MASK = ALL & ~DUPLICATES
LOSS_MASKS = {
    0x10: ALL & ~BUFFER_EVENTS & ~MARKER_LOSSES,
    0x11: ALL & ~BUFFER_EVENTS & ~MARKER_LOSSES,
    0x12: ALL & ~BUFFER_EVENTS & ~MARKER_LOSSES,
    0x13: ALL & ~BUFFER_EVENTS & ~MARKER_LOSSES,
    scenario.REG_TABLE_COUNT: 0x0000FFFF0000FFFF,
    scenario.REG_STREAM_COUNT: 0xFFFFFFFF,
}
for _session in range(8):
    LOSS_MASKS[0x18 + _session] = SESSION_LOSS_MASK


def random_key(rng):
    while True:
        value = rng.getrandbits(64)
        if value:
            return value


def setup(run, seed_value=None):
    """Keys of sessions 0 to 7 in the key table and the ring, then apply."""
    for index in range(16):
        run.set_key(index, random_key(run.rng))
    run.log("configure")
    run.use_keys(8, apply=False)
    if seed_value is not None:
        run.ring_write(scenario.REG_HASH_SEED, seed_value)
    run.apply()
    if seed_value is not None:
        run.sweep()


def close_kind(rng):
    value = rng.random()
    if value < 0.8:
        return ACK
    if value < 0.9:
        return REJECT
    return EXEC


def orders_for(run, count, sessions=range(8), **options):
    result = []
    for _ in range(count):
        session = run.rng.choice(list(sessions))
        result.append(run.new_order(run.session_key[session], order_id=run.pick_order_id(), **options))
    return result


def traffic(run, bursts, burst_size=24, sessions=range(8), extras=True, mode="normal", expect=0,
            record_flags=0):
    """Orders in bursts at full rate, with the acks of each burst two bursts later.

    Each burst period carries burst_size frames at line rate: the acks due,
    then heartbeats, misses and foreign frames to fill it.
    """
    rng = run.rng
    pending = []
    placed = []
    sessions = list(sessions)
    for number in range(bursts + 2):
        if number < bursts:
            burst = orders_for(run, burst_size, sessions)
            run.send_orders(burst)
            pending.append(burst)
        due = pending.pop(0) if pending and (len(pending) > 2 or number >= bursts) else []
        count = 0
        for order in due:
            placed.append(run.close(order, close_kind(rng), mode=mode, expect=expect, record_flags=record_flags))
            count += 1
        while count < burst_size:
            choice = rng.random() if extras else 0.0
            session = rng.choice(sessions)
            key_index = run.session_key[session]
            if choice < 0.7:
                info = run.venue(key_index, HEARTBEAT, mode=mode, expect=expect)
            elif choice < 0.85:
                info = run.venue(key_index, close_kind(rng), order_id=rng.getrandbits(64), mode=mode,
                                 expect=expect, record_flags=record_flags)
            else:
                info = run.venue(FOREIGN, HEARTBEAT, seq=rng.getrandbits(32), mode=mode, expect=expect)
            placed.append(info)
            count += 1
    return placed


def heartbeats(run, count, sessions=range(8), mode="normal", expect=0):
    placed = []
    for _ in range(count):
        session = run.rng.choice(list(sessions))
        placed.append(run.venue(run.session_key[session], HEARTBEAT, mode=mode, expect=expect))
    return placed


def finish(run, masks=None, drain_ns=3000, ranges=None, clean_line=False):
    """Final counters against the model.

    With clean_line, no BIP error may have been counted since power-up, which
    takes in the marker that gave each lane its lock, ahead of the baseline.
    """
    run.log("final counters")
    run.op(scenario.OP_DRAIN, a32=drain_ns)
    run.op(scenario.OP_CHECK_FRAMES, a32=run.frame_count, v64=20000)
    run.check_counters(masks)
    for address, bounds in (ranges or {}).items():
        run.ring_range(address, bounds)
    if clean_line:
        for lane in range(4):
            run.ring_range(scenario.REG_LANE_COUNT + lane, {0: (0, 0)}, raw=True)
    run.end()


def checkpoint(run, timeout_ns=20000):
    """Every required frame and record so far must have arrived.

    The stream then idles while the control program catches up with it.
    """
    run.op(scenario.OP_CHECK_FRAMES, a32=run.frame_count, v64=timeout_ns)
    run.idle(800)


def counters_midway(run, masks=None):
    run.check_counters(masks)
    run.idle(3500)


def retransmit(run, infos):
    """Send again the messages that may have been lost; one record per message in all."""
    copies = []
    for info in infos:
        venue = info.get("venue")
        if venue is None:
            continue
        key_index, msg_type, seq, order_id, _ = venue
        # a longer frame keeps the copy apart from an original that arrives late
        length = info["end"] - info["start"] - 8 + 4
        copy = run.venue(key_index, msg_type, seq=seq, order_id=order_id, length=length)
        if info["result"]["venue"] and msg_type in frames.CLOSE_KIND:
            run.alt_frames([info, copy], run.new_alt())
        copies.append(copy)
    return copies


# Runs

def tolerance_lanes(rng, period_ps, shares, skew_ps=(LANE_DEPTH - 4) * NOMINAL_PS):
    """Start delays and slips that put the lanes skew_ps apart on the line.

    With an odd first marker, a slip below 66 puts every marker in the second
    half of a word, so that lane delays its stream by one block. The earliest
    lane (share 0) takes a slip above 66 and the latest (share 1) one below,
    which is the case that the reserve of the lane buffer covers.
    """
    bit_ps = period_ps / 132.0
    starts = []
    slips = []
    for share in shares:
        if share == 0.0:
            slip = 79
        elif share == 1.0:
            slip = 13
        else:
            slip = rng.randrange(132)
        starts.append(share * skew_ps + (79 - slip) * bit_ps)
        slips.append(slip)
    return starts, slips


def workload():
    """Line rate on all lanes with orders at full rate, the lanes at the skew tolerance, then a marker."""
    shares = (0.0, 0.4, 0.7, 1.0)
    tolerance_ps = (LANE_DEPTH - 4) * NOMINAL_PS
    lock_ps = 20000.0
    starts, slips = tolerance_lanes(random.Random(110), FAST_PS, shares, lock_ps)
    run = Run("workload", seed=11, rx_period_ps=FAST_PS, skew_ps=starts, slips=slips, watchdog_us=300)
    setup(run, seed_value=run.rng.getrandbits(64))
    run.segment_start(before_marker=14000)
    marker_byte = 32 * 14000

    # Damage the pattern and BIP3 of lane 0's next marker. The lane keeps marker lock, takes the
    # block as a marker, and checks no BIP at it.
    run.damage_marker(0, 1 | (1 << 24))

    # Lock the lanes 20 ns apart, then step them apart to the tolerance. No lane is popped until
    # all four lock, and at the full skew the early lane's flushes can lose the first marker, which
    # costs a marker period of simulation.
    run.log("skew tolerance")
    run.at(0)
    for lane, share in enumerate(shares):
        if share:
            run.op(scenario.OP_LANE_PHASE, p8=lane, m64=int(round(share * (tolerance_ps - lock_ps) * 1000)))
    run.idle(200)
    run.log("line rate")
    traffic(run, bursts=25)

    # lanes apart by 200 ppm for about 9 us, which the drift entry covers
    run.log("lanes at own ppm")
    run.at()
    for lane, ppm in enumerate((100, 33, -33, -100)):
        run.op(scenario.OP_LANE_PERIOD, p8=lane, a32=int(round(NOMINAL_PS / (1.0 + ppm * 1e-6) * 1000)))
    traffic(run, bursts=55)
    run.at()
    for lane in range(4):
        run.op(scenario.OP_LANE_PERIOD, p8=lane, a32=int(round(FAST_PS * 1000)))
    traffic(run, bursts=10)
    checkpoint(run)
    run.log("marker")
    dense_across(run, marker_byte)
    finish(run, clean_line=True)
    return run


def capacity():
    """Lanes 8% fast so that minimum frames come every 7 cycles, and every message must close."""
    # Slips of 66 or more put every marker in the first block of a lane word. Lane 0 sits at aligner
    # offset 64, which block lock reaches only after 64 slips from its reset offset.
    run = Run("capacity", seed=12, rx_period_ps=CAPACITY_PS, skew_ps=(4000, 0, 8000, 2000),
              slips=(130, 101, 88, 70), logical_lanes=(2, 3, 0, 1), watchdog_us=200)
    setup(run, seed_value=run.rng.getrandbits(64))
    run.segment_start()
    run.log("rx 8% fast")
    traffic(run, bursts=50, extras=False, expect=scenario.CAPACITY_WINDOW)
    finish(run, clean_line=True)
    return run


def dense_across(run, marker_byte):
    """Heartbeats at line rate from 2 us before the marker, with a long frame across it."""
    if run.cursor > marker_byte - 26000:
        raise ValueError("%s: traffic reaches the marker at byte %d" % (run.name, run.cursor))
    run.idle((marker_byte - 26000 - run.cursor) / run.bytes_per_ns())
    while run.layout.next_start() < marker_byte - 200:
        heartbeats(run, 1)
    run.venue(run.session_key[7], HEARTBEAT, length=400)
    traffic(run, bursts=6)


def split_start(run, earliest=None):
    """First start from earliest on at which a 64-byte message ends its group at byte 59."""
    if earliest is None:
        earliest = run.cursor
    start = max(run.layout.next_start(), (earliest + 3) // 4 * 4)
    return start + (60 - start) % 64


def lane_block(run, lane, group):
    """Segment block of a group's first half that the physical lane carries."""
    return 8 * group + run.logical_lanes[lane]


def window_probe(run, order, kind, lane, reference_lane, offset_ps, reset_ns=30):
    """An ack whose FCS falls in the next group, with deskew lost around that group.

    The event comes offset_ps after the reference lane (the latest) has sent the
    FCS group. The ack is the last frame of its segment.
    """
    run.orders_done(order["index"] + 1)
    run.skip(256)
    start = split_start(run)
    run.at(max(0, start - 1024))
    probe = run.close(order, ACK, start=start, mode="maybe", expect=scenario.WINDOW_PROBE)
    fcs_group = (start + 8 + 60) // 64
    run.op(scenario.OP_WAIT_LANE_BLOCK, p8=reference_lane, p16=run.segment,
           a32=lane_block(run, reference_lane, fcs_group))
    if kind == "overrun":
        run.op(scenario.OP_OVERRUN, p8=lane, p16=16, a32=int(round(offset_ps)))
        run.model.counters.deskew_drops += 1
    else:
        run.op(scenario.OP_WAIT_PS, a32=int(round(offset_ps)))
        run.rx_reset(lane, reset_ns)
    return probe


def probe_before_marker(run, marker_byte, kind, lane, reference_lane, offset_cycles):
    """Lose deskew in a message's FCS window shortly before a marker, then send the message again."""
    if run.cursor > marker_byte - 20000:
        raise ValueError("%s: traffic reaches the marker at byte %d" % (run.name, run.cursor))
    run.log("deskew loss")
    run.probe_reading()
    run.idle((marker_byte - 20000 - run.cursor) / run.bytes_per_ns())
    batch = orders_for(run, 4)
    done = run.send_orders(batch)
    run.skip(max(0, done - run.cursor))
    heartbeats(run, 4)
    for order in batch[:3]:
        run.close(order, close_kind(run.rng))
    probe = window_probe(run, batch[3], kind, lane, reference_lane, offset_cycles * CORE_PS)
    run.segment_start()
    run.probe_reading()
    run.idle(600)
    retransmit(run, [probe])
    return probe


def function():
    """Errors, table hazards, configuration and a frame stream across a marker."""
    run = Run("function", seed=23, rx_period_ps=NOMINAL_PS, skew_ps=(3000, 0, 9000, 14000),
              logical_lanes=(2, 0, 3, 1), watchdog_us=400)
    rng = run.rng
    setup(run, seed_value=rng.getrandbits(64))
    run.segment_start(before_marker=14000)
    marker_byte = 32 * 14000
    latest = 3

    # ring node
    run.log("ring registers")
    run.op(scenario.OP_RING_PASS)
    for address in range(0x0A):
        run.ring_read(address)
    run.ring_read(0x20, expect=0)
    run.ring_write(0x20, 0x0123456789ABCDEF)
    run.ring_read(0x20, expect=0)
    run.ring_read(0x17, expect=0)
    run.ring_read(0x0A, expect=0)

    # bad FCS, decode errors and frame lengths
    run.log("frame errors")
    orders = orders_for(run, 16, sessions=range(4))
    done = run.send_orders(orders)
    run.skip(max(0, done - run.cursor))
    # each bad message is sent again well after its verdict
    first = run.close(orders[0], ACK, flags=frames.BAD_FCS)
    run.idle(300)
    run.close(orders[0], ACK, seq=first["venue"][2])
    second = run.close(orders[1], ACK, error_offset=20)
    run.idle(300)
    run.close(orders[1], ACK, seq=second["venue"][2])
    third = run.close(orders[2], REJECT, length=128, error_offset=100)
    run.idle(300)
    run.close(orders[2], REJECT, seq=third["venue"][2])
    fourth = run.close(orders[3], EXEC, length=1522)
    run.idle(300)
    run.close(orders[3], EXEC, seq=fourth["venue"][2])
    for order in orders[4:]:
        run.close(order, close_kind(rng))
    run.venue(4, HEARTBEAT, seq=run.seq_out[4], flags=frames.BAD_ETHERTYPE)
    run.venue(4, HEARTBEAT, seq=run.seq_out[4], flags=frames.BAD_PROTOCOL)
    run.venue(4, HEARTBEAT, seq=run.seq_out[4], flags=frames.BAD_VERSION)
    run.venue(FOREIGN, ACK, seq=5, order_id=orders[5]["order_id"])
    runt = bytearray(56)
    runt[0:12] = frames.NIC_MAC + frames.VENUE_MAC
    runt[12:14] = b"\x88\xb5"
    run.raw(bytes(runt) + frames.crc32(bytes(runt)).to_bytes(4, "little"))
    run.venue(4, HEARTBEAT, length=1518)
    run.venue(4, HEARTBEAT)
    oset_block = (run.cursor // 8) + 3
    run.skip(64)
    run.control_block(oset_block, line.make_block(line.SYNC_CONTROL, [0x4B, 0, 0, 0, 0x02, 0, 0, 0]))
    heartbeats(run, 8)

    # a bad message leaves the sequence state as it was
    run.log("bad FCS sequence")
    order = run.new_order(2, order_id=run.pick_order_id())
    done = run.send_orders([order])
    run.skip(max(0, done - run.cursor))
    seq = run.seq_out[2]
    run.seq_out[2] += 1
    run.close(order, ACK, seq=seq, flags=frames.BAD_RESERVED)
    run.venue(2, HEARTBEAT)
    run.idle(400)
    run.close(order, ACK, seq=seq)
    while run.seq_out[3] & 4:
        run.venue(3, HEARTBEAT)
    run.venue(3, HEARTBEAT, seq=run.seq_out[3], flags=frames.BAD_SEQUENCE)
    heartbeats(run, 3, sessions=[3])
    requested = orders[-1]
    for candidate in orders:
        if candidate["key_index"] == 1:
            requested = candidate
    run.venue(requested["key_index"], RESEND, order_id=requested["seq"] << 32, flags=frames.BAD_FCS,
              seq=run.seq_out[requested["key_index"]])
    run.idle(400)
    run.venue(requested["key_index"], RESEND, order_id=requested["seq"] << 32)
    run.idle(400)
    heartbeats(run, 4)

    # one payload bit of each physical lane in an idle block, counted at the next marker, each lane
    # on its own BIP bit
    run.idle(400)
    first_block = (run.cursor // 8 + 16) // 4 * 4
    for lane, bit in enumerate((16, 41, 20, 63)):
        run.bip_flip(first_block + run.logical_lanes[lane], bit=bit)
        run.model.counters.lane[lane][0] += 1
    run.idle(400)
    heartbeats(run, 8)
    checkpoint(run)
    counters_midway(run, {0x10 + lane: ~0xFFFF & ALL for lane in range(4)})

    # full bucket, then an insert against a close in flight on one bucket
    run.log("table hazards")
    full = run.bucket_ids(5)
    full_orders = [run.new_order(0, order_id=value) for value in full]
    run.send_orders(full_orders)
    run.idle(600)
    for order in full_orders:
        run.close(order, ACK)
    for step in range(8):
        early, late = run.bucket_ids(2)
        early_order = run.new_order(1, order_id=early)
        run.send_orders([early_order])
        run.idle(150)
        run.orders_done(early_order["index"] + 1)
        ack = run.venue(1, ACK, order_id=early)
        late_order = run.new_order(1, order_id=late)
        run.send_orders([late_order], position=ack["start"], delay_ns=12 * step)
        run.idle(200)
        run.close(late_order, ACK)
    restore_against_insert(run, latest)

    # the same with the bucket full: the insert waits and is refused, and can still be replayed
    for step in range(3):
        values = run.bucket_ids(5)
        held = [run.new_order(3, order_id=value) for value in values[:4]]
        run.send_orders(held)
        run.idle(300)
        run.orders_done(held[-1]["index"] + 1)
        bad = run.venue(3, ACK, order_id=values[0], flags=frames.BAD_FCS)
        extra = run.new_order(3, order_id=values[4])
        run.send_orders([extra], position=bad["start"], delay_ns=25 * step)
        run.idle(400)
        run.order_wait(extra["index"] + 1)
        run.close(held[0], ACK, seq=bad["venue"][2])
        run.close(extra, ACK)
        for order in held[1:]:
            run.close(order, ACK)
        if step == 0:
            run.venue(3, RESEND, order_id=extra["seq"] << 32)
            run.idle(400)

    # two closes of one order in flight
    second_close(run)

    # an order and its own ack arriving together: the ack may find it or miss it
    for step in range(4):
        value = run.pick_order_id()
        order = run.new_order(4, order_id=value)
        ack = run.venue(4, ACK, order_id=value, record_flags=scenario.RECORD_HIT_OR_MISS)
        run.send_orders([order], position=ack["start"], delay_ns=10 * step)
        run.idle(400)
        run.order_wait(order["index"] + 1)
        run.venue(4, ACK, order_id=value, record_flags=scenario.RECORD_HIT_OR_MISS)
    checkpoint(run)

    # seed written with entries valid, then a sweep
    run.log("hash seed")
    valid = orders_for(run, 6, sessions=range(4))
    stale = orders_for(run, 2, sessions=range(4))
    run.send_orders(valid + stale)
    run.idle(400)
    run.order_wait(stale[-1]["index"] + 1)
    new_seed = rng.getrandbits(64)
    run.ring_write(scenario.REG_HASH_SEED, new_seed)
    run.apply()
    run.idle(1000)
    for order in valid:
        run.close(order, ACK)
    run.idle(600)
    run.sweep()
    run.idle(800)
    for order in stale:
        run.close(order, ACK)
    colliding = run.bucket_ids(5)
    collide_orders = [run.new_order(5, order_id=value) for value in colliding]
    run.send_orders(collide_orders)
    run.idle(600)
    for order in collide_orders:
        run.close(order, ACK)

    # time trim, forwards and backwards
    run.log("time trim")
    for trim in (1024, -300, 0):
        run.idle(600)
        run.ring_write(scenario.REG_TIME_TRIM, trim & 0xFFFF)
        run.apply()
        run.idle(1000)
        batch = orders_for(run, 8)
        done = run.send_orders(batch)
        run.skip(max(0, done - run.cursor))
        for order in batch:
            run.close(order, ACK)
    checkpoint(run)

    # a new key for session 5 starts its sequence at 1
    run.log("key change")
    run.idle(600)
    run.ring_write(5, run.keys[NEW_KEY])
    run.apply()
    run.session_key[5] = NEW_KEY
    run.idle(1000)
    run.venue(5, HEARTBEAT, seq=run.seq_out[5])
    batch = orders_for(run, 8, sessions=[5, 6])
    done = run.send_orders(batch)
    run.skip(max(0, done - run.cursor))
    for order in batch:
        run.close(order, ACK)
    heartbeats(run, 40)

    # overrun lane 1 (earliest) in the FCS window of a message that lane 3 (latest) completes
    # 43 cycles is inside the window that the sweeps of make bench-window find
    probe_before_marker(run, marker_byte, "overrun", lane=1, reference_lane=latest, offset_cycles=43)
    traffic(run, bursts=3)

    # ring reset in mid-traffic: the working configuration stays
    run.log("ring reset")
    placed = heartbeats(run, 40)
    run.at(placed[10]["start"])
    run.ring_reset()
    for address in (0, 5, 8, 9):
        run.ring_read(address, expect=0)
    heartbeats(run, 20)
    finish(run, masks=LOSS_MASKS, ranges={0x11: {1: (1, 64)}})
    return run


def term_kinds(run):
    """Frames that end in every terminate kind, in either half of a lane word, from both start positions."""
    run.log("terminate kinds")
    for kind in range(8):
        for half in range(2):
            start = max(run.layout.next_start(), (run.cursor + 3) // 4 * 4)
            if start % 8 != 4 * ((kind + half) % 2):
                start += 4
            length = 64 + (kind - (start + 8)) % 8
            if ((start + 8 + length) // 8 % 8) // 4 != half:
                start += 32
            session = run.rng.randrange(8)
            run.venue(run.session_key[session], HEARTBEAT, length=length, start=start)
    heartbeats(run, 4)


def replay_each_session(run):
    """A replay from the bank of every session, then an order of the wrong length that cannot be replayed."""
    run.log("replay sessions")
    batch = [run.new_order(run.session_key[session], order_id=run.pick_order_id()) for session in range(8)]
    done = run.send_orders(batch)
    run.skip(max(0, done - run.cursor))
    run.idle(200)
    for order in batch:
        run.venue(order["key_index"], RESEND, order_id=order["seq"] << 32)
        run.idle(150)

    # the slot of a wrong order is poisoned in its own bank only
    wrong_seq = run.seq_order[run.session_key[1]]
    neighbour_seq = run.seq_order[run.session_key[5]]
    while neighbour_seq % behaviour.REPLAY_SLOTS != wrong_seq % behaviour.REPLAY_SLOTS:
        neighbour_seq += 1
    neighbour = run.new_order(run.session_key[5], order_id=run.pick_order_id(), seq=neighbour_seq)
    run.seq_order[run.session_key[5]] = neighbour_seq + 1
    wrong = run.new_order(run.session_key[1], order_id=run.pick_order_id(), flags=frames.WRONG_TOTAL_LENGTH)
    done = run.send_orders([neighbour, wrong])
    run.skip(max(0, done - run.cursor))
    run.idle(200)
    run.venue(wrong["key_index"], RESEND, order_id=wrong["seq"] << 32)
    run.idle(150)
    run.venue(neighbour["key_index"], RESEND, order_id=neighbour["seq"] << 32)
    run.idle(400)
    run.op(scenario.OP_CHECK_RSD, a32=len(run.rsd), v64=20000)


def restore_against_insert(run, latest, steps=24, first_cycle=28):
    """A bad ack whose FCS is in the next group, and an insert into its bucket cycle by cycle around its close.

    Order A is alone in its bucket. Order B, to the same bucket, is offered
    first_cycle + step core cycles after the latest lane has sent the group
    that holds byte 59 of A's ack. Both must stay open, and their good acks
    close them later.
    """
    run.log("restore vs insert")
    session = 6
    pairs = [run.bucket_ids(2) for _ in range(steps)]
    first_orders = [run.new_order(session, order_id=pair[0]) for pair in pairs]
    done = run.send_orders(first_orders)
    run.skip(max(0, done - run.cursor))
    run.idle(300)
    run.orders_done(first_orders[-1]["index"] + 1)
    others = [index for index in range(8) if index != session]
    for step in range(steps):
        start = split_start(run)
        run.at(max(0, start - 1024))
        seq = run.seq_out[session]
        run.seq_out[session] += 1
        run.close(first_orders[step], ACK, seq=seq, start=start, flags=frames.BAD_FCS)
        message_group = (start + 8 + 59) // 64
        run.op(scenario.OP_WAIT_LANE_BLOCK, p8=latest, p16=run.segment, a32=lane_block(run, latest, message_group))
        run.op(scenario.OP_WAIT_PS, a32=int(round((first_cycle + step) * CORE_PS)))
        second = run.new_order(session, order_id=pairs[step][1])
        second["epoch"] = run.epoch
        second["result"] = run.model.order(second["data"], second["index"])
        run.op(scenario.OP_ORDERS, a32=second["index"], p16=1)
        second["burst_end"] = second["index"] + 1
        heartbeats(run, 14, sessions=others)
        run.close(first_orders[step], ACK, seq=seq)
        run.close(second, ACK)


def second_close(run):
    """An ack and an execution report of one order back to back, the ack's FCS in the next group."""
    run.log("second close")
    batch = [run.new_order(0, order_id=run.pick_order_id()) for _ in range(4)]
    done = run.send_orders(batch)
    run.skip(max(0, done - run.cursor))
    run.idle(300)
    run.orders_done(batch[-1]["index"] + 1)
    for index, order in enumerate(batch):
        bad = index % 2 == 0
        start = split_start(run)
        flags = frames.BAD_FCS if bad else 0
        ack = run.close(order, ACK, start=start, flags=flags)
        run.close(order, EXEC)
        if bad:
            # fill the gap of the bad ack after the order has closed
            run.idle(300)
            run.close(order, ACK, seq=ack["venue"][2])
        heartbeats(run, 4, sessions=[1, 2, 3])


def sequence():
    """Gaps, resend requests, replay, back-pressure, then a core reset before a marker."""
    run = Run("sequence", seed=31, rx_period_ps=SLOW_PS, skew_ps=(0, 12000, 29000, 5000),
              watchdog_us=400)
    rng = run.rng
    setup(run, seed_value=rng.getrandbits(64))
    run.segment_start(before_marker=14000)
    marker_byte = 32 * 14000

    # one lost message, then two gaps filled out of order, then a lost fill
    run.log("gaps")
    heartbeats(run, 16)
    base = run.seq_out[1]
    for seq in range(base, base + 5):
        run.venue(1, HEARTBEAT, seq=seq)
    run.venue(1, HEARTBEAT, seq=base + 6)
    run.idle(200)
    run.venue(1, HEARTBEAT, seq=base + 5)
    run.venue(1, HEARTBEAT, seq=base + 7)
    run.seq_out[1] = base + 8
    base = run.seq_out[2]
    for offset in (0, 1, 2, 4, 5, 6, 7, 10, 11):
        run.venue(2, HEARTBEAT, seq=base + offset)
    run.idle(200)
    for offset in (9, 3, 8):
        run.venue(2, HEARTBEAT, seq=base + offset)
        run.idle(200)
    run.venue(2, HEARTBEAT, seq=base + 1)
    run.seq_out[2] = base + 12
    lost_fill = run.seq_out[3] + 2
    for offset in (0, 1, 3):
        run.venue(3, HEARTBEAT, seq=lost_fill - 2 + offset)
    run.seq_out[3] = lost_fill + 2
    base = run.seq_out[4]
    for offset in range(3):
        run.venue(4, HEARTBEAT, seq=base + offset)
    run.venue(4, HEARTBEAT, seq=base + 3 + 32)
    run.seq_out[4] = base + 3
    heartbeats(run, 16, sessions=[0, 5, 6])
    overflow_mark(run, 7)
    heartbeats(run, 8, sessions=[0, 5, 6])
    run.op(scenario.OP_CHECK_RSD, a32=len(run.rsd), v64=20000)

    # the lost fill of session 3 is asked for again after each timeout, and session 7 stays quiet
    run.log("timeouts")
    run.idle(9000)
    run.op(scenario.OP_CHECK_RSD, p8=3, p16=2, a32=len(run.rsd), v64=20000)
    run.venue(3, HEARTBEAT, seq=lost_fill)
    heartbeats(run, 8, sessions=[0, 5, 6, 7])
    checkpoint(run)

    # replay inside the depth, older than it, never sent, and overwritten during the read
    run.log("replay")
    replay_orders = [run.new_order(6, order_id=run.pick_order_id(), length=rng.choice([64, 100, 128]))
                     for _ in range(40)]
    done = run.send_orders(replay_orders)
    run.skip(max(0, done - run.cursor))
    run.idle(300)
    run.rsd_ready(2, 30, 7)
    for requested in (30, 40, 9, 5, 100, 33):
        run.venue(6, RESEND, order_id=requested << 32)
        run.idle(400)
    run.op(scenario.OP_CHECK_RSD, a32=len(run.rsd), v64=20000)
    run.idle(1500)
    for step in range(6):
        requested = 34 + step
        info = run.venue(6, RESEND, order_id=requested << 32)
        run.relax_last_replay()
        newer = run.new_order(6, order_id=run.pick_order_id(), seq=requested + 32)
        run.send_orders([newer], position=info["start"], delay_ns=20 + 30 * step)
        run.idle(600)
        run.order_wait(newer["index"] + 1)
    run.venue(6, RESEND, order_id=35 << 32)
    run.idle(400)
    run.rsd_ready(1)
    run.op(scenario.OP_CHECK_RSD, a32=len(run.rsd), v64=20000)
    checkpoint(run)

    # host back-pressure: long stretches low, then random
    run.log("back-pressure")
    droppable = scenario.HOST_DROPPABLE
    closed = []
    run.op(scenario.OP_HOST_READY, p8=0, p16=0)
    others = [0, 1, 2, 3, 5, 6, 7]
    placed = traffic(run, bursts=6, sessions=others, expect=droppable, record_flags=scenario.RECORD_DROPPABLE)
    run.at()
    run.op(scenario.OP_HOST_READY, p8=2, p16=40, a32=99)
    placed += traffic(run, bursts=6, sessions=others, expect=droppable, record_flags=scenario.RECORD_DROPPABLE)
    run.at()
    run.op(scenario.OP_HOST_READY, p8=0, p16=0)
    placed += traffic(run, bursts=3, sessions=others, expect=droppable, record_flags=scenario.RECORD_DROPPABLE)
    run.at()
    run.op(scenario.OP_HOST_READY, p8=1, p16=100)
    placed += heartbeats(run, 40, sessions=others, expect=droppable)
    run.idle(2000)
    run.op(scenario.OP_CHECK_DROPS, a32=run.frame_count)
    for info in placed:
        if info["result"]["record"] == behaviour.RECORD_HIT:
            closed.append(info["result"]["order_index"])
    run.log("entries closed")
    for index in closed[:24]:
        order = run.orders[index]
        run.venue(order["key_index"], ACK, order_id=order["order_id"])
    run.op(scenario.OP_CHECK_REPLAYS)
    checkpoint(run)
    counters_midway(run, {scenario.REG_REPLAY_COUNT: 0xFFFF << 32,
                          scenario.REG_STREAM_COUNT: ~(0xFFFFFFFF) & ALL})

    # core reset in mid-traffic just before the marker, with orders waiting from its first cycle;
    # session 4 stays out of the traffic while its window is overflowed
    if run.cursor > marker_byte - 30000:
        raise ValueError("sequence: traffic reaches the marker at byte %d" % run.cursor)
    run.log("core reset")
    run.idle((marker_byte - 30000 - run.cursor) / run.bytes_per_ns())
    heartbeats(run, 12, sessions=others)
    # The reset comes while the long frame is in the FCS check, about 70 ns behind the line, so the
    # first frame after it shows whether the check started again from its initial state
    maybe = maybe_block(run, sessions=others, long_after=3)
    run.at(maybe[6]["start"] + 1300)
    waiting = [run.new_order(0, order_id=run.pick_order_id()) for _ in range(3)]
    run.core_reset(orders_during=waiting)
    run.order_wait(waiting[-1]["index"] + 1)
    run.snapshot()
    run.ring_read(scenario.REG_TABLE_COUNT, expect=3 << 32, mask=0xFFFF << 32)
    for lane in range(4):
        run.ring_range(scenario.REG_LANE_COUNT + lane, {3: (0, 0)}, raw=True)
    run.apply()
    run.seq_out = [1] * 16
    run.seq_order = [1] * 16
    run.session_key = list(range(8))
    run.segment_start(baseline=True)
    traffic(run, bursts=3)
    finish(run, masks={0x10: ALL & ~MARKER_LOSSES, 0x11: ALL & ~MARKER_LOSSES,
                       0x12: ALL & ~MARKER_LOSSES, 0x13: ALL & ~MARKER_LOSSES,
                       scenario.REG_STREAM_COUNT: ALL & ~(0xFFFF << 48)})
    return run


def overflow_mark(run, session):
    """One message lost, then one beyond the window: the gap stays until base passes the mark."""
    run.log("overflow mark")
    base = run.seq_out[session]
    run.venue(session, HEARTBEAT, seq=base)
    run.venue(session, HEARTBEAT, seq=base + 2)
    run.venue(session, HEARTBEAT, seq=base + 1 + behaviour.SEQ_WINDOW)
    run.idle(200)
    run.venue(session, HEARTBEAT, seq=base + 1)
    for seq in range(base + 3, base + 2 + behaviour.SEQ_WINDOW):
        run.venue(session, HEARTBEAT, seq=seq)
    run.seq_out[session] = base + 2 + behaviour.SEQ_WINDOW
    if run.model.sessions[session].has_gap():
        raise AssertionError("overflow mark: the gap of session %d stays open" % session)


def host_queues(run):
    """host_tready low from empty queues: three minimum frames fit, a long frame is cut, eight records fit."""
    run.log("host queues")
    sessions = [0, 1, 2, 3, 5, 6]
    run.idle(600)
    run.op(scenario.OP_HOST_READY, p8=0)
    heartbeats(run, 3, sessions=sessions)
    heartbeats(run, 1, sessions=sessions, expect=scenario.HOST_MUST_DROP)
    run.idle(600)
    run.op(scenario.OP_HOST_READY, p8=1)
    run.idle(600)
    run.op(scenario.OP_HOST_READY, p8=0)
    run.venue(run.session_key[0], HEARTBEAT, length=400, expect=scenario.EXPECT_TRUNCATED)
    heartbeats(run, 1, sessions=sessions, expect=scenario.HOST_MUST_DROP)
    run.idle(600)
    run.op(scenario.OP_HOST_READY, p8=1)

    # nine acks: three frames and eight records fit, and the ninth order still closes
    batch = orders_for(run, 9, sessions=sessions)
    done = run.send_orders(batch)
    run.skip(max(0, done - run.cursor))
    run.idle(600)
    run.orders_done(batch[-1]["index"] + 1)
    run.op(scenario.OP_HOST_READY, p8=0)
    for number, order in enumerate(batch):
        expect = scenario.HOST_MUST_DROP if number >= 3 else 0
        record_flags = scenario.RECORD_MUST_DROP if number == 8 else 0
        run.close(order, ACK, expect=expect, record_flags=record_flags)
    run.idle(600)
    run.op(scenario.OP_HOST_READY, p8=1)
    run.idle(600)
    run.op(scenario.OP_CHECK_DROPS, a32=run.frame_count)
    run.close(batch[8], ACK)
    checkpoint(run)


def maybe_block(run, sessions=range(8), long_after=None):
    """Acks and heartbeats around a deskew loss; each may or may not take effect.

    With long_after, a long frame of no session follows that many acks.
    """
    batch = orders_for(run, 8, sessions=sessions)
    done = run.send_orders(batch)
    run.skip(max(0, done - run.cursor))
    maybe = []
    for number, order in enumerate(batch):
        if number == long_after:
            maybe.append(run.venue(FOREIGN, HEARTBEAT, seq=run.rng.getrandbits(32), length=1500, mode="maybe"))
        maybe.append(run.close(order, ACK, mode="maybe"))
        maybe.extend(heartbeats(run, 1, sessions=sessions, mode="maybe"))
    return maybe


def held_way_pass(run):
    """A close that misses while its bucket has a held way, with the held way in each of the four ways.

    Four orders fill a bucket. A bad ack holds one way until its verdict, and
    the ack of an order ID that the bucket never held follows within that time.
    The held entry must not pass to the miss, so its order closes later with
    a hit.
    """
    run.log("held way")
    for way in range(4):
        values = run.bucket_ids(5)
        held = [run.new_order(2, order_id=value) for value in values[:4]]
        done = run.send_orders(held)
        run.skip(max(0, done - run.cursor))
        run.idle(300)
        run.orders_done(held[-1]["index"] + 1)
        start = split_start(run)
        bad = run.close(held[way], ACK, start=start, flags=frames.BAD_FCS)
        run.venue(2, ACK, order_id=values[4])
        run.idle(300)
        run.close(held[way], ACK, seq=bad["venue"][2])
        for order in held:
            if order is not held[way]:
                run.close(order, ACK)
        heartbeats(run, 2, sessions=[1, 3])


def resets():
    """A ring reset in mid-traffic, then every rx lane reset alone, the first in a message's FCS window."""
    run = Run("resets", seed=41, rx_period_ps=NOMINAL_PS, skew_ps=(7000, 1000, 0, 4000),
              logical_lanes=(1, 2, 3, 0), watchdog_us=600)
    setup(run, seed_value=run.rng.getrandbits(64))
    run.segment_start(before_marker=14000)
    marker_byte = 32 * 14000
    traffic(run, bursts=4)
    checkpoint(run)
    host_queues(run)

    # ring reset in mid-traffic: frames keep their sessions, shadows read their defaults
    run.log("ring reset")
    placed = traffic(run, bursts=2)
    run.at(placed[20]["start"])
    run.ring_reset()
    run.ring_read(0, expect=0)
    run.ring_read(scenario.REG_HASH_SEED, expect=0)
    run.use_keys(8, apply=False)
    run.idle(2500)
    traffic(run, bursts=2)
    checkpoint(run)

    # reset lane 1 in the FCS window of a message that lane 0 (latest) completes, then the other
    # lanes while deskew is lost and before the next marker, with lane 3 sending zeros in between
    # and frames of no session on the line
    run.log("rx resets")
    if run.cursor > marker_byte - 150000:
        raise ValueError("resets: traffic reaches byte %d" % run.cursor)
    run.probe_reading()
    run.idle((marker_byte - 150000 - run.cursor) / run.bytes_per_ns() - 5000)

    # Two bursts of 10 to 12 invalid headers 200 words apart, each in its own window of 64 headers,
    # on an idle line: block lock and marker lock stay
    run.log("sparse headers")
    run.lane_loss(2, 5, repeats=2, spacing=200)
    run.idle(2000)
    run.status_locked(2, True)
    run.idle(2500)
    batch = orders_for(run, 4)
    done = run.send_orders(batch)
    run.skip(max(0, done - run.cursor))
    heartbeats(run, 4)
    for order in batch[:3]:
        run.close(order, ACK)

    # 43 cycles puts the edge of lane 1 that sees the reset inside the window that make bench-window finds
    probe = window_probe(run, batch[3], "reset", lane=1, reference_lane=0, offset_ps=43 * CORE_PS)
    for _ in range(60):
        run.venue(FOREIGN, HEARTBEAT, seq=run.rng.getrandbits(32), length=1000, mode="maybe")
    run.op(scenario.OP_WAIT_NS, a32=1000)

    # Three bursts of 10 zero words, 70 words apart. Each is 20 or more invalid headers, and at
    # least one falls within a single window of 64 headers, so lane 3 loses block lock and with it
    # marker lock.
    run.lane_loss(3, 10, repeats=3, spacing=70)
    run.op(scenario.OP_WAIT_NS, a32=1200)
    run.status_locked(3, False)
    # Lane 3 is reset twice more, so that its writer waits for the read pointer at other positions
    for lane in (2, 3, 0, 3, 3):
        run.op(scenario.OP_WAIT_NS, a32=1500)
        run.rx_reset(lane)
    run.segment_start()
    run.probe_reading()
    run.idle(600)
    retransmit(run, [probe])
    traffic(run, bursts=3)
    finish(run, masks=LOSS_MASKS)
    return run


def powerup():
    """Power-up with rx_clk0 stopped until after every reset is released, then traffic.

    The traffic ends in every terminate kind, asks for a replay from every
    session's bank, and closes orders around a held way in each way.
    """
    run = Run("powerup", seed=43, rx_period_ps=NOMINAL_PS, skew_ps=(2000, 0, 6000, 3500),
              slips=(90, 20, 77, 40), logical_lanes=(3, 1, 0, 2), watchdog_us=200)
    run.op(scenario.OP_CLOCK_GATE, p8=0, p16=1)
    run.op(scenario.OP_WAIT_NS, a32=1200)
    run.op(scenario.OP_CLOCK_GATE, p8=0, p16=0)
    setup(run, seed_value=run.rng.getrandbits(64))
    run.segment_start()
    traffic(run, bursts=3)
    term_kinds(run)
    replay_each_session(run)
    held_way_pass(run)
    finish(run, clean_line=True)
    return run


def window_sweep(kind, seed, first_cycle, positions):
    """Deskew lost by an overrun or an rx reset of lane 0 at each cycle around a message's FCS group.

    Lane 2 is the latest lane and completes every group. Position i puts the
    event first_cycle + i core cycles after lane 2 has sent the FCS group. An
    rx reset takes effect at an rx_clk edge of lane 0, so lane 0 is moved one
    core cycle later at each position as well, which keeps the edge that sees
    the reset one cycle further on each time.
    """
    run = Run("window_" + kind, seed=seed, rx_period_ps=NOMINAL_PS, first_marker=301,
              skew_ps=(0, 14000, 40000, 27000), logical_lanes=(3, 0, 2, 1), watchdog_us=400)
    setup(run, seed_value=run.rng.getrandbits(64))
    run.segment_start()
    traffic(run, bursts=2, burst_size=8)
    checkpoint(run)
    run.probe_reading()
    run.idle(300)
    first_probe = 0
    for position in range(positions):
        run.log("%s %d" % (kind, first_cycle + position))
        order = run.new_order(run.rng.randrange(8), order_id=run.pick_order_id())
        done = run.send_orders([order])
        run.skip(max(0, done - run.cursor))
        heartbeats(run, 2)
        run.idle(100)
        probe = window_probe(run, order, kind, lane=0, reference_lane=2,
                             offset_ps=(first_cycle + position) * CORE_PS)
        if kind == "reset":
            run.op(scenario.OP_LANE_PHASE, p8=0, m64=int(round(CORE_PS * 1000)))
        run.segment_start()
        run.probe_reading()
        run.idle(800)
        retransmit(run, [probe])
    name = ("%s sweep" % kind).encode("ascii")[:16].ljust(16, b" ")
    run.op(scenario.OP_CHECK_PROBES, p8=3, p16=positions, a32=first_probe,
           m64=int.from_bytes(name[0:8], "big"), v64=int.from_bytes(name[8:16], "big"))
    traffic(run, bursts=2, burst_size=8)
    finish(run, masks=LOSS_MASKS)
    return run


def window_overrun():
    return window_sweep("overrun", seed=51, first_cycle=20, positions=40)


def window_reset():
    return window_sweep("reset", seed=52, first_cycle=20, positions=40)


RUNS = {
    "workload": workload,
    "capacity": capacity,
    "function": function,
    "sequence": sequence,
    "resets": resets,
    "powerup": powerup,
}

# Runs of the short-marker build (AM_INTERVAL of WINDOW_INTERVAL), outside the sign-off bench
WINDOW_INTERVAL = 256
WINDOW_RUNS = {
    "window_overrun": window_overrun,
    "window_reset": window_reset,
}
