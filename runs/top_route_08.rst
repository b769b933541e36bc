Top route 8: the ECO without extraction before its database, and clock leaf splits
===================================================================================

top_route_07's ECO left a layout that broke routing, drc and lvs rules
which the same layout had passed before the ECO. This run finds the cause,
changes the ECO, and runs it on the same routed database
(``5_3_fillcell.odb`` of top_route_07, RTL of commit d35e685, lane of
lane_route_07). Flow threads: 12 for every ECO pass.

Cause
-----

``flow/scripts/wire_ops.tcl`` counts the encoding operations of every routed
wire in a database, by their names in ``dbWireDecoder``, before and after
``extract_parasitics`` in the same session. On top_route_07's routed
database (``SGR_ODB=... SGR_EXTRACT=1``)::

    before     PATH         1512353
    before     POINT        2106607
    before     POINT_EXT      20604
    before     TECH_VIA      772326
    before     RECT          125169
    before     RULE            7651
    before     END_DECODE     74499
    after      PATH           74499
    after      JUNCTION      109752
    after      SHORT           1508
    after      POINT         811764
    after      POINT_EXT      20602
    after      TECH_VIA      772326
    after      ITERM         259247
    after      BTERM           1050
    after      RULE             884
    after      END_DECODE     74499

Extraction orders every routed wire again: one path for each net with
junctions and pin connections in place of the router's paths, no ``RECT``
(the router's patches for minimum area and via enclosure) and 884 of 7,651
non-default rule marks. top_route_07's ECO extracted before its repair, and
again after its route and before it wrote ``5_4_eco.odb``. The second
extraction is the one that sign-off read: that database holds no ``RECT``
operation (counted with the same loop), and its DEF 1,056 ``RECT`` lines in
routed nets. This accounts for the Min_Area and
V1.M2.EN.2 markers, and for the short M2 segments that the GDS merge joined.
The first extraction accounts for the 2,484,064 violations of that run's
incremental route: every net that it did not route again had lost its
patches. The flow's final report writes its database and DEF before it
extracts.

The ECO now reads parasitics that ``flow/scripts/eco_extract.tcl`` writes in
a session of its own (or sign-off's, with ``ECO_SPEF_DIR``), and writes its
database before it extracts for its closing report.

Two more changes come from top_route_07's sign-off:

- Hold repair keeps 20 ps of setup slack on the paths that it delays
  (``SGR_ECO_HOLD_SETUP_MARGIN``). top_route_07's worst setup path ran
  through an ECO hold buffer, which the repair had seen without its wire.
- Clock leaves whose register clock pins read more than 55 ps at SS are
  split (``flow/scripts/eco_clock_split.tcl``, ``ECO_CLOCK_SLEW``).
  top_route_07's 47 clock pins over 60 ps at TT lay on 8 leaves. The worst of
  them, the in-flight table's close clock leaf, drove 13 registers
  from a BUFx24 in the channel east of way 0's SRAM (16.7 x 84 um), with 4
  registers west of it. Its global route and its wire ran round the SRAM's
  north end: 180 um of wire for registers 31 um apart, and 194.1 ps at TT.
  SS and TT clock slews on those pins differ by at most 3 ps.

Incremental route
-----------------

The first run (``make top-eco``, changed nets only) repaired as
top_route_07's did (445 hold buffers, 523 cells added or resized, 1,120 nets to
route again). Its router passes read 3,443, then 1,042 violations. In the
third pass the router stopped::

    [ERROR DRT-1231] Pin u_ring_node.g_shadow_key\[4\].key_q\[55\]$_DFF_P_/SI does not have access point

This run does not find why that pin has no access point. It ran without
the step that takes the non-default rule off the clock nets whose wires
stay, which the lane's ECO needed (runs/lane_eco_01.rst, where the ECO read
sign-off's parasitics and extracted nothing before its route); the step is
back in ``eco.tcl``, and whether it bears on DRT-1231 was not tried. The
top's ECO therefore routes every net again from the kept guides
(``ECO_REROUTE_ALL=1``), as in top_route_07.

ECO pass 1
----------

``make top-eco ECO_REROUTE_ALL=1 ECO_CLOCK_SLEW=55`` from ``5_3_fillcell.odb``
to ``5_4_eco.odb`` (61 min with finish and GDS; the router took 50 min)::

    ECO before:
    worst slack max -60.9
    worst slack min -15.5
    tns max -651.3
    Clock split: 12 clock nets over 55 ps
    Clock split: clknet_3_3__leaf_u_config.seed_clock at 62.0 ps, 2 of 6 registers (beyond the SRAM at x 129.1 um) to clkbuf_3_3__f_u_config.seed_clock_split
    Clock split: clknet_leaf_57_u_config.snapshot_clock at 71.3 ps, 1 of 16 registers (beyond the SRAM at x 98.4 um) to clkbuf_leaf_57_u_config.snapshot_clock_split
    Clock split: clknet_leaf_11_u_frame_align.seg_clock at 57.4 ps, 7 of 14 registers (the far half across y) to clkbuf_leaf_11_u_frame_align.seg_clock_split
    Clock split: delaynet_37_core_clk at 105.3 ps, 1 of 3 registers (the far half across y) to delaybuf_37_core_clk_split
    Clock split: clknet_leaf_28_core_clk at 62.6 ps, 1 of 4 registers (beyond the SRAM at x 222.5 um) to clkbuf_leaf_28_core_clk_split
    Clock split: clknet_leaf_20_u_merge.carry_clock at 85.9 ps, 1 of 4 registers (beyond the SRAM at x 73.2 um) to clkbuf_leaf_20_u_merge.carry_clock_split
    Clock split: clknet_3_0__leaf_u_order.u_inflight.close_clock at 205.8 ps, 3 of 13 registers (beyond the SRAM at x 98.4 um) to clkbuf_3_0__f_u_order.u_inflight.close_clock_split
    Clock split: clknet_4_14_0_u_order.u_ingest.gen_queue_entry\[0\].entry_clock at 71.3 ps, 4 of 9 registers (the far half across x) to ..._split
    Clock split: clknet_4_15_0_u_order.u_ingest.gen_queue_entry\[0\].entry_clock at 87.0 ps, 5 of 10 registers (the far half across y) to ..._split
    Clock split: clknet_4_14_0_u_order.u_ingest.gen_queue_entry\[2\].entry_clock at 149.3 ps, 4 of 9 registers (the far half across x) to ..._split
    Clock split: clknet_4_15_0_u_order.u_ingest.gen_queue_entry\[2\].entry_clock at 66.5 ps, 5 of 10 registers (the far half across y) to ..._split
    Clock split: clknet_4_10__leaf_ring_clk_regs at 62.1 ps, 5 of 10 registers (the far half across x) to clkbuf_4_10__f_ring_clk_regs_split
    Clock split: 12 leaves split
    [INFO RSZ-0038] Inserted 14 buffers in 17 nets.
    [INFO RSZ-0094] Found 43 endpoints with setup violations.
        final |       0 |      61 |        0 |      2 |    24 |    +0.0% |    0.075 | ...
    [INFO RSZ-0046] Found 669 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 607 hold buffers.
    ECO: 695 cells added or resized, 0 removed, 75168 nets to route again

"Registers" here means every register clock pin, so ``delaynet_37_core_clk``'s
far sink is a lane's core_clk pin. The split nets are without parasitics
during the repair (``EST-0027``), so the repair saw 669 hold endpoints where
top_route_07's saw 478. The router took 24,844, 3,379, 2,505, 103, 1 and 0
violations (712,267 um). On the extraction after routing::

    ECO after:
    worst slack max -34.4
    worst slack min 2.7
    tns max -722.3

The worst setup endpoints are replay bank 5's and 4's write data (-34.4 ps,
again behind hold buffers), ``u_fields.msg_bucket`` and
``u_order.u_inflight.result_held_time``. The DEF of this layout holds
124,881 ``RECT`` lines in its routed nets, against 126,239 before
top_route_07's ECO and 1,056 after it. The GDS merge gave no "short-edged"
warning, where top_route_07's ECO layout had 30.

ECO pass 2
----------

``make top-eco ECO_IN=5_4_eco ECO_OUT=5_5_eco ECO_REROUTE_ALL=1
ECO_CLOCK_SLEW=55 ECO_NO_DELAY_PINS=1`` from ``5_4_eco.odb``, on the
parasitics of pass 1's wires. Its first try stopped before the repair: a
second split of a net that pass 1 had split took the name that pass 1 had
used (``dbNet_create`` returned nothing). A probe of the split on that
database showed why the remaining leaves were over the limit: the lane 1
core_clk copy of pass 1 stood 75.6 um from the lane's clock pin, because
the split had placed it at the centre of the lane rather than at its pin,
and three ingest queue leaves had their BUFx24 about 70 um from their
registers, so that either half of them was still far. The split now places
sinks by their pins, moves a leaf buffer that stands more than 10 um from
its registers' median to that median with the tree's dummy loads, and takes
the next free name. The second try::

    ECO before:
    worst slack max -34.4
    worst slack min 2.7
    Clock split: 4 clock nets over 55 ps
    Clock split: delaynet_37_core_clk_split at 84.0 ps, leaf buffer delaybuf_37_core_clk_split and 0 dummy loads moved 75.6 um to the median of its 1 registers
    Clock split: clknet_4_14_0_u_order.u_ingest.gen_queue_entry\[0\].entry_clock at 62.2 ps, leaf buffer ... and 1 dummy loads moved 72.7 um ...
    Clock split: clknet_4_14_0_u_order.u_ingest.gen_queue_entry\[2\].entry_clock at 79.1 ps, leaf buffer ... and 1 dummy loads moved 73.1 um ...
    Clock split: clknet_4_15_0_u_order.u_ingest.gen_queue_entry\[2\].entry_clock at 64.7 ps, leaf buffer ... and 0 dummy loads moved 76.9 um ...
    Clock split: 4 leaves split or moved
    [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
    [INFO RSZ-0094] Found 57 endpoints with setup violations.
        final |       0 |       7 |        0 |      0 |    15 |    +0.0% |    0.238 | ...
    [INFO RSZ-0046] Found 86 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 84 hold buffers.
    ECO: 106 cells added or resized, 0 removed, 75259 nets to route again

The router took 25,077, 3,561, 2,497, 104, 4 and 0 violations (711,914 um, 53
min beside a CI trial at two threads), and the pass took 67 min with finish
and GDS. On the extraction after routing::

    ECO after:
    worst slack max -44.3
    worst slack min 7.8
    tns max -568.5

Setup repair had read +0.238 ps before routing. Routing every net again
moves each net's wire, and the worst endpoints after both passes are the
same: replay banks 4 and 5's write data (-44.3 and -40.7 ps, behind the hold
buffers that the fakeram's 50 ps hold time calls for), ``u_fields.msg_bucket``
(-29.8 ps) and ``u_order.u_inflight.result_held_time`` (-17.2 ps). A further
pass of the same kind would move them again; why these paths stay short of
the period after each repair is not yet read. The DEF holds 125,182 ``RECT`` lines in its routed nets, and the
GDS merge gave no "short-edged" warning.

Sign-off
--------

``signoff run signoff/sgr_top.toml --record -j 11`` on the layout of pass 2
(64 min; ``runs/signoff.csv`` updated)::

    OPEN  electrical   10 of 13 items passed, 237 s
            fail slew/func/SS: 5 pins over; worst _80042_/C2 0.3314 ns (at most 0.32), _86316_/B2 0.3288 ns (at most 0.32)
            fail port_buffers: 536 ports meet logic with no buffer or pad between: core_rst_n, host_tready, ring_rst_n, rsd_tready, rx_data0[0] and 531 more
    OPEN  slack        41 of 42 items passed, 241 s
            fail setup/func/SS: -0.04435 ns (at least 0), u_order.u_ingest.queue_head[1]$_SDFFE_PP0P_/QN to u_order.u_replay.gen_bank[5].u_bank.u_ram/wd_in[12]; 50 of 33408 endpoints miss, by 0.5685 ns in all
    FAIL  lvs          7 of 8 items passed, 454 s
            fail pending/*: nothing fails under the pending row sgr_top:lvs: remove the row
    FAIL  clocks       16 of 17 items passed, 986 s
            fail pending/*: nothing fails under the pending row sgr_top:clocks: remove the row
    FAIL  ir           1 of 2 items passed, 1041 s
            fail drop/VDD: 2.0049 % (at most 2), 14 mV at clkbuf_4_9_0_core_clk_regs (187.11, 170.37)
    FAIL  routing      6 of 7 items passed, 1200 s
            fail pending/*: nothing fails under the pending row sgr_top:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1655 s
            fail pending/*: nothing fails under the pending row sgr_top:drc: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL sgr_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks; open: gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

routing, drc, lvs and clocks now pass every rule and fail only on their
pending rows, which are removed. The ECO layout passes the router's rules,
the deck's judged rules and the GDS comparison, and no clock pin is over 60
ps at TT. The static drop on VDD is new: 2.0049 % against the top's 2 %
share, at a core_clk leaf buffer; top_route_07 passed. It stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_07 after its ECO
     - top_route_08 after two ECO passes
   * - setup at SS
     - -56.7 ps, 31 endpoints
     - -44.4 ps, 50 endpoints, -0.569 ns in all
   * - hold
     - +4.2 ps
     - +7.8 ps
   * - slew pins over 0.32 ns at SS
     - 15
     - 5
   * - clock slew at TT
     - 194.1 ps, 47 pins
     - pass
   * - routing, drc, lvs
     - fail
     - pass
   * - IR drop on VDD
     - pass
     - 2.0049 %
   * - power
     - 80.5 mW
     - 86.9 mW

``signoff run signoff/sgr_top.toml --only gatesim -j 2 --out
build/signoff/sgr_top_gatesim`` on top_route_07's netlists, run again before
the ECO passes, failed ``powerup`` as the ``tool:`` row describes.

Project scripts
---------------

On sign-off's parasitics of both levels, in this order:

- ``make flat-timing``: FAIL. func setup at SS -44.3 ps at 50 endpoints
  (-568.5 ps in all); func setup at FF +196.9 ps; hold +16.3 ps at SS and
  +5.1 ps at FF; shift passes (setup +404.6 ps at FF).
- ``make clock-report``: PASS. core_clk flat 523.8 ps insertion and 76.4 ps
  skew at SS (362.1 and 68.1 ps at FF), against 539.4 and 90.4 ps in
  top_route_07; rx_clk 245.5 and 24.4 ps in each lane. SRAM clock pins 42.2
  ps early to 44.3 ps late at SS against their launching registers
  (reported, not judged).
- ``make gray-bus-report``: PASS, worst delay 150.8 ps, worst spread 145.1
  ps over the eight buses at both corners.
- ``make scan-shift``: PASS at both levels.
- ``make top-layout-check``: 24 of 25 items; the outline fails (270 x 296
  um against 290 um).
- ``make top-picture``: ``runs/sgr_top.png`` redrawn from this layout.

A CI trial on a clean clone of commit 617ab59 (``make test
FLOW_THREADS=2 SIGNOFF_THREADS=2``, empty HOME, beside the second pass's
route) ended ``test: 6 passed, 0 failed``.
