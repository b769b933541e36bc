# Run builder and vector writer

import os
import random

from model import behaviour
from model import frames
from model import line

# Control program operations
OP_END = 0x00
OP_RUN_CONFIG = 0x01
OP_LANE_CONFIG = 0x02
OP_KEY = 0x03
OP_EPOCH = 0x04
OP_WAIT_BLOCK = 0x10
OP_WAIT_NS = 0x11
OP_WAIT_CYCLES = 0x12
OP_RELEASE = 0x13
OP_WAIT_LANE_BLOCK = 0x14
OP_WAIT_PS = 0x15
OP_ORDERS = 0x20
OP_ORDERS_DONE = 0x21
OP_ORDER_WAIT = 0x22
OP_RING_WRITE = 0x30
OP_RING_READ = 0x31
OP_SNAPSHOT = 0x32
OP_APPLY = 0x33
OP_SWEEP = 0x34
OP_RING_PASS = 0x35
OP_CHECK_DROPS = 0x36
OP_BASELINE = 0x37
OP_CHECK_REPLAYS = 0x38
OP_CHECK_DEFERRED = 0x39
OP_RING_RANGE = 0x3A
OP_CORE_RESET_ON = 0x40
OP_RX_RESET_ON = 0x41
OP_RING_RESET_ON = 0x42
OP_CORE_RESET_OFF = 0x43
OP_RX_RESET_OFF = 0x44
OP_RING_RESET_OFF = 0x45
OP_HOST_READY = 0x50
OP_RSD_READY = 0x51
OP_LANE_LOSS = 0x60
OP_CLOCK_GATE = 0x61
OP_OVERRUN = 0x62
OP_LANE_PERIOD = 0x63
OP_LANE_PHASE = 0x64
OP_MARKER_DAMAGE = 0x65
OP_CHECK_FRAMES = 0x70
OP_CHECK_RSD = 0x71
OP_DRAIN = 0x72
OP_PROBE_RESTORES = 0x73
OP_CHECK_PROBES = 0x74
OP_LOG = 0x7F

# Stream items
ITEM_END = 0x00
ITEM_HOLD = 0x01
ITEM_VENUE = 0x02
ITEM_RAW = 0x03
ITEM_BIP_FLIP = 0x04
ITEM_CONTROL = 0x05

# Expectation flags of a frame
HOST_OPTIONAL = 1 << 0
HOST_BAD_OK = 1 << 1
HOST_DROPPABLE = 1 << 2
EXPECT_FCS_GOOD = 1 << 3
EXPECT_VENUE = 1 << 4
EXPECT_TRUNCATED = 1 << 8
RECORD_SHIFT = 9
RECORD_OPTIONAL = 1 << 12
RECORD_DROPPABLE = 1 << 13
CAPACITY_WINDOW = 1 << 14
RECORD_HIT_OR_MISS = 1 << 15
ALT_SHIFT = 16
ALT_BITS = 12
HOST_MUST_DROP = 1 << 28
RECORD_MUST_DROP = 1 << 29
WINDOW_PROBE = 1 << 30

# Epoch kinds: a known time step, an unknown one, or a counter that restarts at 0
EPOCH_KNOWN = 0
EPOCH_UNKNOWN = 1
EPOCH_RESET = 2

# rsd expectations
RSD_END = 0x00
RSD_REQUEST = 0x01
RSD_REPLAY = 0x02
RSD_CLOSED = 0x03
RSD_OPTIONAL = 1 << 112
OUTCOME_REPLAY = 1
OUTCOME_NOTICE = 2
OUTCOME_EITHER = 3

# Register addresses
REG_HASH_SEED = 0x08
REG_TIME_TRIM = 0x09
REG_STATUS = 0x0B
REG_LANE_COUNT = 0x10
REG_TABLE_COUNT = 0x14
REG_STREAM_COUNT = 0x15
REG_REPLAY_COUNT = 0x16
REG_SESSION_STAT = 0x18

CORE_PERIOD_NS = 0.88889
ALL = (1 << 64) - 1

# A request raised this many bytes of stream after a replay request may wait
# behind the replay on rsd_, so a later request or the gap's close can replace it
REPLAY_BUSY_BYTES = 512


def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


class Run:
    def __init__(self, name, seed, rx_period_ps=5120.0, first_marker=1201, skew_ps=(0, 0, 0, 0),
                 slips=None, logical_lanes=(0, 1, 2, 3), watchdog_us=400):
        self.name = name
        self.rng = random.Random(seed)
        if isinstance(rx_period_ps, (int, float)):
            rx_period_ps = [rx_period_ps] * 4
        self.rx_period_ps = list(rx_period_ps)
        self.first_marker = first_marker
        self.model = behaviour.Block()
        self.ctl = []
        self.stream = []
        self.orders = []
        self.frame_count = 0
        self.frames = []
        self.keys = [0] * 16
        self.segment = -1
        self.layout = None
        self.items = []
        self.cursor = 0
        self.epoch = 0
        self.alt_groups = 0
        self.requests_written = 0
        self.closes_written = 0
        self.replays_written = 0
        self.rsd = []
        self.rsd_meta = []
        self.rsd_throttled = None
        self.throttle_spans = 0
        self.replay_busy = (-1, -1)
        self.last_position = (0, 0)
        self.probe_readings = 0
        self.block_checks = []
        self.orders_checked = 0
        self.seq_out = [1] * 16
        self.seq_order = [1] * 16
        self.reserved = set()
        self.session_key = list(range(8))
        if slips is None:
            slips = [self.rng.randrange(66) for _ in range(4)]
        self.slips = slips
        self.lane_seeds = [self.rng.getrandbits(58) | 1 for _ in range(4)]
        self.logical_lanes = logical_lanes
        self.skew_ps = skew_ps
        self.op(OP_RUN_CONFIG, a32=first_marker, p16=8000, m64=int(watchdog_us * 1000))
        for lane in range(4):
            period_fs = int(round(self.rx_period_ps[lane] * 1000))
            delay_fs = int(round(skew_ps[lane] * 1000))
            self.op(OP_LANE_CONFIG, p8=lane, a32=period_fs,
                    m64=delay_fs | (slips[lane] << 32) | (logical_lanes[lane] << 40),
                    v64=self.lane_seeds[lane])

    # Control program
    def op(self, code, p8=0, p16=0, a32=0, m64=0, v64=0):
        word = field(code, 184, 8) | field(p8, 176, 8) | field(p16, 160, 16)
        word |= field(a32, 128, 32) | field(m64, 64, 64) | field(v64, 0, 64)
        self.ctl.append(word)

    def log(self, text):
        data = text.encode("ascii")[:16].ljust(16, b" ")
        self.op(OP_LOG, m64=int.from_bytes(data[0:8], "big"), v64=int.from_bytes(data[8:16], "big"))

    def bytes_per_ns(self):
        return 64.0 / (max(self.rx_period_ps) / 1000.0)

    def cycles_to_bytes(self, cycles):
        return int(cycles * CORE_PERIOD_NS * self.bytes_per_ns()) + 1

    def at(self, position=None):
        """Wait in the control program until lane 0 sends this byte of the segment."""
        if position is None:
            position = self.cursor
        self.op(OP_WAIT_BLOCK, p16=self.segment, a32=max(position, 0) // 8)

    def wait_ns(self, ns):
        self.op(OP_WAIT_NS, a32=int(ns))
        self.cursor += int(ns * self.bytes_per_ns()) + 8

    def skip(self, nbytes):
        self.cursor += nbytes

    def idle(self, ns):
        """Leave the line idle for about ns, then bring the control program to this point."""
        self.cursor += int(ns * self.bytes_per_ns()) + 8
        self.at()

    def alt_frames(self, infos, group):
        """Put frames already placed into one group: exactly one of them gives a record."""
        if group >= 1 << ALT_BITS:
            raise ValueError("%s: too many alternative groups" % self.name)
        for info in infos:
            info["flags"] |= field(group, ALT_SHIFT, 16)
            info["words"][1] |= field(group, ALT_SHIFT, 16)

    # Configuration
    def set_key(self, index, value):
        self.keys[index] = value
        self.op(OP_KEY, p8=index, v64=value)

    def ring_write(self, address, value):
        self.model.ring_write(address, value)
        self.op(OP_RING_WRITE, p8=address, v64=value)

    def ring_read(self, address, expect=None, mask=ALL, defer=False):
        if expect is None:
            expect = self.model.ring_read(address)
        self.op(OP_RING_READ, p8=address, p16=1 if defer else 0, m64=mask, v64=expect)

    def apply(self, trim_known=True):
        trim = self.model.apply()
        self.op(OP_APPLY)
        if trim != 0:
            self.new_epoch(trim, EPOCH_KNOWN if trim_known else EPOCH_UNKNOWN)

    def new_epoch(self, delta, kind=EPOCH_KNOWN):
        self.epoch += 1
        self.op(OP_EPOCH, p8=kind, a32=self.epoch, v64=delta & ALL)

    def sweep(self):
        self.model.sweep()
        self.op(OP_SWEEP)

    def snapshot(self):
        self.op(OP_SNAPSHOT)

    def ring_range(self, address, ranges, raw=False):
        """Read a register and hold each listed 16-bit field within its bounds.

        ranges maps a field number (0 for bits 15:0) to (low, high). A raw read
        is not taken relative to the baseline.
        """
        fields = 0
        low = 0
        high = 0
        for number, (least, most) in ranges.items():
            fields |= 1 << number
            low |= field(least, 16 * number, 16)
            high |= field(most, 16 * number, 16)
        self.op(OP_RING_RANGE, p8=address, p16=1 if raw else 0, a32=fields, m64=low, v64=high)

    def status_locked(self, lane, locked):
        """Snapshot, then expect STATUS to show physical lane with or without marker lock."""
        self.snapshot()
        bit = 1 << (8 + lane)
        self.ring_read(REG_STATUS, expect=bit if locked else 0, mask=bit)

    def lane_loss(self, lane, cycles, repeats=1, spacing=0):
        """The lane sends zero words, so both sync headers of each are invalid."""
        self.op(OP_LANE_LOSS, p8=lane, a32=cycles, p16=repeats, m64=spacing)

    def damage_marker(self, lane, mask):
        self.op(OP_MARKER_DAMAGE, p8=lane, m64=mask)

    def check_counters(self, masks=None):
        """Snapshot, then read every counter register against the model."""
        masks = masks or {}
        self.snapshot()
        for address in (0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16):
            self.ring_read(address, mask=masks.get(address, ALL), defer=True)
        for session in range(8):
            address = REG_SESSION_STAT + session
            self.ring_read(address, mask=masks.get(address, ALL), defer=True)
        self.op(OP_CHECK_DEFERRED)

    def use_keys(self, count=8, apply=True):
        for index in range(count):
            self.ring_write(index, self.keys[index])
        if apply:
            self.apply()

    # Segments
    def baseline(self):
        """Take the counters as they are now as zero for later reads."""
        self.op(OP_BASELINE)
        self.zero_counters()

    def zero_counters(self):
        self.model.counters_clear()
        for session in self.model.sessions:
            session.duplicates = 0
            session.beyond = 0

    def segment_start(self, before_marker=0, baseline=None):
        """End the current segment and start a new one after deskew.

        With before_marker > 0 the segment starts that many lane blocks ahead
        of the next alignment marker, so the marker falls at stream byte
        32 * before_marker of the segment.
        """
        self.flush_segment()
        self.segment += 1
        self.layout = line.FrameLayout()
        self.items = []
        self.cursor = 0
        self.stream.append(field(ITEM_HOLD, 120, 8) | self.segment)
        take = bool(baseline or (baseline is None and self.segment == 0))
        self.op(OP_RELEASE, p16=self.segment, p8=1 if before_marker else 0, a32=before_marker,
                m64=1 if take else 0)
        if take:
            self.zero_counters()
        return self.segment

    def flush_segment(self):
        if self.layout is None:
            return
        # keep the word lists themselves: alt groups can still be set on them later
        entries = sorted(self.items, key=lambda item: (item[0], item[1]))
        for _, _, words in entries:
            self.stream.append(words)
        if self.layout.frames:
            count = min(32, (self.layout.frames[0][0] // 8) + 32)
            blocks = self.layout.blocks(count)
            for index, block in enumerate(blocks):
                self.block_checks.append((self.segment, index, block))
        self.layout = None

    # Frames
    def venue(self, key_index, msg_type, seq=None, order_id=0, length=64, flags=0,
              error_offset=None, start=None, gap=12, mode="normal", alt=0, expect=0,
              record_flags=0):
        """Place a venue message; mode is normal, maybe (may or may not take effect) or noeffect."""
        if seq is None:
            seq = self.seq_out[key_index]
            self.seq_out[key_index] += 1
        data = frames.venue_frame(self.keys[key_index], msg_type, seq, order_id, length, flags)
        return self.place(data, start, gap, mode, alt, expect, record_flags, error_offset,
                          venue=(key_index, msg_type, seq, order_id, flags))

    def raw(self, data, start=None, gap=12, mode="normal", expect=0, error_offset=None):
        return self.place(bytes(data), start, gap, mode, 0, expect, 0, error_offset, venue=None)

    def place(self, data, start, gap, mode, alt, expect, record_flags, error_offset, venue):
        if start is None:
            start = max(self.layout.next_start(gap), (self.cursor + 3) // 4 * 4)
            if self.layout.frames:
                last_block = (self.layout.frames[-1][0] + 8 + len(self.layout.frames[-1][1])) // 8
                if start // 8 == last_block:
                    start = (last_block + 1) * 8
        self.layout.add(start, data, error_offset)
        complete = error_offset is None
        fields_taken = complete or (start + 8 + error_offset) // 8 > (start + 8 + 59) // 8
        if mode == "normal" and fields_taken:
            result = self.model.message(data, complete=complete)
        elif mode == "normal":
            result = self.dry_message(data, complete)
            result["venue"] = False
            self.model.counters.fcs_errors += 1
        else:
            saved = self.model.counters.fcs_errors
            result = self.dry_message(data, complete)
            self.model.counters.fcs_errors = saved
        flags = expect
        if result["fcs_good"]:
            flags |= EXPECT_FCS_GOOD
        if result["venue"]:
            flags |= EXPECT_VENUE
        flags |= field(result["session"], 5, 3)
        if not complete:
            flags |= HOST_BAD_OK
        record = result["record"]
        if mode in ("maybe", "noeffect") and result["venue"] and venue and venue[1] in frames.CLOSE_KIND:
            record = behaviour.RECORD_HIT
        if mode == "maybe":
            flags |= HOST_OPTIONAL | HOST_BAD_OK
            if record != behaviour.RECORD_NONE:
                flags |= RECORD_OPTIONAL
        if mode == "noeffect":
            record = behaviour.RECORD_NONE
        flags |= field(record, RECORD_SHIFT, 3) | record_flags | field(alt, ALT_SHIFT, ALT_BITS)
        if expect & HOST_MUST_DROP:
            self.model.counters.frames_dropped += 1
        if record_flags & RECORD_MUST_DROP and record != behaviour.RECORD_NONE:
            self.model.counters.records_dropped += 1
        index = self.frame_count
        self.frame_count += 1
        fcs = int.from_bytes(data[-4:], "little")
        entry0 = field(start, 88, 32) | field(len(data), 72, 16)
        error_field = 0 if error_offset is None else error_offset + 1
        if venue:
            key_index, msg_type, seq, order_id, build_flags = venue
            entry0 |= field(ITEM_VENUE, 120, 8) | field(msg_type, 64, 8) | field(order_id, 0, 64)
            entry1 = field(seq, 96, 32) | field(key_index, 92, 4) | field(build_flags, 84, 8)
            entry1 |= field(error_field, 72, 12) | field(self.epoch, 64, 8)
            entry1 |= field(fcs, 32, 32) | field(flags, 0, 32)
            words = [entry0, entry1]
        else:
            entry0 |= field(ITEM_RAW, 120, 8)
            entry1 = field(error_field, 72, 12) | field(self.epoch, 64, 8)
            entry1 |= field(fcs, 32, 32) | field(flags, 0, 32)
            words = [entry0, entry1]
            for offset in range(0, len(data), 16):
                chunk = data[offset:offset + 16]
                words.append(int.from_bytes(chunk, "little"))
        self.items.append((start // 8, 1, words))
        self.cursor = start + 8 + len(data)
        self.last_position = (self.segment, self.cursor)
        info = {
            "index": index,
            "start": start,
            "end": start + 8 + len(data),
            "byte59_block": (start + 8 + 59) // 8,
            "result": result,
            "flags": flags,
            "words": words,
            "venue": venue,
        }
        self.frames.append(info)
        self.collect_rsd()
        return info

    def dry_message(self, data, complete):
        fields = frames.parse_venue(data, self.model.keys)
        return {
            "fcs_good": complete and 64 <= len(data) <= 1518 and frames.fcs_ok(data),
            "venue": fields is not None,
            "session": fields["session"] if fields else 0,
            "record": behaviour.RECORD_NONE,
            "order_index": None,
            "kind": 0,
            "accepted": False,
        }

    def bip_flip(self, block_index, bit=20):
        """Flip one payload line bit of an idle block of this segment."""
        word = field(ITEM_BIP_FLIP, 120, 8) | field(block_index, 88, 32) | field(bit, 0, 8)
        self.items.append((block_index, 0, [word]))

    def control_block(self, block_index, block):
        word = field(ITEM_CONTROL, 120, 8) | field(block_index, 88, 32) | field(block, 0, 66)
        self.items.append((block_index, 0, [word]))

    # Orders
    def new_order(self, key_index, order_id=None, length=64, flags=0, msg_type=frames.TYPE_ORDER,
                  seq=None):
        if order_id is None:
            order_id = self.rng.getrandbits(64)
        if seq is None:
            seq = self.seq_order[key_index]
            self.seq_order[key_index] += 1
        data = frames.order_frame(self.keys[key_index], msg_type, seq, order_id, length, flags)
        order = {
            "index": len(self.orders),
            "key_index": key_index,
            "order_id": order_id,
            "seq": seq,
            "length": length,
            "flags": flags,
            "type": msg_type,
            "data": data,
            "epoch": self.epoch,
            "result": None,
        }
        self.orders.append(order)
        return order

    def pick_order_id(self, limit=2):
        """A random order ID whose bucket holds at most limit open orders."""
        while True:
            order_id = self.rng.getrandbits(64)
            if frames.bucket(order_id, self.model.active_seed) in self.reserved:
                continue
            if self.model.occupancy(order_id) <= limit:
                return order_id

    def bucket_ids(self, count, seed=None):
        """Order IDs that share one empty bucket, which random orders then avoid."""
        if seed is None:
            seed = self.model.active_seed
        while True:
            target = self.rng.randrange(256)
            if target in self.reserved:
                continue
            if all(entry is None for entry in self.model.table[target]):
                break
        self.reserved.add(target)
        result = []
        while len(result) < count:
            value = self.rng.getrandbits(56) << 8
            value |= target ^ frames.bucket(value, seed)
            if frames.bucket(value, seed) != target:
                raise AssertionError("bucket construction")
            result.append(value)
        return result

    def send_orders(self, orders, position=None, delay_ns=0):
        """Queue orders on ord_ from this point; returns the byte by which they are in."""
        self.at(position)
        if delay_ns:
            self.op(OP_WAIT_NS, a32=int(delay_ns))
        first = orders[0]["index"]
        for offset, order in enumerate(orders):
            if order["index"] != first + offset:
                raise ValueError("orders must be sent in index order")
            order["epoch"] = self.epoch
            order["result"] = self.model.order(order["data"], order["index"])
        self.op(OP_ORDERS, a32=first, p16=len(orders))
        start = self.cursor if position is None else position
        done = start + self.cycles_to_bytes(8 * len(orders) + 24) + 64
        for order in orders:
            order["burst_end"] = first + len(orders)
            order["done_at"] = (self.segment, done)
        return done

    def orders_done(self, count):
        """Fail the run unless the first count orders have been accepted by now."""
        if count > self.orders_checked:
            self.op(OP_ORDERS_DONE, a32=count)
            self.orders_checked = count

    def order_wait(self, count):
        self.op(OP_ORDER_WAIT, a32=count)
        self.orders_checked = max(self.orders_checked, count)

    def close(self, order, msg_type=frames.TYPE_ACK, **options):
        """An ack, reject or execution report for one order, with its order checked first."""
        need = order.get("burst_end", order["index"] + 1)
        segment, done = order.get("done_at", (self.segment, 0))
        if segment == self.segment and self.cursor < done:
            self.cursor = done
        if need > self.orders_checked:
            self.at(max(self.layout.next_start(options.get("gap", 12)), self.cursor) - 64)
            self.orders_done(need)
        return self.venue(order["key_index"], msg_type, order_id=order["order_id"], **options)

    # Expected resend stream
    def collect_rsd(self):
        segment, position = self.last_position
        busy = self.rsd_throttled is not None
        busy = busy or (segment == self.replay_busy[0] and position <= self.replay_busy[1])
        while self.requests_written < len(self.model.requests):
            session, first, last = self.model.requests[self.requests_written]
            self.requests_written += 1
            word = field(RSD_REQUEST, 120, 8) | field(session, 64, 3)
            word |= field(last, 32, 32) | field(first, 0, 32)
            self.add_rsd(word, {"session": session, "segment": segment, "position": position, "busy": busy,
                                "throttled_span": self.rsd_throttled})
        while self.closes_written < len(self.model.gap_closes):
            session = self.model.gap_closes[self.closes_written]
            self.closes_written += 1
            word = field(RSD_CLOSED, 120, 8) | field(session, 64, 3)
            word |= field(max(segment, 0), 32, 16) | field(position // 8, 0, 32)
            self.add_rsd(word, {"session": session, "segment": segment, "position": position, "busy": busy,
                                "throttled_span": self.rsd_throttled})
        while self.replays_written < len(self.model.replays):
            session, requested, outcome, order_index = self.model.replays[self.replays_written]
            self.replays_written += 1
            code = OUTCOME_REPLAY if outcome == "replay" else OUTCOME_NOTICE
            self.add_replay(session, requested, code, order_index)
            self.replay_busy = (segment, position + REPLAY_BUSY_BYTES)

    def add_rsd(self, word, meta=None):
        self.rsd.append(word)
        self.rsd_meta.append(meta)

    def add_replay(self, session, requested, code, order_index):
        word = field(RSD_REPLAY, 120, 8) | field(code, 104, 8)
        word |= field(order_index if order_index is not None else 0, 72, 32)
        word |= field(session, 64, 3) | field(requested, 0, 32)
        self.add_rsd(word)

    def relax_last_replay(self):
        """Let the last expected replay come out as the order or as a notice."""
        word = self.rsd[-1]
        word &= ~field(0xFF, 104, 8)
        word |= field(OUTCOME_EITHER, 104, 8)
        self.rsd[-1] = word

    def optional_request(self, session, first, last):
        word = field(RSD_REQUEST, 120, 8) | RSD_OPTIONAL | field(session, 64, 3)
        word |= field(last, 32, 32) | field(first, 0, 32)
        self.add_rsd(word)

    def mark_replaceable(self):
        """A request that may still wait for rsd_ when the next event of its session comes is optional."""
        for index, word in enumerate(self.rsd):
            meta = self.rsd_meta[index]
            if word >> 120 != RSD_REQUEST or meta is None or not meta["busy"]:
                continue
            for later in range(index + 1, len(self.rsd)):
                other = self.rsd_meta[later]
                if other is None or other["session"] != meta["session"]:
                    continue
                near = other["segment"] == meta["segment"] and other["position"] - meta["position"] <= REPLAY_BUSY_BYTES
                throttled = meta["throttled_span"] is not None and meta["throttled_span"] == other["throttled_span"]
                if near or throttled:
                    self.rsd[index] = word | RSD_OPTIONAL
                break

    def rsd_ready(self, mode, percent=100, seed=0):
        """rsd_tready always (1), never (0) or at random (2); requests may wait while it is not always."""
        self.op(OP_RSD_READY, p8=mode, p16=percent, a32=seed)
        if mode == 1:
            self.rsd_throttled = None
        else:
            self.throttle_spans += 1
            self.rsd_throttled = self.throttle_spans

    def probe_reading(self):
        """Read the restore count; readings n and n + 1 bracket window probe n."""
        self.op(OP_PROBE_RESTORES, p16=self.probe_readings)
        self.probe_readings += 1

    def new_alt(self):
        self.alt_groups += 1
        return self.alt_groups

    # Resets
    def core_reset(self, length_ns=40, orders_during=None):
        self.op(OP_CORE_RESET_ON)
        self.op(OP_WAIT_NS, a32=length_ns)
        self.model.core_reset()
        if orders_during:
            for order in orders_during:
                order["epoch"] = self.epoch + 1
                order["result"] = self.model.order(order["data"], order["index"])
            self.op(OP_ORDERS, a32=orders_during[0]["index"], p16=len(orders_during))
        self.op(OP_CORE_RESET_OFF)
        self.new_epoch(0, EPOCH_RESET)
        self.collect_rsd()

    def rx_reset(self, lane, length_ns=30):
        self.op(OP_RX_RESET_ON, p8=lane)
        self.op(OP_WAIT_NS, a32=length_ns)
        self.op(OP_RX_RESET_OFF, p8=lane)
        self.model.counters.lane[lane][2] += 1
        self.model.counters.deskew_drops += 1

    def ring_reset(self, length_ns=40, probe_address=0x00, probe_delay=0):
        """Ring reset, then a read in the first ring cycle after it (or probe_delay cycles later)."""
        self.op(OP_RING_RESET_ON)
        self.op(OP_WAIT_NS, a32=length_ns)
        self.model.ring_reset()
        self.op(OP_RING_RESET_OFF, p8=probe_address, m64=probe_delay, v64=self.model.ring_read(probe_address))

    def end(self, drain_ns=3000):
        self.op(OP_DRAIN, a32=drain_ns)
        self.op(OP_END)
        self.flush_segment()
        self.stream.append(field(ITEM_END, 120, 8))
        self.collect_rsd()
        self.mark_replaceable()
        self.add_rsd(field(RSD_END, 120, 8))

    # Vectors
    def lane_word_checks(self):
        checks = []
        for lane in range(4):
            transmitter = line.LaneTransmitter(self.logical_lanes[lane], self.first_marker,
                                               self.lane_seeds[lane])
            blocks = []
            for _ in range(self.first_marker + 24):
                block, _ = transmitter.next_line_block(line.idle_block())
                blocks.append(block)
            words = line.line_words(blocks, self.slips[lane])
            marker_word = (self.slips[lane] + 66 * self.first_marker) // 132
            chosen = list(range(0, 16)) + list(range(marker_word - 3, marker_word + 4))
            for index in chosen:
                if 0 <= index < len(words) - 1:
                    checks.append((lane, index, words[index]))
        return checks

    def write(self, folder, command):
        os.makedirs(folder, exist_ok=True)
        header = "// generated by: %s\n" % command

        def dump(suffix, words, digits):
            path = os.path.join(folder, "%s.%s.hex" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write(header)
                for word in words:
                    handle.write("%0*x\n" % (digits, word))

        dump("ctl", self.ctl, 48)
        stream = []
        for entry in self.stream:
            if isinstance(entry, list):
                stream.extend(entry)
            else:
                stream.append(entry)
        dump("stream", stream, 32)
        order_words = []
        for order in self.orders:
            word = field(order["order_id"], 0, 64) | field(order["seq"], 64, 32)
            word |= field(order["key_index"], 96, 4) | field(order["length"], 100, 8)
            word |= field(order["type"], 108, 8) | field(order["flags"], 116, 4)
            word |= field(order["epoch"], 120, 8) | field(frames.crc32(order["data"]), 128, 32)
            order_words.append(word)
        order_words.append(ALL << 96)
        dump("orders", order_words, 40)
        dump("rsd", self.rsd, 32)
        check_words = []
        for lane, index, word in self.lane_word_checks():
            check_words.append(field(1, 164, 4) | field(lane, 160, 4) | field(index, 132, 28) | word)
        for segment, index, block in self.block_checks:
            check_words.append(field(2, 164, 4) | field(segment, 152, 8) | field(index, 132, 20) | block)
        check_words.append(0)
        dump("check", check_words, 42)
