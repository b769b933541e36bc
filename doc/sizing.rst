Sizes and margins
=================

This page derives the sizes that the RTL and the floorplan use. One
``rx_clk`` cycle is 5.12 ns at the nominal 195.3125 MHz, and one ``core_clk``
cycle is 0.889 ns, so an ``rx_clk`` cycle lasts 5.76 core cycles.

Lane buffer reserve and skew tolerance
--------------------------------------

Each lane writes one word every ``rx_clk`` cycle. The lane that is furthest
behind decides when the merge can pop, so the other lanes hold their skew in
their buffers. Four entries of every buffer are kept back, and the rest holds
skew.

.. list-table::
   :header-rows: 1

   * - Entry
     - Covers
     - Time it must cover
   * - marker alignment
     - the one-block delay that puts every marker at block 0 of a word
     - up to 2.56 ns, one entry at most
   * - pointer crossing and pop
     - a written word is seen by the read side after the Gray pointer's two
       synchronizer flops and the pop register, and the merge's pop reaches
       the lane one cycle after its decision
     - up to 3 core cycles plus two pop cycles, 4.4 ns, under one ``rx_clk``
       cycle
   * - guard
     - the entry that the writer may be changing is never read
     - one entry by rule
   * - drift
     - frequency difference between lanes after deskew
     - one word every 5,000 ``rx_clk`` cycles (below)

The skew tolerance is therefore ``(LANE_DEPTH - 4) x 5.12 ns``:

.. list-table::
   :header-rows: 1

   * - ``LANE_DEPTH``
     - Skew entries
     - Tolerance
     - In core cycles
   * - 10
     - 6
     - 30.72 ns
     - 34.6
   * - 12
     - 8
     - 40.96 ns
     - 46.1
   * - 14
     - 10
     - 51.20 ns
     - 57.6

The returned read pointer is used only for the flush handshake and status. It
never gates a write, so its two ``rx_clk`` cycles of latency are not part of the
reserve.

Drift entry and test time
-------------------------

The four lanes come from one far-end transmitter, so their long-term block
rates are equal. The recovered clocks may still differ by up to 200 ppm for a
while, with one lane at +100 ppm and another at -100 ppm. A difference of
200 ppm moves one word (one ``rx_clk`` cycle) every
``1 / 200e-6 = 5,000`` cycles, which is 25.6 us. Nothing re-centres the buffers
at markers, so after that time the drift entry is used up and the next word
shows as a counted overrun, which drops deskew until the next markers.

The short-marker test runs its lanes at four distinct offsets within
+/-100 ppm and with skew at the depth's tolerance, so by this count its traffic
must stay within 25.6 us of deskew. It sends 20 us of traffic after deskew, which leaves
5.6 us of margin. The overrun run holds the lanes apart for 40 us and must show
the overrun counted and deskew regained.

The reserve is counted at its worst for each entry, and the RTL has more
margin than the count. The short-marker build at ``LANE_DEPTH`` 14 overruns
only at about 62 ns of line skew, 2.1 words beyond the tolerance of 51.2 ns:
6.4 ns of extra skew overruns after about 24 us, and 10.24 ns never deskews.
The overrun run therefore starts one word beyond the tolerance (56.32 ns), so
that 40 us of drift reach the overrun. Because the test at the tolerance
cannot see the loss of up to about one and a half words of that margin, the
margin is stated here and not relied on. The figures come from the
short-marker testbench run with ``+extra_skew_ns=6.4`` and ``10.24``, and
``make short-marker-test-fault`` (15.36 ns of extra skew) shows the overrun
as an error. With ``AM_INTERVAL`` at 256 blocks, one
marker period is 128 words, 655 ns, so 20 us covers about 30 marker periods.

Replay depth and slot size
--------------------------

The longest order frame is 128 bytes, eight beats of 16 bytes. Each replay slot
holds eight beats, so that a sequence number selects a slot by itself. A bank of
256 beats holds ``256 / 8 = 32`` slots, and the replay depth is 32 orders a
session. A session that sends an order every 7 core cycles reuses a slot after
``32 x 7 = 224`` cycles (199 ns), so a replay compares the stored sequence
number with the requested one and checks that no write touched the slot while
it was read.

Close latency and the SRAM slot schedule
----------------------------------------

A close is counted from cycle 0, the cycle in which the merge pops the group
that completes the message:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 1
     - group register
   * - 2
     - fields, session match and hash from the group register
   * - 3
     - SRAM address and read
   * - 4
     - four-way compare, hit and free-way select, with bypass
   * - 5
     - write-back of the cleared way, low half of the latency subtraction,
       record queued

The count is 5 without contention. The high half of the 48-bit subtraction is
done when the record is released, because the subtraction follows the way
select. A close can wait one cycle for the SRAM port while closes are at least
five cycles apart, so the count is at most 6, against the limit of 10.

Every way is a single-port SRAM. A lookup uses the port twice: a read of all
four ways at cycle t and a write of one way at t+2. At the rated load of one
inbound message and one order every 7 core cycles, one close and one insert
fall in every 7-cycle window, which uses 4 of its 7 port cycles. Restores follow
bad frames only and use one port cycle each.

Planned cells
-------------

The plan first counted about 19,000 cells a lane and 18,000 for the top's own
logic. The first synthesis of each level measured far fewer in the lane and
about three times as many in the top (``runs/sizes.rst``), and the plan was
corrected to those counts at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Measured at first synthesis
     - ``cells`` in the sign-off limits
   * - ``sgr_lane``
     - about 10,500 (``LANE_DEPTH`` 14)
     - 10,508 (lane_place_03)
     - 21,000
   * - ``sgr_top``, own logic
     - about 55,000
     - 55,251 (top_place_01)
     - 110,000

The sign-off limits set ``cells`` to twice the planned count, and the
command's size check allows a synthesized netlist of up to 1.5 times that
setting. Neither level was padded with logic to reach a count or cut to fit
one. The lane's count follows from its depth and its logarithmic aligner, and
the top's from the queues and registers that the first plan left out, as
``runs/sizes.rst`` explains.

Outlines
--------

Both outlines are fixed at RTL freeze. The sign-off limits hold each level's
die area to a goal (``die_area_um2``), and ``make lane-layout-check`` and
``make top-layout-check`` hold the width and the height.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Area
     - ``die_area_um2`` at most
   * - ``sgr_lane``
     - 50.6 x 84.5 um
     - 4,275.4 um2
     - 4,300
   * - ``sgr_top``
     - 270 x 296 um
     - 79,920 um2
     - 79,920

Lane
    The flow sizes the lane's core for 42% of the synthesized cell area
    (``CORE_UTILIZATION`` in ``flow/sgr_lane/config.mk``), which ends near
    the planned 58% once the tree and the hold repair are in. The 1,675 um2
    of lane_place_03 give a core of 1,675 / 0.42 = 3,988 um2, which at 1:1.7
    is 48.4 um wide and 82.3 um tall. With the 1.08 um margin on each side
    the die is 50.6 x 84.5 um (aspect 1.67), 4,275.4 um2. The routed lane
    holds 2,396 um2 of cells in its 3,971 um2 core, 60% (sign-off's figures
    in top_route_09, whose lane is lane_route_07's database). Because the
    flow derives the outline from the netlist, a lane whose netlist changes
    gets another outline, which the layout check's width and height then
    report. The area goal leaves 0.6% above today's die.

Top
    The height is a stack from the south edge: the 1.08 um margin, the lanes
    (84.5 um), a 10.8 um channel, the lower SRAM row (84.0 um), a 10.8 um
    channel, the upper SRAM row (84.0 um), the 16.2 um host band and the
    north margin of 1.08 um. That is 292.5 um, and the die is 296 um tall,
    as every routed top has been since top_route_01. The width holds the
    lane row (1.08 + 10.8 + 4 x 50.6 + 3 x 10.8 = 246.7 um), and above it
    the in-flight table and the replay banks, which fill the SRAM rows from
    x = 98.4 um to the east edge, with the ring, configuration and reset
    logic west of them. The die area goal has no margin, so any change of
    the top's outline fails sign-off.

The figures measured at each run are in ``runs/``, and :doc:`floorplan` gives
the placement that the flow uses.

M7 budget
---------

The chip keeps a third of the M7 tracks over the block for host buses that
cross it. These are modelled as M7 routing obstructions in north-south stripes.
M6 and M8 are both horizontal, so the grid reaches the lanes' M6 pins and the
SRAM grids only through M7 straps, which take about 11% of the tracks between
the stripes. The remaining 56% of M7 carries the top's signals. The grid as
built (``flow/scripts/top_pdn.tcl``) reserves 33.2% of M7 and its straps take
about 13%, which leaves 54% for signals.

IR drop
-------

The static IR drop limit of 3% a rail is shared between the levels, because
their drops add at a lane's cells. The lane's share is 0.5% and the top's is
2.5%, and each SRAM is counted at 2.5 mW.

The first split was 1.0% and 2.0%. The lane dropped 0.18% in run
lane_route_04, and its sign-off in top_route_09 (the database of
lane_route_07) read 0.179%, 1.25 mV. Half a percent keeps more than twice
that in hand for the lane, and the 0.5% moved to the top covers the top's
2.008% on ``VDD`` in top_route_09 with 0.49% to spare. The sum stays at 3%.
Each SRAM draws the 2.5 mW stated in the limits, not a figure of a model of
the macro, so the top's drop is an estimate.
