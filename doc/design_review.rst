Design review
=============

The plan was reviewed before any design work against the requirements, by
working concrete cases through it. A second review of the plan added cases 12
to 17. Cases 18 to 21 held for the RTL and were found at the first full
sign-off of the top (top_route_04) and in the crossings it listed. Cases 22
to 25 came with the outlines and IR shares fixed at RTL freeze and the top's
misses in top_route_09, and were removed by changes to the floorplan, the
grid and the layout checks. Cases 26 to 28 came from the top's later runs
(top_route_10 to 12) and were removed by changes to the pins and the timing
ECO. Cases 29 to 32 came from top_route_13 and 14 and were met by changes to
the timing ECO; the last column says what the latest run shows of each, and
what it leaves open. Each other finding
below was removed by a change to the plan, the specification, the RTL or the
layout. The last column names the test or run that covers
it. Bench runs are ``make bench`` runs (``+test=NAME``) of the sign-off
testbench, unit tests are ``make lane-test``, ``make order-test`` and
``make top-rtl-test``, and the models are ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A message whose last block is 8j+7 reached the beat pipeline at cycle 4,
       so its write-back came at cycle 10 and its record at 11, and waiting for
       an FCS in the next group pushed the close to 12.
     - critical
     - Fields are taken from the whole group register, and the close commits
       and queues its record at edge 5 whatever the message's position. The
       close does not wait for the FCS; the record queue keeps the cleared
       entry until the verdict and restores it after a bad one.
     - ``close_latency_cycles`` in every bench run (limit 10); bench
       ``workload`` with byte 59 in each of the eight block positions; unit test
       ``inbound`` (byte 59 at every block position)
   * - 2
     - With the descrambler ahead of marker lock, no marker pattern matched, so
       marker lock never asserted; matching before it alone would corrupt the
       block after each marker and break BIP-8.
     - critical
     - Block lock, then marker lock and BIP-8 on the line bits, then a
       descrambler that skips markers and holds its state, then decode.
     - lane unit test (frames across markers, one BIP error counted once);
       bench ``workload`` (a 400-byte frame across a marker with a clean FCS)
       and ``function`` (BIP error counted once)
   * - 3
     - A writer that checked fullness against the returned read pointer saw it
       two to three cycles late and dropped deskew at 41 ns of skew before any
       drift; nothing re-centred the buffers.
     - critical
     - Writes are unconditional; the read side detects overrun from the
       synchronized write pointer with one guard entry; four reserved entries
       are derived in :doc:`sizing`.
     - ``make short-marker-test`` (skew at the tolerance, lanes at distinct
       offsets, 20 us); ``make overrun-test`` (40 us, overrun counted and deskew
       regained)
   * - 4
     - A lost message either made the retransmission a duplicate or made every
       later message raise a new resend request.
     - major
     - A received bitmap over a window from the lowest missing number, one
       outstanding request a session, repeated on timeout.
     - protocol model; unit test ``seqcheck``; bench ``sequence`` (one lost,
       two gaps filled out of order, a lost fill, beyond the window)
   * - 5
     - Sequence numbers s and s+64 shared a replay slot, and a request for s
       replayed s+64.
     - major
     - Slots sized for the longest order (32 a bank); the replay compares the
       stored sequence number and reports an unavailable order.
     - protocol model; unit test ``order_path``; bench ``sequence`` (inside and
       older than the depth)
   * - 6
     - A one-sided reset forced a Gray pointer through several bits at once, and
       stale words were offered again after a core reset.
     - major
     - Pointers reset only after a joint reset; one-sided resets flush by
       stepping the read pointer.
     - lane unit test (rx reset and core reset alone, no stale word); bench
       ``resets`` (each reset alone with an access in the first cycle after it)
   * - 7
     - A ring reset alone looked like an apply; a new seed stranded open orders;
       a new key kept the old session's sequence state.
     - major
     - Toggles survive one-sided resets; the seed takes effect at the next
       sweep; a key write clears its session.
     - unit test ``ring``; bench ``resets`` (ring reset alone) and ``function``
       (seed with entries valid, key change then sequence 1)
   * - 8
     - Host back-pressure for 1 us filled the record queue, stopped the close
       pipeline and the merge, and every lane overran.
     - major
     - Closes commit at their fixed cycle; records and frames queue after the
       table and are dropped and counted when full.
     - unit test ``host``; bench ``sequence`` (host and rsd back-pressure: no
       lane overrun, drops equal the counters, every entry closed)
   * - 9
     - A registered tready allowed one beat every two cycles, below the 79% that
       line-rate minimum frames need.
     - major
     - Each tready drives only the enables of a two-entry output slice.
     - bench ``workload`` (no drops at line rate) and the stream checks under
       random tready in ``sequence``; constraint of the tready paths in
       ``constraints/sgr_top.func.sdc``
   * - 10
     - M6 and M8 are both horizontal, so without M7 the grid could not reach the
       lanes' M6 pins or the SRAMs.
     - major
     - M7 straps between the reserved stripes, with the via pitch that the deck
       needs.
     - the top's floorplan and grid (``make top-place``, runs/) and
       ``scripts/check_floorplan`` (M7 reservation)
   * - 11
     - 50 ps of SRAM hold at every corner needed two to seven hold cells for
       each of 1,656 SRAM inputs.
     - major
     - SRAM clock pins on the register tree beside the registers that drive
       them; about two hold cells an input budgeted.
     - ``make top-sram-hold`` on the placed top (``runs/top_sram_hold_01.rst``:
       every SRAM input meets hold with ideal clocks, by 8 ps at the worst);
       after the tree of run top_route_01 the top's hold repair took 2,870
       cells in all, and the in-flight SRAMs' write data inputs were its last
       endpoints (``runs/top_route_01.rst``). In run top_route_02 each SRAM
       clock pin has a buffer of its own beside its nearest register leaf;
       the tree's repair took 2,114 hold cells and stopped at replay bank 6's
       write data (-58.4 ps, its clock 88 ps after the launching register at
       FF), and ``flow/scripts/hold_fix.tcl`` added 895 more
       (``runs/top_route_02.rst``). In run top_route_03, built again from
       an empty work area, the tree's repair took 6,234 hold cells and the
       hold fix 939, and the hold fix after global routing 1,443 more
       (``runs/top_route_03.rst``). In run top_route_04 the counts were
       6,275, 937 and 1,835, and ``make clock-report`` on the routed top
       puts each SRAM clock pin 12.2 ps early to 65.6 ps late against the
       registers that drive its inputs (``runs/top_route_04.rst``)
   * - 12
     - A bad-FCS restore wrote order A back over order B, which an insert had
       put into A's cleared way through the bypass.
     - critical
     - The cleared way is held out of free-way selection, bypass included,
       until its verdict and, after a bad one, until the restore is written;
       an insert waits if the held way is the only one.
     - pipeline model; unit test ``order_path`` (held way); bench ``function``
       (held way, held way in a full bucket)
   * - 13
     - A replay read slot N while order N+32 was written into it, and a frame
       spliced from two orders reached the exchange.
     - critical
     - The slot is read whole into a one-frame buffer, and any write to the
       slot during the read, or a frame still open in it, gives an unavailable
       notice.
     - protocol model; unit test ``order_path`` (overwrite during the read);
       bench ``sequence`` (overwritten during the read)
   * - 14
     - A frame with a bad FCS advanced the sequence state, so its message was
       never requested and its order stayed open.
     - critical
     - Sequence state, resend requests and replays change only on a good
       verdict, in message order.
     - protocol model; unit test ``seqcheck`` (bad FCS); bench ``sequence``
   * - 15
     - A lane whose rx clock was stopped at power-up never had its write
       pointer reset, so its flush could never end.
     - major
     - The core side of the lane buffer is held in reset until the rx side has
       reset its pointer, reported through an unscanned, asynchronously
       cleared flop.
     - lane unit test (rx clock stopped at power-up); bench ``resets``
       (rx_clk0 started 1.5 us after the resets)
   * - 16
     - One gap range could not hold a second gap or an out-of-order fill.
     - major
     - The received bitmap of finding 4, with an overflow mark for messages
       beyond the window.
     - protocol model; unit test ``seqcheck`` (three gaps filled out of
       order); bench ``sequence``
   * - 17
     - Losing deskew between a message and its FCS left its record without a
       verdict, which blocked the record queue.
     - major
     - A discarded partial frame receives a bad verdict, so its close is
       restored and its record withdrawn.
     - ``make bench-window`` (an overrun and an rx reset at each of 40
       positions across the window, in CI); bench ``function`` (overrun in
       the window) and ``resets`` (rx reset in the window)
   * - 18
     - The merge decided each lane's pop from all four head words in one
       cycle, so one lane's head register, the decision across the lane row
       and another lane's read pointer shared one period, and setup missed
       by 65.0 ps at SS.
     - major
     - The pop is registered in the merge, and a lane whose pop is in flight
       is treated as not valid for that cycle.
     - unit test ``inbound``; bench (all runs); run top_cts_02 (+238.1 ps into
       the pop register, +159.6 ps out of it, placement parasitics)
   * - 19
     - The ring node read the core's held counter copy with no term from the
       snapshot handshake, and core reset cleared the copy at times unrelated
       to ``ring_clk``, so a read could sample it while it changed.
     - major
     - The copy changes only inside the snapshot handshake and keeps its value
       through core reset. A valid mark that core reset clears crosses as a
       level, and the ring node reads the copy only while no snapshot is busy
       and the mark is set.
     - unit test ``ring`` (reads while a snapshot is busy, across and after
       core reset)
   * - 20
     - A ring reset during an apply cleared the shadows and the written-key
       flags while the core could still be copying them.
     - major
     - The clear waits until no apply is in flight, also past the end of the
       ring reset.
     - unit test ``ring`` (ring reset held past and ended before the apply)
   * - 21
     - A key write landing in the cycle in which an apply completed lost its
       written-key flag, so the next apply did not clear the session.
     - minor
     - The completion clears the flags before the write sets its own.
     - unit test ``ring`` (key write swept over 12 positions around the
       completion)
   * - 22
     - Sign-off counts a top port that switches without a buffer as an
       electrical miss, inputs included. The flow buffered outputs only, and
       the 532 rx pins faced their lane pins across the 1.08 um die margin,
       where no row could take a buffer; the four other inputs
       (``core_rst_n``, ``ring_rst_n``, ``host_tready``, ``rsd_tready``) sit
       on the west, north and east edges, away from the lanes, and a buffer
       placed by the placer alone can land far from its pin.
     - major
     - Every port is buffered. The lanes stand on a band of four rows along
       the south core edge, each rx buffer is placed under its lane pin, and
       every other input buffer is pulled to its pin before detailed
       placement (``flow/scripts/port_band.tcl``); the tready paths' 330 ps
       budget counts that buffer (:doc:`floorplan`).
     - ``make top-layout-check`` item ``port_buffers``, failed by
       ``make layout-check-bad`` (a port without buffer, a buffer 5 um off
       its pin); sign-off's electrical check at the top (top_route_10)
   * - 23
     - An outline held by its area alone passes a lane of the same area in
       another shape: a square lane of 4,275 um2 passes the die-area goal,
       while its pins no longer meet the top's rx pins and its height no
       longer leaves the host band its room.
     - major
     - Both layout checks hold the width and the height of the fixed
       outline (lane 50.596 x 84.501 um, top 270 x 296 um), besides
       sign-off's die-area goal.
     - ``make lane-layout-check`` and ``make top-layout-check`` item
       ``outline``, failed by ``make layout-check-bad`` (a lane of the same
       area and aspect but another width and height)
   * - 24
     - The lane pitch of 61.4 um is not a multiple of the top's 5.4 um M5
       strap pitch, so with a band of rows under the lanes some top M5 straps
       would run in the same column as a lane's M5 rx pin, shorting or
       blocking that pin's net.
     - critical
     - The top's M5 straps stop short of the band under each lane: pdngen
       builds the grid around temporary M5 obstructions there, which are
       taken off after it. The band's rails are fed from the straps in the
       channels.
     - ``make top-layout-check`` items ``band_straps`` and ``band_supply``,
       failed by ``make layout-check-bad`` (an M5 strap under lane 2, a rail
       without a via stack); sign-off's routing, drc and lvs checks at the
       top (top_route_10)
   * - 25
     - The 3% a rail was split as 1.0% for the lane and 2.0% for the top,
       and each level is judged alone. The lane's own drop (0.18%) stacks
       only on the top's drop at the lane's supply pins, while the top's
       worst spot (top_route_09) lay in the channel between replay banks 0
       and 1, in the top's own logic, where no lane drop adds. The top then
       failed its share at 2.0079% although no point of the rail came near
       3%.
     - minor
     - The split follows the measured lane: 0.5% for the lane and 2.5% for
       the top, with the sum unchanged. The grid defect under that spot is
       fixed all the same (an M5 pair beside each macro side whose rows had
       no strap near the halo edge).
     - sign-off's ir check at each level against its share (lane_route_07's
       lane, top_route_10)
   * - 26
     - A port pin placed only by its edge can face a macro whose halo
       reaches to the core edge: ``rsd_tready`` faced replay bank 7, the
       nearest row lay below the bank, and its port buffer stood 10.94 um
       from the pin (top_route_10), against the 10 um that the layout check
       allows.
     - minor
     - ``rsd_tready`` is placed opposite the channel between the two east
       SRAMs, found from the placed macros (``flow/scripts/top_pins.tcl``).
     - ``make top-layout-check`` item ``port_buffers``, failed by ``make
       layout-check-bad`` (a buffer 5 um off its lane pin); top_route_11
       (2.25 um at worst)
   * - 27
     - An ECO pass that takes the wires off every net and routes them again
       costs as long as the route stage (2 h 35 min in top_route_10), so a
       two-pass ECO and its sign-off do not fit one session. Routed in the
       session that repaired, only the touched nets, the router stopped on a
       pin without access point (DRT-1231) on a net that the ECO had not
       touched (top_route_08).
     - major
     - The repair session writes its globally routed database, and the
       detailed route runs in sessions of its own on the touched nets alone
       (``flow/scripts/eco_route.tcl``); a stop on DRT-1231 starts the route
       again with that pin's net unrouted too, up to four times.
     - top_route_11: two passes, 1,468 and 201 nets, 23 and 22 min of
       route, no DRT-1231 stop; runs/lane_eco_02.rst for the restart's
       reading of a listed pin
   * - 28
     - A tree that meets its skew on the tree builder's estimates can miss
       it on the routed wires, since the builder balances the branches
       behind clock gates with delay buffers chosen on those estimates:
       top_route_11's clock report read core_clk's flat skew at 104.3 ps at
       SS against 100 ps, from the configuration snapshot gate's earliest
       leaves (388.1 ps) to the ingest header gate's registers (492.4 ps).
     - major
     - The timing ECO slows each clock leaf whose earliest register comes
       more than 93 ps before the latest one at SS, by a smaller buffer or a
       buffer in front of it, on the routed wires and before its timing
       repair, which then mends the hold that this costs
       (``flow/scripts/eco_clock_window.tcl``).
     - ``make clock-report`` on top_route_12
   * - 29
     - A fourth-level buffer of core_clk's register tree can stand far from
       some of its leaves: on top_route_13's routed tree one drove 13 sinks
       on a 53 fF net from x 192 um, and the ingest's port leaves 50 to 70 um
       east took 56 to 61 ps of wire, so their registers were the latest of
       core_clk and broke the port skew limit. A window that only slows
       early leaves cannot mend a late one.
     - major
     - The timing ECO moves such late leaves to a copy of their parent fed
       from the parent's input net and placed among them
       (``flow/scripts/eco_clock_late.tcl``).
     - top_route_15 to 17: sign-off's port skew items pass in every corner (26.3 ps at SS on top_route_17); case 33 for the flat skew
   * - 30
     - The clock window slowed a leaf without regard to the paths that its
       registers launch: top_route_13's setup miss (-29.6 ps) ran from a
       leaf put behind two BUFx4.
     - major
     - The window slows a leaf only as far as its launched setup slack less
       20 ps allows, and only leaves that drive registers alone
       (``flow/scripts/eco_clock_window.tcl``).
     - top_route_17: sign-off's setup +8.5 ps at SS; the ``u_fields.msg_valid`` miss of top_route_13 is gone
   * - 31
     - Hold repair after the tree put delay cells on ports' own nets, ahead
       of their buffers: 174 ports of top_route_13's route database, among
       them ``rsd_tready``.
     - minor
     - The ECO puts each port's buffer back at its pin and keeps the port
       nets out of its repairs (``flow/scripts/eco_port_buffers.tcl``).
     - ``make top-layout-check`` item ``port_buffers`` on top_route_17 (28 of 28 items pass); no ECO pass found a port net changed after its repairs
   * - 32
     - The ECO's new nets had no parasitics in its session, so its design
       repair, run before hold repair, judged no hold buffer's slew; an
       incremental global route opened after the repairs routed none of the
       nets made before it (top_route_14: 420 nets open).
     - major
     - The ECO estimates the nets that it edits from placement, runs design
       and hold repair again after the first hold repair, and routes every
       net globally after the repairs, stopping when a net to route again
       has no guide (``flow/scripts/eco.tcl``).
     - top_route_17: sign-off's parasitics, routing, lvs, electrical and slack checks pass (hold +9.2 ps at FF)
   * - 33
     - The ECO's clock steps judge the tree partly on estimates: a net that a
       step edits loses its extraction. In top_route_15's first pass the
       window's buffers in front of leaves lightened their parents' loads
       and moved leaves that it had held for their launch slack from 405 to
       368 ps on its estimates (391 ps once routed), and the field gate's chain of two BUFx24 set the latest
       registers (up to 514.9 ps), so core_clk's flat skew read 124.8 ps at
       SS against 100 ps.
     - major
     - A second ECO pass, on the first pass's routed wires and their
       extraction, takes one stage of the field gate's chain out
       (``SGR_ECO_SKEW_BYPASS``, ``flow/scripts/eco.tcl``) and runs the
       clock window again with each added buffer after its leaf
       (``SGR_ECO_CLOCK_WINDOW_AFTER``), so that the parent's net keeps its
       extraction.
     - ``make clock-report`` on top_route_16 and 17: 85.2 ps at SS
   * - 34
     - Hold across a lane's edge reads worse flat than against the lane's
       timing model: on top_route_16 the ECO's second pass left
       ``u_merge.status_q[23]`` from ``u_lane2`` at +0.4 ps, sign-off read
       +0.35 ps, and ``make flat-timing`` -3.7 ps.
     - minor
     - A third ECO pass repairs hold, with the flow's 10 ps margin, when the
       second leaves less than 5 ps (``TOP_ECO_HOLD_FLOOR``, ``mk/flow.mk``).
     - ``make flat-timing`` on top_route_17: hold +5.8 ps on core_clk at FF, +5.1 ps at worst; sign-off hold +9.2 ps
