# Expected behaviour of sgr_top

from model import frames

SEQ_WINDOW = 32
REPLAY_SLOTS = 32
WAYS = 4
BUCKETS = 256
MASK32 = 0xFFFFFFFF

RECORD_NONE = 0
RECORD_HIT = 1
RECORD_MISS = 2


def saturate(value):
    return min(value, 0xFFFF)


class Counters:
    def __init__(self):
        self.lane = [[0, 0, 0, 0] for _ in range(4)]
        self.inserts_refused = 0
        self.miss_records = 0
        self.untracked = 0
        self.restores = 0
        self.frames_dropped = 0
        self.records_dropped = 0
        self.fcs_errors = 0
        self.deskew_drops = 0
        self.replays_sent = 0
        self.notices = 0
        self.replays_dropped = 0
        self.resends_sent = 0

    def register(self, address):
        if 0x10 <= address <= 0x13:
            values = self.lane[address - 0x10]
        elif address == 0x14:
            values = [self.inserts_refused, self.miss_records, self.untracked, self.restores]
        elif address == 0x15:
            values = [self.frames_dropped, self.records_dropped, self.fcs_errors, self.deskew_drops]
        elif address == 0x16:
            values = [self.replays_sent, self.notices, self.replays_dropped, self.resends_sent]
        else:
            raise ValueError("not a counter register: 0x%02x" % address)
        result = 0
        for index, value in enumerate(values):
            result |= saturate(value) << (16 * index)
        return result


class Session:
    def __init__(self):
        self.clear()
        self.duplicates = 0
        self.beyond = 0

    def clear(self):
        self.base = 1
        self.received = set()
        self.mark = None

    def above_base(self, value):
        return ((value - self.base) & MASK32) < 0x80000000

    def has_gap(self):
        return bool(self.received) or (self.mark is not None and self.above_base(self.mark))

    def open_range(self):
        if self.received:
            lowest = min(self.received, key=lambda value: (value - self.base) & MASK32)
            return self.base, (lowest - 1) & MASK32
        return self.base, (self.base + SEQ_WINDOW - 1) & MASK32

    def register(self):
        return self.base | (saturate(self.duplicates) << 32) | (saturate(self.beyond) << 48)


class Entry:
    def __init__(self, order_id, session, slot, order_index):
        self.order_id = order_id
        self.session = session
        self.slot = slot
        self.order_index = order_index


class Block:
    """Transaction-level model of the reconciler, fed in the order of the scenario."""

    def __init__(self):
        self.shadow_keys = [0] * 8
        self.shadow_seed = 0
        self.shadow_trim = 0
        self.counters = Counters()
        self.replay = [[None] * REPLAY_SLOTS for _ in range(8)]
        self.requests = []
        self.gap_closes = []
        self.replays = []
        self.core_reset()

    # Configuration
    def core_reset(self):
        self.keys = [0] * 8
        self.working_seed = 0
        self.trim = 0
        if hasattr(self, "sessions"):
            for index, session in enumerate(self.sessions):
                if session.has_gap():
                    self.gap_closes.append(index)
        self.sessions = [Session() for _ in range(8)]
        self.counters_clear()
        self.sweep()

    def counters_clear(self):
        self.counters = Counters()

    def ring_reset(self):
        self.shadow_keys = [0] * 8
        self.shadow_seed = 0
        self.shadow_trim = 0

    def ring_write(self, address, value):
        if address < 8:
            self.shadow_keys[address] = value
        elif address == 0x08:
            self.shadow_seed = value
        elif address == 0x09:
            self.shadow_trim = value & 0xFFFF

    def ring_read(self, address):
        if address < 8:
            return self.shadow_keys[address]
        if address == 0x08:
            return self.shadow_seed
        if address == 0x09:
            return self.shadow_trim
        if 0x10 <= address <= 0x16:
            return self.counters.register(address)
        if 0x18 <= address <= 0x1F:
            return self.sessions[address - 0x18].register()
        return 0

    def apply(self):
        for index in range(8):
            if self.shadow_keys[index] != self.keys[index]:
                if self.sessions[index].has_gap():
                    self.gap_closes.append(index)
                self.sessions[index].clear()
        self.keys = list(self.shadow_keys)
        self.working_seed = self.shadow_seed
        trim = self.shadow_trim
        if trim & 0x8000:
            trim -= 0x10000
        return trim

    def sweep(self):
        self.table = [[None] * WAYS for _ in range(BUCKETS)]
        self.active_seed = self.working_seed

    # Orders
    def order(self, data, order_index):
        """Insert one order; returns 'untracked', 'refused' or the bucket."""
        session = frames.parse_order(data, self.keys)
        if session is None:
            self.counters.untracked += 1
            return "untracked"
        seq = int.from_bytes(data[44:48], "big")
        order_id = int.from_bytes(data[48:56], "big")
        self.replay[session][seq % REPLAY_SLOTS] = (seq, order_index)
        bucket = frames.bucket(order_id, self.active_seed)
        ways = self.table[bucket]
        for way in range(WAYS):
            if ways[way] is None:
                ways[way] = Entry(order_id, session, seq % REPLAY_SLOTS, order_index)
                return bucket
        self.counters.inserts_refused += 1
        return "refused"

    def occupancy(self, order_id):
        return sum(1 for entry in self.table[frames.bucket(order_id, self.active_seed)] if entry)

    def is_open(self, order_id, session):
        for entry in self.table[frames.bucket(order_id, self.active_seed)]:
            if entry and entry.order_id == order_id and entry.session == session:
                return True
        return False

    # Messages
    def message(self, data, complete=True, fcs_good=None):
        """Run one received frame through fields, close, verdict and sequence check.

        Returns a dict with the trailer fields and the record outcome.
        complete is False when the frame ends early at a decode error.
        """
        if fcs_good is None:
            fcs_good = complete and 64 <= len(data) <= 1518 and frames.fcs_ok(data)
        fields = frames.parse_venue(data, self.keys)
        result = {
            "fcs_good": fcs_good,
            "venue": fields is not None,
            "session": fields["session"] if fields else 0,
            "record": RECORD_NONE,
            "order_index": None,
            "kind": 0,
            "accepted": False,
        }
        if not fcs_good:
            self.counters.fcs_errors += 1
        if fields is None:
            return result
        session = self.sessions[fields["session"]]

        # close at field time
        closed = None
        closing = fields["type"] in frames.CLOSE_KIND
        if closing:
            ways = self.table[frames.bucket(fields["order_id"], self.active_seed)]
            for way in range(WAYS):
                entry = ways[way]
                if entry and entry.order_id == fields["order_id"] and entry.session == fields["session"]:
                    closed = (ways, way, entry)
                    ways[way] = None
                    break

        # verdict and sequence check
        accepted = False
        if fcs_good:
            accepted = self.sequence(fields["session"], fields["seq"])
        if not accepted:
            if closed:
                ways, way, entry = closed
                ways[way] = entry
                self.counters.restores += 1
            return result

        result["accepted"] = True
        if closing:
            result["kind"] = frames.CLOSE_KIND[fields["type"]]
            if closed:
                result["record"] = RECORD_HIT
                result["order_index"] = closed[2].order_index
            else:
                result["record"] = RECORD_MISS
                self.counters.miss_records += 1
        if fields["type"] == frames.TYPE_RESEND:
            self.replay_request(fields["session"], fields["requested"])
        return result

    def sequence(self, index, seq):
        session = self.sessions[index]
        offset = (seq - session.base) & MASK32
        if offset >= 0x80000000 or seq in session.received:
            session.duplicates += 1
            return False
        had_gap = session.has_gap()
        if offset >= SEQ_WINDOW:
            session.beyond += 1
            if session.mark is None or offset > ((session.mark - session.base) & MASK32):
                session.mark = seq
            if not had_gap:
                self.request(index)
            return False
        session.received.add(seq)
        advanced = False
        while session.base in session.received:
            session.received.discard(session.base)
            session.base = (session.base + 1) & MASK32
            advanced = True
        if session.mark is not None and not session.above_base(session.mark):
            session.mark = None
        if session.has_gap() and (advanced or not had_gap):
            self.request(index)
        if had_gap and not session.has_gap():
            self.gap_closes.append(index)
        return True

    def request(self, index):
        first, last = self.sessions[index].open_range()
        self.requests.append((index, first, last))
        self.counters.resends_sent += 1

    def replay_request(self, index, requested):
        stored = self.replay[index][requested % REPLAY_SLOTS]
        if stored is not None and stored[0] == requested:
            self.replays.append((index, requested, "replay", stored[1]))
            self.counters.replays_sent += 1
        else:
            self.replays.append((index, requested, "notice", None))
            self.counters.notices += 1
