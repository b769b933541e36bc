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
     - frame length in bytes, FCS included, as received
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
63:48 down to 15:0. Words between packets have ``valid`` 0.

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
with the hop count one less. A packet with ``done`` 1 passes unchanged. During
ring reset ``ring_out_valid`` is 0.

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
     - bits 15:0, signed, added once at each apply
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
       untracked orders, ``[63:48]`` restores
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
Registers 0x10 to 0x1F read the held copy made by the last snapshot. A
snapshot or apply written while the previous one is busy is ignored.
Registers 0x10 to 0x1F and ``STATUS`` bits 12:8 read 0 while a snapshot is
busy and in the cycle after, and from core reset until the next snapshot
completes, because the ring node reads the held copy only while it cannot
change. A ring reset alone keeps the copy readable. Key, seed and trim
writes are ignored while an apply is busy.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - insert and close on one bucket, in one cycle or on consecutive cycles
     - The close takes the port first. Each lookup sees the other's write
       through the bypass, so the insert never takes a way that the close
       frees in the same pass, and the close finds an order inserted one cycle
       earlier.
   * - insert into a bucket whose cleared way awaits its verdict
     - The held way is not free. The insert takes another free way, or waits for
       the verdict if the held way is the only one.
   * - restore after a bad FCS, against inserts and closes
     - The restore writes the held way back to its bucket at its next free port
       cycle, ahead of any insert. A table sweep drops pending restores.
   * - replay read and order write on one bank
     - The order write takes the port. The replay reads in other cycles. A write
       to the slot under read makes the replay an unavailable notice.
   * - ring write against the use of a key or the seed
     - Ring writes change only the shadows. The working keys change at apply,
       in one cycle; a message whose fields are taken in that cycle or later
       uses the new keys. A key that changes clears its session's sequence
       state in that cycle, after any verdict taken in the same cycle. The seed
       is used from the next sweep.
   * - records and frames against host back-pressure
     - Closes commit at their fixed cycle. Records and frames wait in their
       queues and are dropped and counted when a queue is full. A record goes
       out only between frames.
   * - resend requests against replays on ``rsd_``
     - Whole packets only. Requests first, then notices, then replays.
   * - core reset alone
     - See :doc:`spec`, Resets. After it ends, ``ord_tready`` stays 0 for the
       256-cycle sweep; ``host_`` and ``rsd_`` start empty.
   * - one rx lane's reset alone
     - Other lanes keep running. The top drops deskew and resumes once the lane
       relocks. Frames of that period are lost; their orders stay open.
   * - ring reset alone
     - The working configuration and the counters in the core are unchanged.
       The first packet after the reset is served normally.
