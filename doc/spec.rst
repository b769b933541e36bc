Chiniot-SGR specification
=========================

Chiniot-SGR receives one 100 Gb/s exchange port as four 64b/66b lanes at
25.78125 Gb/s, merges them into a 128-bit stream on a 1.125 GHz core clock, and
reconciles the venue's acknowledgements, rejects and execution reports against
the orders that the NIC has sent. It measures each order's round trip, checks
the venue's sequence numbers, requests missing messages again and replays
orders that the venue asks for.

The block has two levels. The lane partition ``sgr_lane`` is hardened once and
placed four times (``u_lane0`` to ``u_lane3``). The top ``sgr_top`` holds the
four lanes, its own logic and 12 SRAM macros (``fakeram_256x128``).

This document gives the behaviour. Ports and registers are in
:doc:`interface`, the floorplan and clock plan in :doc:`floorplan`, and the
review of the plan in :doc:`design_review`.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Level
     - Value
     - Meaning
   * - ``LANE_DEPTH``
     - ``sgr_lane``
     - 14 (10 to 14 accepted)
     - lane buffer entries, set at the first synthesis (see :doc:`sizing`)
   * - ``AM_INTERVAL``
     - ``sgr_lane``
     - 16384
     - blocks from one alignment marker to the next, the marker included
   * - ``RESEND_TIMEOUT``
     - ``sgr_top``
     - 4096
     - core cycles before an open gap is requested again
   * - ``SEQ_WINDOW``
     - ``sgr_top``
     - 32
     - messages that a session's received bitmap covers
   * - ``REPLAY_SLOTS``
     - ``sgr_top``
     - 32
     - orders a replay bank holds (8 beats a slot)

``sgr_top`` instantiates its lanes with no parameter override, because the
hardened lane is the same block in every place. The short-marker build
compiles copies of ``rtl/lane/sgr_lane.sv`` and of the bench package in which
only the ``AM_INTERVAL`` default is changed, to 256, because Verilator 5.046
does not accept a ``defparam`` through two levels of hierarchy. Its testbench
checks the value in every lane instance. The sign-off bench uses the
defaults.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reaches
   * - ``core_clk``
     - 1.125 GHz
     - top logic, SRAMs, read side of each lane buffer
   * - ``rx_clk0`` to ``rx_clk3``
     - 195.3125 MHz +/-100 ppm
     - lane N's ``rx_clk`` pin
   * - ``ring_clk``
     - 125 MHz
     - register ring and its shadow registers

All clocks are asynchronous to each other. In scan shift every clock runs at
100 MHz from its own pin and ``scan_en`` is 1.

Line format
-----------

Block bit order
~~~~~~~~~~~~~~~

``rx_dataN[131:0]`` carries two 66-bit line blocks in each ``rx_clk`` cycle.
Bit 0 is the first bit on the line and bit 131 the last. Block lock finds where
the blocks start, so a block may begin at any of the 66 bit positions. Within an
aligned block, bits 1:0 are the sync header (bit 0 first) and bits 65:2 the
payload. Payload byte i is block bits ``8i+9`` to ``8i+2``, least significant bit
first on the line. A header of 0 then 1 (``{b1,b0} = 2'b10``) marks a data
block, 1 then 0 (``2'b01``) a control block. 00 and 11 are invalid.

Scrambling
~~~~~~~~~~

The far end scrambles each lane on its own with the self-synchronizing
polynomial x^58 + x^39 + 1 over the payload bits in line order (IEEE Std 802.3,
clause 49.2.6). Sync headers are not scrambled. Alignment markers are inserted
after the scrambler, are not scrambled, and do not advance it. The descrambler
computes ``d[k] = s[k] ^ s[k-39] ^ s[k-58]`` over the line payload bits ``s``
of non-marker blocks only, so its state is held across each marker.

Alignment markers
~~~~~~~~~~~~~~~~~

Every ``AM_INTERVAL`` blocks each lane carries one alignment marker, a control
block (sync ``2'b01``) whose payload bytes 0 to 7 are
``M0 M1 M2 BIP3 M4 M5 M6 BIP7``. ``M4`` to ``M6`` are the complements of ``M0``
to ``M2`` and ``BIP7`` is the complement of ``BIP3``. The four logical lanes use
the 40GBASE-R markers of IEEE Std 802.3, clause 82.2.7:

.. list-table::
   :header-rows: 1

   * - Logical lane
     - M0 M1 M2
     - M4 M5 M6
   * - 0
     - 0x90 0x76 0x47
     - 0x6F 0x89 0xB8
   * - 1
     - 0xF0 0xC4 0xE6
     - 0x0F 0x3B 0x19
   * - 2
     - 0xC5 0x65 0x9B
     - 0x3A 0x9A 0x64
   * - 3
     - 0xA2 0x79 0x3D
     - 0x5D 0x86 0xC2

The far end sends all four markers in the same block period, so after deskew
they stand side by side. Stream block n travels on logical lane n mod 4. Marker
blocks take no place in the stream's numbering.

BIP3 is a bit-interleaved parity over the line bits of the lane, from and
including the previous marker up to but not including this one (clause
82.2.8). Bit i of BIP3 is the even parity of block bits ``j`` with ``j >= 2`` and
``(j - 2) mod 8 = i``, together with block bit 0 for i = 3 and block bit 1 for
i = 4.

Lane partition
--------------

The lane runs on ``rx_clk`` in five stages, then writes its lane buffer.

Input register
    ``rx_data`` is registered with no logic ahead of the flops.

Block lock
    A 66-position aligner selects 132 bits from the current and previous
    words. Lock follows clause 49.2.13: 64 valid headers in a row give lock,
    16 invalid headers within 64 lose it, and an invalid header while unlocked
    slips the aligner by one bit. Both blocks of a word are tested each cycle.

Marker lock and BIP-8
    Working on the aligned line blocks, ahead of the descrambler, the lane
    looks for any of the four marker patterns (``M0 M1 M2`` and ``M4 M5 M6``
    compared, BIP bytes ignored). Marker lock is set when a second marker of the
    same logical lane follows the first by exactly ``AM_INTERVAL`` blocks. Once
    locked, the block at each expected position is checked, and four bad
    markers in a row clear marker lock. The logical lane number of the locked
    pattern is reported. BIP3 is checked at each marker after the first, and a
    mismatch raises one BIP error event.

Descrambler
    Both blocks of a word are descrambled each cycle. Marker blocks pass
    through unchanged and leave the state as it was.

Decode
    Each block becomes a 68-bit lane block (64-bit payload and a 4-bit kind,
    below). A marker is of kind ``MARKER`` whatever its BIP.

Marker word alignment
    After marker lock, the lane delays its block stream by one block where the
    marker falls in the second half of a word, so that every marker is block 0
    of a lane word. The delay is chosen once at each marker lock.

Lane word and block kinds
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane word is 136 bits. Bits 67:0 hold the earlier block and bits 135:68 the
later. In each 68-bit lane block, bits 63:0 are the payload (byte i in bits
``8i+7`` to ``8i``, byte 0 first on the line) and bits 67:64 the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Line block
     - Payload
   * - ``DATA``
     - 0
     - data block
     - eight data bytes
   * - ``START0``
     - 1
     - control, type 0x78
     - as received (type byte, then preamble)
   * - ``START4``
     - 2
     - control, type 0x33 or 0x66
     - as received
   * - ``IDLE``
     - 3
     - control, type 0x1E
     - as received
   * - ``OSET``
     - 4
     - control, type 0x2D, 0x4B or 0x55
     - as received
   * - ``MARKER``
     - 5
     - alignment marker
     - as received
   * - ``ERROR``
     - 6
     - invalid sync header or unknown type
     - as received
   * - ``TERM0`` to ``TERM7``
     - 8 to 15
     - control, type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - the 0 to 7 data bytes moved to bytes 0 up, other bytes 0

Kind 7 is not used. A frame's first byte (the destination address) is byte 0
of the block after ``START0``, or byte 4 of the block after ``START4``. The
bytes between the start and the first address byte are the preamble and start
frame delimiter and are discarded. The decoder does not check the control
characters inside a control block.

Lane buffer
~~~~~~~~~~~

The lane buffer holds ``LANE_DEPTH`` lane words. It is written on ``rx_clk``
and read on ``core_clk``.

- Once the lane is out of reset and any flush has been acknowledged, the writer
  writes one word every ``rx_clk`` cycle, whatever the lock state. It never
  looks at the read pointer to decide whether to write.
- Both pointers count through a cyclic Gray sequence of length
  ``2 * LANE_DEPTH`` in which consecutive codes, the wrap included, differ in
  exactly one bit. Entry ``position mod LANE_DEPTH`` is addressed.
- Each pointer crosses to the other domain through two flops.
- Each entry has its own clock gate (ICGx1), enabled in the cycle in which the
  entry is written.
- The read side keeps the head word in an output register. ``lane_valid`` is 1
  when that register holds a word that has not been popped. ``lane_pop`` in a
  cycle with ``lane_valid`` consumes it. A pop without ``lane_valid`` is
  ignored.
- The read side computes the fill from the synchronized write pointer. A fill
  above ``LANE_DEPTH - 1`` is an overrun: one entry is kept as guard so that an
  entry that may be changing is never read. On an overrun the read side raises
  the buffer event, drops ``lane_valid`` and flushes.
- A flush steps the read pointer one code a cycle up to the synchronized write
  pointer, discarding the words. ``lane_valid`` is 0 and the flushing status
  bit is 1 while it runs.

Reset of the lane
~~~~~~~~~~~~~~~~~

``rx_rst_n`` is synchronized inside the lane (asserted at once, released on
the second ``rx_clk`` edge). The top's ``core_reset`` is already synchronous to
``core_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rx_rst_n`` alone
     - Block lock, marker lock, BIP state and descrambler clear. The write
       pointer is not forced. The writer stops writing and raises the
       lane-reset event. The read side, on seeing that event, flushes to the
       synchronized write pointer. The writer resumes once the synchronized
       read pointer equals its write pointer.
   * - ``core_reset`` alone
     - The read pointer is not forced. The read side flushes to the
       synchronized write pointer, with ``lane_valid`` at 0, and then runs.
   * - both (power-up)
     - Both pointers return to code 0 (below).

A flop ``ptr_reset_pending`` in the ``rx_clk`` domain, which is not scanned, is
cleared asynchronously while ``rx_rst_n`` and ``core_reset`` are both asserted.
While it is clear, the write pointer and the event toggles are held at code 0.
It is set through a first stage that is cleared with it, so it rises on the
second ``rx_clk`` edge after the clear ends, one edge after the pointer reset.
After a joint reset the rx side leaves reset at the later of the third edge
after the clear ends and the second edge after ``rx_rst_n`` rises. The read side is held in reset (read pointer at
code 0, ``lane_valid`` at 0) until it sees the flop set through a two-flop
synchronizer. A lane whose ``rx_clk`` is stopped at power-up therefore keeps its
read side in reset until the clock starts and resets the write pointer.

Lane rules in detail
~~~~~~~~~~~~~~~~~~~~

Gray sequence
    The pointers use the middle ``2 x LANE_DEPTH`` codes of the 5-bit reflected
    Gray code, each XORed with the first of them, so that position 0 is code 0
    and the wrap also changes one bit.

Fill and overrun
    The fill is the synchronized write position minus the read position, plus
    one for the head register. A fill of ``LANE_DEPTH`` or more is an overrun.
    It is computed one cycle ahead, so no word is ever loaded from the guard
    entry. ``lane_valid`` drops, the buffer event pulses and ``flushing`` rises
    on the same edge. A pop in the cycle of detection still takes the head
    word, which is valid.

Block lock
    Two headers are tested each cycle, so lock is lost after 16 or 17 invalid
    headers in 64. One test is skipped after each slip.

Marker lock
    The lane takes the first marker pattern it finds as a candidate and locks
    when the same lane's pattern follows exactly ``AM_INTERVAL`` blocks later.
    On a mismatch a marker in that word becomes the new candidate, otherwise
    the search starts again. While locked, the block at each expected
    position is taken as a marker even if its pattern is damaged, and four
    damaged markers in a row clear the lock. A block with an invalid sync
    header at that position counts as a damaged marker. Losing block lock clears marker
    lock. ``AM_INTERVAL`` must be even and at least 4.

Logical lane
    The lane number is taken from the candidate marker, so it is steady for at
    least half a marker period before marker lock, and it keeps its value after
    the lock is lost. An rx reset clears it to 0.

BIP
    The parity restarts at every expected marker position and at every
    candidate, and is checked only at a marker that matches its pattern,
    including the one that gives lock.

Decode
    A marker takes priority over the sync header. Blocks with an invalid header
    are still descrambled.

Word alignment
    The one-block delay is cleared by ``rx_rst_n``, chosen at each marker lock
    and kept after the lock is lost.

Resets and events
    ``ptr_reset_pending`` is set one ``rx_clk`` edge after the write pointer is
    reset, so the read side sees write position 0 before it sees the flag.
    Event toggles are cleared only by that joint pointer reset. The core side
    learns their level again during core reset and reports no event then, so
    an event that happens during core reset is not reported. After an rx reset
    the writer resumes when the synchronized read pointer equals its write
    pointer. During core reset the read side keeps stepping its pointer, and it
    runs only once the reset has ended and the pointers are equal, so
    ``lane_valid`` is 0 in the first cycle after core reset.

Status levels
    Bits 3:0 are registered once more after their synchronizer and read 0 while
    the read side is held in reset.

Clock gates
    Each lane has one ICGx1 for every buffer entry and one for the head
    register, whose enable is the load of a new head word. ``scan_en`` drives
    the test enable of every gate.

Lane status
~~~~~~~~~~~

``lane_status[7:0]`` is on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``block_lock``
     - level, synchronized
   * - 1
     - ``marker_lock``
     - level, synchronized
   * - 3:2
     - ``logical_lane``
     - the marker pattern's lane number, valid with ``marker_lock``
   * - 4
     - ``buffer_event``
     - one-cycle pulse at an overrun
   * - 5
     - ``bip_event``
     - one-cycle pulse for each BIP error
   * - 6
     - ``reset_event``
     - one-cycle pulse for each ``rx_rst_n`` assertion seen by the rx side
   * - 7
     - ``flushing``
     - level, the read side is flushing or held in reset

Events cross from ``rx_clk`` as toggles. A toggle is not cleared by the
sender's reset alone, so a reset never looks like an event.

Top level
---------

Inbound pipeline
~~~~~~~~~~~~~~~~

Deskew and merge
    Deskew starts once all four lanes report marker lock with four different
    logical lane numbers and none is flushing. The merge pops each lane until a
    marker is at its head, then pops all four together whenever all four have
    ``lane_valid``. One pop gives the group of eight consecutive stream blocks
    ``L0.b0 L1.b0 L2.b0 L3.b0 L0.b1 L1.b1 L2.b1 L3.b1`` in logical-lane order.
    The pop that carries the markers gives only the four blocks after them. The
    merge keeps those four and completes each later group with the next pop's
    first half, until the next marker pop restores the phase, so that the
    group register always holds eight consecutive stream blocks. The group
    register then leaves as four beats of two blocks.

    Deskew is dropped on any lane's buffer event, reset event, loss of marker
    lock, a marker missing where expected, or a lane pop that finds no marker
    while deskewing past ``LANE_DEPTH`` words. A frame that is open then is
    discarded and receives a bad FCS verdict. Its received part goes to
    ``host_`` with FCS bad. Deskew starts again from the
    next markers. A lane that is not popped while deskew is lost overruns and
    counts a buffer event each time, so the buffer event counters also count
    while deskew is lost.

    A marker missing where expected means that some but not all lane heads
    are markers at a four-lane pop. While seeking, once any lane has its marker
    at the head, every other lane may pop at most ``LANE_DEPTH`` more words.
    Every exit from seeking or running counts one deskew drop. The merge loads
    at most one group every four cycles.

    The merge decides a pop from the lane heads and registers it, so a lane
    sees ``lane_pop`` one cycle after the merge has taken its head word. In
    that cycle the lane still shows the old head, and the merge treats the
    lane as not valid. A seeking lane is therefore popped at most every other
    cycle, and a group after a marker pop comes one cycle later than the four
    cycle rate. The register splits the path from the four head registers to
    the read pointers, which is longer than one core cycle across the lane
    row.

Frame alignment
    Frames are found from ``START0`` and ``START4`` blocks and end at a
    ``TERM`` block. The stream is rotated in 32-bit steps so that each frame's
    byte 0 is byte 0 of a beat, and byte enables come from the terminate kind.
    A frame runs from the destination address to the last FCS byte. An
    ``ERROR``, ``IDLE``, ``OSET`` or start block inside a frame ends it as bad.

FCS check
    CRC-32 (IEEE Std 802.3, clause 3.2.9) over the frame, 128 bits a cycle,
    with the last beat's 1 to 16 bytes in a stage of its own. Every frame
    receives one verdict, good or bad, in frame order. A frame shorter than 64
    bytes or longer than 1518 bytes is bad.

Field extraction
    Works on the group register and the group before it. For every frame
    whose byte 59 falls in the current group, the fields below are taken in
    the cycle after the group is loaded, whatever the FCS. The frame's own FCS
    can follow up to one group later.

Venue message
~~~~~~~~~~~~~

A venue message is one Ethernet II frame of IPv4 and UDP. All fields are
big-endian. Offsets count from the frame's byte 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Required value
   * - 12
     - 2
     - EtherType
     - 0x0800
   * - 14
     - 1
     - IPv4 version and header length
     - 0x45
   * - 23
     - 1
     - IPv4 protocol
     - 17
   * - 26
     - 4
     - IPv4 source address
     - key bits 63:32
   * - 34
     - 2
     - UDP source port
     - key bits 31:16
   * - 36
     - 2
     - UDP destination port
     - key bits 15:0
   * - 42
     - 1
     - message type
     - see below
   * - 44
     - 4
     - message sequence number
     -
   * - 48
     - 8
     - order ID, or for type ``Q`` the requested order sequence number in
       bytes 48 to 51
     -
   * - 56
     - 4
     - reserved
     -
   * - 60
     - 4
     - FCS
     -

The session key ``{source address, source port, destination port}`` is
compared with the eight keys of the ring. A key of 0 matches nothing. A frame
that fails a required value or matches no key is not a venue message. It still
goes to the host.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Action
   * - ``A``
     - 0x41
     - acknowledgement: closes the order, record kind 0
   * - ``R``
     - 0x52
     - reject: closes the order, record kind 1
   * - ``E``
     - 0x45
     - execution report: closes the order, record kind 2
   * - ``Q``
     - 0x51
     - venue resend request: replays one order
   * - ``H``
     - 0x48
     - heartbeat: sequence only
   * - other
     -
     - sequence only

Every venue message carries a sequence number of its session and passes the
sequence check.

Order frame
~~~~~~~~~~~

Orders arrive on ``ord_`` as Ethernet II frames of IPv4 and UDP without FCS (the
TX MAC adds it), 64 to 128 bytes, four to eight beats. The frame's length must
equal 14 plus the IPv4 total length (offset 16).

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 30
     - 4
     - IPv4 destination address, key bits 63:32
   * - 34
     - 2
     - UDP source port, key bits 15:0
   * - 36
     - 2
     - UDP destination port, key bits 31:16
   * - 42
     - 1
     - message type (any)
   * - 44
     - 4
     - order sequence number of the session
   * - 48
     - 8
     - order ID

The outbound key ``{destination address, destination port, source port}`` is
the inbound key of the same session. An order whose key matches a session is
tracked: it is stamped, inserted into the in-flight table and copied into its
session's replay bank. An order that matches no session, or whose length is
wrong, is accepted and counted as untracked.

Time counter
~~~~~~~~~~~~

A 64-bit counter on ``core_clk`` is 0 after core reset and advances by one
each cycle, and by ``1 + trim`` in the cycle of a configuration apply
(``trim`` is the signed 16-bit time trim). An order's send time is the counter in the cycle that its
first beat is accepted. A message's arrival time is the counter in the cycle
that the merge pops the group that holds its byte 59. Latency is arrival time
minus send time, both taken to their low 48 bits, modulo 2^48.

Hash
~~~~

The bucket of an order ID ``id`` is the byte-wise fold
``x = id ^ seed``, ``bucket = x[7:0] ^ rotl1(x[15:8]) ^ rotl2(x[23:16]) ^ ... ^ rotl7(x[63:56])``,
where ``rotlK`` rotates a byte left by K bits and ``seed`` is the active 64-bit
hash seed.

In-flight table
~~~~~~~~~~~~~~~

Four ways, each one SRAM of 256 entries by 128 bits, addressed by bucket.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - order ID
   * - 111:64
     - send time, low 48 bits
   * - 114:112
     - session
   * - 119:115
     - replay slot (order sequence number mod 32)
   * - 126:120
     - 0
   * - 127
     - valid

Each SRAM has one port. A lookup reads all four ways of a bucket at cycle t,
compares and selects in cycle t+1 (the cycle after the SRAM clock edge), and
writes at most one way at t+2. Any write to the same bucket that is still in
flight is bypassed into the compare. A restore writes one way and reads none.

Insert
    An order's replay copy does not depend on its insert, so an order that a
    full bucket refuses can still be replayed. The insert chooses the lowest
    free way. A way is free if its valid bit is 0 and it is
    not held for a pending FCS verdict (below). If no way is free the insert
    is refused and counted. If the only ways that are not valid are held, the
    insert waits for the verdict.

Close
    An ``A``, ``R`` or ``E`` message looks up its order ID in the bucket of its
    hash. A hit needs the order ID and the session to match together. A hit
    clears that way and queues a latency record. No hit queues a miss record.
    The close does not wait for the FCS. The first of an order's ack, reject
    and execution reports closes it, and any later one is a miss.

Restore
    The cleared entry is kept in the record queue, with its bucket and way,
    until the message's verdict. A bad verdict writes it back and withdraws the record. The held way
    cannot be chosen by an insert until the verdict, or, after a bad verdict,
    until the restore has been written.

Second close of a held order
    A close also compares against the held entries of its bucket. If it finds
    the order held by an earlier close whose verdict is still open, it waits on
    that verdict: if the earlier message takes effect, the later close is a
    miss; if it does not, the held entry passes to the later close with no
    restore write, and the later close's own verdict decides it.

Close latency
    Counted from the pop of the group that holds the message's byte 59 (cycle
    0): group register (1), fields and hash (2), SRAM address (3), compare and
    select (4), write-back of the cleared way, the low half of the latency and
    the record queued (5). The high half of the latency is added when the
    record is released. A close waits at most one cycle for the port while
    closes are at least five cycles apart, so the count is at most 6. The
    limit is 10.

Port schedule
    The four ways share one address and do at most one operation a cycle. The
    operation is chosen in the cycle before the edge, from registers only, in
    this priority: the sweep write of all four ways, the result write of the
    lookup read two edges earlier (a close clears its way, an insert fills its
    free way; this slot is never given away), a close read, a restore write,
    and an insert read. An insert read starts only when no insert is in flight.
    A read sampled at edge t is compared in the next cycle, in which at most
    one write lands, and that write is bypassed into the compare. A way that
    the bypassed write clears counts as held. Record releases and restores
    wait while a close is in its compare or write-back cycle, so a restore
    never lands in a close's compare. No new close may arrive during another
    close's compare, which the merge's pacing of one group every four cycles
    ensures.

Table details
    An order is tracked only if its key matches a nonzero session key (the
    lowest session wins where two are equal) and 14 plus its IPv4 total length
    equals its length of 64 to 128 bytes. Inserts do not check for an order ID
    that is already open. Only bit 127 marks an entry valid, and a swept
    entry's other bits are undefined. A close clears its way by writing the
    order's own fields with bit 127 at 0, so that a later close of the same
    order still finds the held entry. Where several ways hit, a valid way wins
    over a held one, and otherwise the lowest wins. A close during a sweep does
    not read the table and gives a miss record. A sweep request drops
    ``ord_tready`` two cycles after it reaches the table, even inside a
    frame, and the sweep starts once ``ord_tready`` is 0 and no lookup is
    pending. Inserts still queued then are dropped, and the frame in progress is
    counted as untracked. A sweep written while a sweep is busy, the one
    after core reset included, is ignored.

Message verdict
~~~~~~~~~~~~~~~

Each venue message is held in order until its frame's FCS verdict. Its verdict
is then taken by the sequence check:

- bad FCS: the message has no effect. Its close is restored and its record
  withdrawn, and the sequence state, resend requests and replays are
  unchanged.
- good FCS and accepted by the sequence check: it takes effect. Its record is
  released, and a ``Q`` starts a replay.
- good FCS and not accepted (duplicate or beyond the window): as for a bad FCS,
  and counted.

A discarded partial frame (deskew lost) receives a bad verdict, so every
message receives exactly one verdict.

Sequence check
~~~~~~~~~~~~~~

Each session keeps ``base``, the lowest sequence number not yet received, and a
``SEQ_WINDOW``-bit bitmap of received numbers ``base`` to
``base + SEQ_WINDOW - 1``. A message with sequence number s is:

- a duplicate if ``s < base`` or its bit is set: counted, not accepted;
- beyond the window if ``s >= base + SEQ_WINDOW``: counted, not accepted, and
  the highest such number is kept as the session's overflow mark;
- otherwise accepted: its bit is set, then ``base`` advances past every set
  bit at the bottom of the window.

Comparisons are modulo 2^32, with the window relative to ``base``. A number s
is below ``base`` when (s - ``base``) mod 2^32 is 2^31 or more.

A session has a gap while some message above ``base`` has been received, or
while its overflow mark is at or above ``base``. The mark is cleared once
``base`` passes it. The open range is ``base`` up to the number before the
lowest set bit, or ``base + SEQ_WINDOW - 1`` if no bit is set. One resend
request for the open range is raised when a gap opens, again when ``base``
advances and a gap remains, and again every ``RESEND_TIMEOUT`` cycles while the
gap stays. A request that is raised while the session's previous one still
waits for ``rsd_`` replaces it with the current range, and a waiting request is
withdrawn if the gap closes before it is sent. Writing a session key clears that session's state to
``base = 1`` with an empty bitmap and no gap.

Replay
~~~~~~

Each session has one replay bank of 256 beats, 32 slots of 8 beats. An order
with sequence number q is written to slot ``q mod 32``, beat by beat. An order
whose IPv4 total length is outside 50 to 114 is not written, and its slot keeps
what it held. Its frame
length comes back from the stored IPv4 total length. Beats are written before
the frame's length is known. If the frame turns out untracked, beat 2 of the
slot is written again with a sequence number whose low five bits are the slot
number XOR 1, so that no request can match the slot.

An accepted ``Q`` message asks for one order sequence number r. The replay
engine reads slot ``r mod 32`` whole (all eight beats) into a one-frame buffer,
using cycles in which the ingest does not write that bank. If the ingest wrote
the slot, or held it open between a frame's first and last beat, at any time
from the first read to the last, or the stored sequence number is not r, or the
stored total length is outside 50 to 114, the order is no longer available: a
one-beat notice is sent instead and counted. Otherwise the buffered frame is
sent. Requests wait in a queue of four besides the one that the engine
serves. A request that finds
the queue full is dropped and counted.

Outbound streams
~~~~~~~~~~~~~~~~

``rsd_`` carries resend requests, replayed orders and unavailable notices. A
packet is never interleaved with another. At a packet boundary a waiting
resend request goes first. The replay engine serves the venue's requests one
at a time in their order, and each gives either the replayed order or a
notice, so notices and replays leave in the order of their requests.

``host_`` carries received frames and latency records. A record goes out only at
a packet boundary, ahead of the next frame. Every frame and record waits in its
own queue after the table: the frame queue holds 16 beats and the record queue
8 records. When a queue is full the new frame or record is dropped and
counted, and the receive path never stalls. A frame of no bytes makes no host
packet. It counts as an FCS error and not as a dropped frame. A frame is admitted at its first
beat only if at least 6 entries are free, which is room for a minimum frame
and its trailer, and fewer than 8 frames hold a trailer entry. An admitted frame always keeps one entry for its trailer.
Data beats that find no other entry free are dropped, and the trailer then
says that the frame was truncated.

Both outbound streams end in a two-entry register slice. ``host_tready`` and
``rsd_tready`` drive only the slice's enables.

Register ring
~~~~~~~~~~~~~

The ring carries 16 bits and a valid flag on ``ring_clk``, through every node
of a daisy chain. See :doc:`interface` for the packet and register map.
Writes land in ring-side shadow registers. An apply command copies the keys,
the pending seed and the trim into the core's working configuration through a
toggle handshake. The working seed becomes active at the next table sweep. A
snapshot command copies the core's counters into held registers that the ring
reads.

The held registers change only in the cycle in which the core takes a
snapshot, and the ring node reads them only while no snapshot is busy, so
they are held data on the ring side. Core reset does not clear them, because
the ring may be reading them then. It clears a valid mark instead, which a
snapshot sets again, and the ring node reads the held registers as 0 while
the mark is clear. The mark is a level, so even the shortest core reset is
seen.

A ring reset waits for an apply in flight to complete before it clears the
shadows and the written-key flags, also when the reset ends first, so that
the core never copies a shadow that is being cleared. A reset of ring and core
together loses an apply that waits for the end of the core reset. A write that lands in
the cycle of that clear is lost, as is one written while an apply is busy. A
key write that lands in the cycle in which an apply completes marks its
session for the next apply.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - Deskew, frame, FCS, field and sequence state, queues, output slices and
       counters clear. Every session's sequence state clears to base 1 with an
       empty bitmap and no gap, as after a key write. The working configuration returns to its defaults. The
       table sweep writes every entry of every way invalid (256 cycles) and
       loads the active seed, and ``ord_tready`` is 0 until it ends. Each lane
       flushes its read side.
   * - ``rx_rst_nN``
     - Lane N loses lock and flushes as above. The top drops deskew, discards
       the open frame with a bad verdict, counts one lane-reset event and
       deskews again once lane N relocks.
   * - ``ring_rst_n``
     - The ring interface and the shadows return to defaults. The core keeps
       its working configuration and counters. No apply or snapshot is
       seen.

``core_rst_n`` is synchronized once in the top, and the synchronous reset
``core_reset`` is distributed through registers so that every ``core_clk``
register, lanes included, leaves reset in the same cycle. No port accepts a
transfer while the logic behind it is in reset: ``ord_tready``, ``host_tvalid``
and ``rsd_tvalid`` are 0 during core reset, and the ring node passes words
unchanged only once it is out of ring reset.

Physical targets
----------------

These targets were fixed at RTL freeze and stand in the sign-off limits of
each level. :doc:`sizing` derives them.

.. list-table::
   :header-rows: 1

   * - Target
     - ``sgr_lane``
     - ``sgr_top``
   * - Planned cells
     - about 10,500 (``LANE_DEPTH`` 14)
     - about 55,000 of its own logic
   * - ``cells`` setting of the size check
     - 21,000
     - 110,000
   * - Die
     - 50.6 x 84.5 um
     - 270 x 296 um
   * - Die area (``die_area_um2``)
     - 4,300 um2 at most
     - 79,920 um2 at most
   * - Share of the 3% static IR drop of each rail
     - 0.5%
     - 2.5%

The layout checks (``make lane-layout-check``, ``make top-layout-check``)
hold the width and the height of each die. The lane's count includes none of
the top's cells, and the top's counts none of the lanes' or the SRAMs'.
