Interface
=========

This page gives every port and register of ``sgr_top`` and ``sgr_lane``, the
packet formats on the streams, and the outcome wherever two requests meet on
one address or resource. Behaviour is in :doc:`spec`.

Top ports
---------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries 4 fF.
Every port is registered on the block's side with no logic between pin and
register, except ``host_tready`` and ``rsd_tready``, which drive only the
enables of their two-entry output slices.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (func)
   * - ``core_clk``
     - in
     - 1
     -
     - west
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low
     - west
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     -
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous, active low
     - west
     -
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - ``ring_clk``
     - west
     - 3.2 ns
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - ``ring_clk``
     - west
     - 3.2 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1 each
     -
     - south
     -
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1 each
     - asynchronous, active low
     - south
     -
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 132 each
     - ``rx_clkN``
     - south
     - 2.3 ns max, 0.4 ns min, from the clock pin
   * - ``ord_tdata``, ``ord_tkeep``, ``ord_tlast``, ``ord_tvalid``
     - in
     - 128, 16, 1, 1
     - ``core_clk``
     - east
     - 0.4 ns
   * - ``ord_tready``
     - out
     - 1
     - ``core_clk``
     - east
     - 0.4 ns
   * - ``rsd_tdata``, ``rsd_tkeep``, ``rsd_tlast``, ``rsd_tvalid``
     - out
     - 128, 16, 1, 1
     - ``core_clk``
     - east
     - 0.4 ns
   * - ``rsd_tready``
     - in
     - 1
     - ``core_clk``
     - east
     - 0.4 ns
   * - ``host_tdata``, ``host_tkeep``, ``host_tuser``, ``host_tlast``, ``host_tvalid``
     - out
     - 128, 16, 1, 1, 1
     - ``core_clk``
     - north
     - 0.49 ns
   * - ``host_tready``
     - in
     - 1
     - ``core_clk``
     - north
     - 0.49 ns
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - west
     - 3.0 ns in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - shift clocks
     - west
     - 3.0 ns in shift

Scan chains 4 to 0 are the top's own. Chains ``5 + 3N`` to ``7 + 3N`` pass
through lane N's ``scan_in[2:0]`` and ``scan_out[2:0]``. In the RTL the top's
own ``scan_out`` bits are 0 and the chains are stitched after placement.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``rx_clk``
     - in
     - 1
     -
     - south
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous, active low
     - south
   * - ``rx_data``
     - in
     - 132
     - ``rx_clk``
     - south
   * - ``core_clk``
     - in
     - 1
     -
     - north
   * - ``core_reset``
     - in
     - 1
     - ``core_clk``, active high
     - north
   * - ``lane_word``
     - out
     - 136
     - ``core_clk``
     - north
   * - ``lane_valid``
     - out
     - 1
     - ``core_clk``
     - north
   * - ``lane_pop``
     - in
     - 1
     - ``core_clk``
     - north
   * - ``lane_status``
     - out
     - 8
     - ``core_clk``
     - north
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - north
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - shift clocks
     - north

Chains 0 and 1 are on ``rx_clk`` and chain 2 on ``core_clk``. The lane word
and status bits are given in :doc:`spec`.

Streams
-------

All three streams are AXI4-Stream. Byte i of a beat is ``tdata[8i+7:8i]`` and
``tkeep[i]`` marks it valid. Byte enables are contiguous from byte 0. A
transfer happens in a cycle with ``tvalid`` and ``tready`` both 1. Once
``tvalid`` is 1 the beat is held until it is taken.

Orders in (``ord_``)
~~~~~~~~~~~~~~~~~~~~

One order frame a packet, four to eight beats, frame byte 16k+i in beat k
byte i. ``ord_tready`` is 0 during core reset and the table sweep, while the
insert queue or the replay write queue is full, and while an insert waits for a
held way.

Resends out (``rsd_``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Packet
     - Beats
     - Content
   * - resend request
     - 1
     - ``tdata[31:0]`` first missing sequence number, ``[63:32]`` last,
       ``[66:64]`` session, ``[127:120]`` 0x47, other bits 0; ``tkeep`` all ones
   * - unavailable notice
     - 1
     - ``tdata[31:0]`` requested order sequence number, ``[66:64]`` session,
       ``[127:120]`` 0x55, other bits 0; ``tkeep`` all ones
   * - replayed order
     - 4 to 8
     - the stored order frame, as it arrived on ``ord_``

An order frame has at least four beats, so a one-beat packet is always a
request or a notice.

Host out (``host_``)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Packet
     - ``tuser``
     - Beats
     - Content
   * - received frame
     - 0
     - data beats, then one trailer
     - frame bytes from the destination address to the last FCS byte, then the
       trailer
   * - latency record
     - 1
     - 1
     - see below

Trailer beat (``tkeep`` all ones, ``tlast`` 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - arrival time: the time counter at the pop of the group that holds the
       frame's byte 0
   * - 79:64
     - frame length in bytes, FCS included, as received, saturating at
       65535
   * - 80
     - FCS good
   * - 81
     - truncated: data beats were dropped because the frame queue was full
   * - 82
     - venue message (fields valid and session matched)
   * - 85:83
     - session
   * - 127:86
     - 0

Latency record (``tkeep`` all ones, ``tlast`` 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - order ID from the message
   * - 111:64
     - latency in core cycles (0 for a miss)
   * - 114:112
     - session
   * - 116:115
     - kind: 0 ack, 1 reject, 2 execution report
   * - 117
     - miss: no open order had this ID in this session
   * - 123:118
     - close count: core cycles from the pop of the group that completed the
       message to the record being queued
   * - 127:124
     - 0

Register ring
-------------

The ring carries ``ring_in_data[15:0]`` with ``ring_in_valid``. A packet is five
consecutive valid words: a header, then the 64-bit register value from bits
63:48 down to 15:0. Words between packets have ``valid`` 0, and packets may
also follow each other with no word between them.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15
     - 1 write, 0 read
   * - 14
     - done, set by the node that served the packet
   * - 13:8
     - hop count
   * - 7:0
     - register address

A node passes every word to ``ring_out_`` four ``ring_clk`` cycles later: the
input port register, a second input stage, the node register and the output
port register. A
packet with ``done`` 0 and hop count 0 is for this node: a write loads the
register, a read replaces the four data words with the register's value, and
the node sets ``done``. A packet with ``done`` 0 and a hop count above 0 leaves
with the hop count one less. A packet with ``done`` 1 passes unchanged.
``ring_out_valid`` is 0 from the first ``ring_clk`` edge after ``ring_rst_n``
falls until the reset ends.

Register map
~~~~~~~~~~~~

Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 to 0x07
     - ``SESSION_KEY0`` to ``7``
     - RW
     - 0
     - session key; 0 disables the session
   * - 0x08
     - ``HASH_SEED``
     - RW
     - 0
     - 64-bit seed
   * - 0x09
     - ``TIME_TRIM``
     - RW
     - 0
     - bits 15:0, signed, added once at each apply. Bits 63:16 are not
       stored and read 0.
   * - 0x0A
     - ``CONTROL``
     - W
     -
     - bit 0 apply, bit 1 table sweep, bit 2 counter snapshot; reads 0
   * - 0x0B
     - ``STATUS``
     - R
     -
     - bit 0 apply busy, bit 1 sweep busy, bit 2 snapshot busy, bits 11:8
       lanes with marker lock, bit 12 deskewed (as of the last snapshot for
       bits 11:8 and 12)
   * - 0x10 to 0x13
     - ``LANE_COUNT0`` to ``3``
     - R
     - 0
     - ``[15:0]`` BIP errors, ``[31:16]`` buffer events, ``[47:32]`` lane resets,
       ``[63:48]`` marker lock losses
   * - 0x14
     - ``TABLE_COUNT``
     - R
     - 0
     - ``[15:0]`` inserts refused, ``[31:16]`` miss records, ``[47:32]``
       untracked orders, ``[63:48]`` restores (restore writes, so a held
       entry that passes to a later close is not counted)
   * - 0x15
     - ``STREAM_COUNT``
     - R
     - 0
     - ``[15:0]`` frames dropped, ``[31:16]`` records dropped, ``[47:32]`` FCS
       errors, ``[63:48]`` deskew drops
   * - 0x16
     - ``REPLAY_COUNT``
     - R
     - 0
     - ``[15:0]`` replays sent, ``[31:16]`` unavailable notices, ``[47:32]``
       replay requests dropped, ``[63:48]`` resend requests sent
   * - 0x18 to 0x1F
     - ``SESSION_STAT0`` to ``7``
     - R
     - 0
     - ``[31:0]`` base, ``[47:32]`` duplicates, ``[63:48]`` messages beyond the
       window

Counters count in the core, saturate at 0xFFFF, and are cleared by core reset.
The miss counter counts miss records when they are released, so a withdrawn
miss is not counted. ``LANE_COUNTn`` belongs to the physical lane ``u_laneN``.
Marker lock losses count falling edges of marker lock.
Registers 0x10 to 0x1F read the held copy made by the last snapshot. An
apply, sweep or snapshot written while one of its kind is busy is ignored.
Registers 0x10 to 0x1F and ``STATUS`` bits 12:8 read 0 while a snapshot is
busy and in the cycle after, and from core reset until the next snapshot
completes, because the ring node reads the held copy only while it cannot
change. A ring reset alone keeps the copy readable. Key, seed and trim
writes are ignored while an apply is busy.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one
address, register or resource, and say so where the order is free. The last
column names the RTL module that decides it.

Lane buffer
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Module
   * - ``lane_pop`` and the load of the next word, in one cycle
     - The head register takes the next word at the same edge, and
       ``lane_valid`` stays 1. A pop without ``lane_valid`` is ignored.
     - ``sgr_lane_read``
   * - ``lane_pop`` in the cycle in which an overrun is seen
     - The pop takes the head word, which is valid. ``lane_valid`` falls at
       that edge and the flush starts.
     - ``sgr_lane_read``
   * - overrun and an rx reset event together
     - Both start a flush. The buffer event pulses only for the overrun.
       During ``core_reset`` neither raises an event.
     - ``sgr_lane_read``
   * - writer and reader on one entry
     - Cannot happen. The writer writes one entry every ``rx_clk`` cycle and
       never waits for the reader. The reader never loads an entry within
       ``LANE_DEPTH - 1`` of the synchronized write position and calls an
       overrun instead.
     - ``sgr_lane_read``
   * - pops of the four lanes in one cycle
     - Each lane has its own buffer and pop, so nothing is shared. While
       seeking, each lane pops alone when its head is not a marker. While
       merging, all four pop together or none does.
     - ``sgr_merge``

In-flight table and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each way is a single-port SRAM that does one operation a cycle, chosen in
this order: the sweep write, the result write of a lookup, a close read, a
restore write and an insert read. A read and a write to one address in one
cycle therefore never happen. The one write that can land in a lookup's
compare cycle is bypassed into the compare.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Module
   * - insert and close on one bucket, in one cycle or on consecutive cycles
     - The close takes the port first. Each lookup sees the other's write
       through the bypass, so the insert never takes a way that the close
       frees in the same pass, and the close finds an order inserted one cycle
       earlier.
     - ``sgr_inflight``
   * - an order and an ack for the same order ID in the same cycle
     - The ack misses. An order's insert is queued only after its last beat,
       and a close finds the order only if the insert read its bucket at least
       one cycle before the close read it. The ack gives a miss record, and the
       order is inserted after it and stays open until a later close or a
       sweep.
     - ``sgr_ingest``, ``sgr_inflight``
   * - insert into a bucket whose cleared way awaits its verdict
     - The held way is not free. The insert takes another free way, or waits for
       the verdict if the held way is the only one.
     - ``sgr_inflight``
   * - two closes of one order, the first still awaiting its verdict
     - The second close waits on the first one's verdict. If the first takes
       effect, the second is a miss. If not, the held entry passes to the
       second close with no restore write.
     - ``sgr_record_queue``
   * - restore after a bad FCS, against inserts and closes
     - The restore writes the held way back to its bucket at its next free port
       cycle, ahead of any insert. It waits while a close is in its compare or
       write-back cycle, so it never lands in a close's compare. A table sweep
       drops pending restores.
     - ``sgr_record_queue``, ``sgr_inflight``
   * - a verdict and a new message in one cycle
     - Both are taken. Records are released in message order, each once its
       own verdict is known.
     - ``sgr_record_queue``
   * - close during a sweep
     - The close does not read the table and gives a miss record.
     - ``sgr_inflight``
   * - sweep request against lookups and orders
     - ``ord_tready`` falls two cycles after the request reaches the table.
       The sweep starts once ``ord_tready`` is 0, no lookup is in flight and no
       result write is due. Inserts still queued then are dropped, and the
       order frame in progress is counted as untracked.
     - ``sgr_inflight``, ``sgr_ingest``

Replay and ``rsd_``
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Module
   * - replay read and order write on one bank
     - The order write takes the port. The replay reads in other cycles. A write
       to the slot under read, or the slot held open by a frame between its
       first and last beats, makes the replay an unavailable notice.
     - ``sgr_replay``
   * - replay request and a full request queue
     - The request is dropped and counted, also in a cycle in which the engine
       takes a request from the queue.
     - ``sgr_replay``
   * - resend requests against replays and notices on ``rsd_``
     - Whole packets only. At a packet boundary a waiting resend request goes
       first. The replay engine serves the venue's requests in their order,
       each as a replayed order or a notice.
     - ``sgr_rsd_out``, ``sgr_replay``
   * - resend requests of several sessions
     - One request is held at a time, and the lowest session with a gap goes
       next.
     - ``sgr_seqcheck``
   * - a new gap range for a session whose request still waits
     - The waiting request is replaced with the new range. If ``rsd_`` takes
       the old request in that cycle, the new range follows as a request of
       its own. A waiting request is withdrawn if the gap closes. Requests
       already taken into the ``rsd_`` output slice leave in the order raised
       and are sent even if their gap has closed or moved since. Withdrawal
       and replacement apply only to the request still held.
     - ``sgr_seqcheck``

Host output
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Module
   * - records and frames against host back-pressure
     - Closes commit at their fixed cycle. Records and frames wait in their
       queues and are dropped and counted when a queue is full. A record goes
       out only between frames, ahead of the next frame's first beat.
     - ``sgr_host_out``
   * - a record arriving at a full record queue
     - The record is dropped and counted, also in a cycle in which a record
       leaves.
     - ``sgr_host_out``

Ring and configuration
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Module
   * - ring write against the use of a key or the seed
     - Ring writes change only the shadows. The working keys change at apply,
       in one cycle. A message whose fields are taken in that cycle or later
       uses the new keys, and an order is matched with the keys in force at
       its third beat. The seed is used from the next sweep, so an apply
       during a sweep reaches the table at the sweep after.
     - ``sgr_config``, ``sgr_fields``, ``sgr_ingest``
   * - key, seed or trim write while an apply is busy
     - The write is lost. Reads return the shadow, the value last written.
     - ``sgr_ring_node``
   * - key write in the cycle in which an apply completes
     - The write lands and marks its session for the next apply.
     - ``sgr_ring_node``
   * - write in the cycle of a ring reset's clear
     - The write is lost.
     - ``sgr_ring_node``
   * - apply, sweep or snapshot written while one of its kind is busy
     - That bit is ignored, and the other bits of the same write act. A sweep
       is busy also during the sweep after core reset.
     - ``sgr_ring_node``
   * - apply, sweep or snapshot during core reset
     - It waits until core reset ends, and ``STATUS`` shows it busy until
       then. A sweep written then runs after the sweep that follows the
       reset.
     - ``sgr_config``
   * - key change against the sequence check of its session
     - A message of that session whose fields were taken before the apply
       cycle was matched with the old key. Whether it still waits for its FCS
       verdict or is under check, it is checked as usual and keeps its
       verdict, but its write to the session state is dropped. A message
       whose check reads the session after the change is checked against the
       cleared session: it is accepted if its number is 1 to 32, and
       otherwise counted in the session's duplicates (number 0, or more than
       2^31) or messages beyond the window. The session starts again at base
       1 with an empty bitmap and no gap, and a resend request of that session
       that still waits is withdrawn.
     - ``sgr_seqcheck``
   * - counter event in the cycle of a snapshot
     - The held copy has the count before that event. The next snapshot
       includes it. Core reset in the same cycle as an event clears the
       counter.
     - ``sgr_config``
   * - snapshot during a sweep
     - The two are independent. The snapshot copies the counters and the
       session bases in its cycle, and the sweep goes on.
     - ``sgr_config``
   * - ring read of the held copy while a snapshot is busy
     - Registers 0x10 to 0x1F and ``STATUS`` bits 12:8 read 0.
     - ``sgr_ring_node``

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
     - Module
   * - core reset alone
     - See :doc:`spec`, Resets. After it ends, ``ord_tready`` stays 0 for the
       256-cycle sweep; ``host_`` and ``rsd_`` start empty.
     - ``sgr_core_reset``, ``sgr_inflight``
   * - one rx lane's reset alone
     - Other lanes keep running. The top drops deskew and resumes once the lane
       relocks. Frames of that period are lost; their orders stay open.
     - ``sgr_lane_reset``, ``sgr_merge``
   * - ring reset alone
     - The working configuration and the counters in the core are unchanged.
       The first packet after the reset is served normally.
     - ``sgr_ring_node``
