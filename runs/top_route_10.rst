Top route 10: port buffer band, grid beside the macros, ECO setup margin
=========================================================================

This run builds both levels from an empty build folder on a new machine
(``make top-route FLOW_THREADS=12``, then ``make top-signed
FLOW_THREADS=12``), with the changes below for top_route_09's misses, and
signs both levels off with ``signoff run`` and the project's scripts. The
flow inputs are those of commit ac83ce9; the commits after it change
documents only, up to the record of this run.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss in top_route_09
     - Cause read
     - Change (commit)
   * - 536 ports meet logic with no buffer
     - the flow buffered outputs only; the lanes sat flush with the south
       core edge, so an rx buffer had no row under its lane pin
       (runs/top_route_01.rst)
     - every port buffered; a band of four rows under the lanes, which
       stand at y = 4.32 um; each rx buffer placed under its lane pin and
       each other input buffer pulled to its pin
       (``flow/scripts/port_band.tcl``); M5 straps cut over the band
       (d150afd)
   * - IR drop on VDD 2.0079 % between replay banks 0 and 1
     - the VDD M5 strap at 185.1 um lay in bank 0's halo with no rail under
       it, so the rows beside the bank drew through M1 and M2 alone
     - an M5 VDD and VSS pair beside each macro side whose rows have no
       regular pair near the halo edge, 19 pairs (d150afd)
   * - setup -2.7 ps at ``u_fields.msg_valid``
     - the last ECO pass repaired to 0 ps on sign-off's parasitics; its
       route, which lays every net again, moved the path by -2.7 ps. The
       path from ``u_merge.group_blocks[133]`` (gated merge clock, 469.6 ps)
       has 21 logic levels, and an OAI21x1 on it drove 23.3 fF at 249 ps of
       slew
     - setup repair in the ECO keeps 10 ps of margin
       (``SGR_ECO_SETUP_MARGIN``, ac83ce9); no RTL change
   * - 7 slew pins over 0.32 ns at SS
     - drivers on long nets after the ECO's last route
     - not changed by itself; judged on this run's layout

Placement and the tree
----------------------

``Macros placed: lanes from y 4.320 to y 88.8, SRAM rows at y 99.6 and
194.4``; the grid log read ``Power grid: 19 M5 strap pairs beside macros, 4
lane bands kept free of M5`` and ``4 band obstructions taken off``. Before
detailed placement: ``Port band: 532 rx port buffers placed under their
lane pins`` and ``172 other input buffers pulled to their pins``.
``check_floorplan`` on ``3_place.odb`` (``CHECK_STAGE=placed``) passed 24 of
24 items, among them::

    PASS port_buffers: 532 of 532 rx data and reset ports buffered in the band under their lane pins, worst 0.16 um in x, limit 2.0 um; 4 of 4 other inputs buffered beside their pins, worst 9.59 um, ...
    PASS band_straps: band y 1.080 to 2.160 um, 364 M5 supply shapes reach below the lanes, 0 of them under a lane
    PASS band_supply: band y 1.080 to 2.160 um, 5 M2 rail segments with 23 to 24 via stacks to M5 each, 5 M1 rail segments, each with a via to M2
    PASS lane_row: 4 lanes at y 4.320 um, the first row boundary 2.0 um above the 4-row port band, ...

The placed top has 56,610 cells of its own (SLVT 0.6%). After the tree,
repair inserted 445 hold buffers and the hold fix 585 delay cells (0
endpoints left below 10 ps).

Global route
------------

No overflow (17.52% of the capacity used, 859,982 um). After the
global-route repair: setup -18.40 ps, hold +6.05 ps at the flow's corners
(top_route_09: -33.00 and +9.57 ps). The hold fix ran four rounds (1,030,
169, 39 and 21 endpoints below 10 ps) and left 10 endpoints between 8.5
and 10 ps.

Detailed route
--------------

The router took 25,780, 3,820, 2,715, 107, 2, 1, 1 and 0 violations
(712,757 um, 2 h 35 min at 12 threads, 33.6 GB at its peak). Each of the
first three passes took 33 to 52 min on this machine; top_route_09's whole
detailed route took 58 min on the machine of that session at the same
thread count, with a similar count of violations in its first passes, so
the time was not traced to the design. Finish and GDS took 7 min.

No ECO pass
-----------

At this machine's speed an ECO pass that routes every net again
(``ECO_REROUTE_ALL=1``, as ``make top-signed`` runs it) would take about as
long as the route stage, and one pass with its finish and sign-off would not
have ended within the session. ``make top-final`` therefore finished the
routed database as it was, and sign-off judged the top before any ECO, to
measure the floorplan changes. The ECO setup margin (ac83ce9) and the
conditional second pass (3dd71c7) are committed and were not exercised in
this run.

Sign-off
--------

``signoff run signoff/sgr_lane.toml -j 3`` on the lane built in this run
ended ``SIGNOFF PASS sgr_lane: 28 passed``, with lane_route_07's figures
(setup +80.7 ps at SS, hold +5.1 ps at FF, IR 0.18%, 13,569 placed cells).
``signoff run signoff/sgr_top.toml -j 14`` on the top's routed database,
before any ECO pass (76 min, of which the rtl check took 4,590 s)::

    OPEN  electrical   7 of 13 items passed, 472 s
            fail slew/func/SS: 119 pins over; worst place9909/A 0.4322 ns (at most 0.32), _86197_/A1 0.4321 ns (at most 0.32)
            fail slew/func/TT: 17 pins over; worst place10452/A 0.3399 ns (at most 0.32), _60224_/A 0.3399 ns (at most 0.32)
            fail slew/func/FF: 17 pins over; worst _60224_/A 0.3492 ns (at most 0.32), place10452/A 0.3492 ns (at most 0.32)
            (the same three in shift)
    OPEN  slack        37 of 42 items passed, 478 s
            fail setup/func/SS: -0.050467 ns (at least 0), u_merge.group_blocks[66]$_DFF_P_/QN to u_fields.msg_bucket[0]$_DFF_P_/D; 71 of 33408 endpoints miss, by 0.5368 ns in all
            fail hold/func/FF: -0.014988 ns (at least 0), u_config.g_counter[7].count_q[8]$_DFF_P_/QN to u_config.held_count[120]$_DFF_P_/D; 306 of 33394 endpoints miss, by 1.757 ns in all
            fail hold/shift/SS: -0.009403 ns (at least 0), scan_in[1] to u_seqcheck.verdict_write_select[2]$_SDFFE_PP0P_/SI; 1 of 33411 endpoints miss
            fail hold/shift/TT: -0.003609 ns, the same path
            fail hold/shift/FF: -0.014988 ns (at least 0), the path of func at FF; 307 of 33411 endpoints miss
    PASS  lvs          7 of 7 items passed, 954 s
    PASS  gatesim      12 of 12 items passed, 1165 s
    PASS  routing      6 of 6 items passed, 2052 s
    FAIL  ir           2 of 3 items passed, 2110 s
            fail pending/*: nothing fails under the pending row sgr_top:ir: remove the row
    FAIL  clocks       14 of 16 items passed, 2332 s
            fail slew/func/TT: 191.34 ps (at most 60), u_fields.msg_seq[20]$_DFF_P_/CLK; 53 of 15569 pins over
            fail slew/shift/TT: 191.34 ps (at most 60), u_fields.msg_seq[20]$_DFF_P_/CLK; 53 of 15569 pins over
    PASS  drc          3 of 3 items passed, 2827 s

The run ended::

    PASS  rtl          7 of 7 items passed, 4590 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sgr_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
            fail hold_slack_ns: -0.014988, recorded as 0.007416 (within 0.0178)
            fail power_mw: 80.543, recorded as 86.867 (within 1.74)
            fail setup_slack_ns: -0.050467, recorded as -0.002722 (within 0.0178)
    SIGNOFF FAIL sgr_top (not signed off): 24 passed; failed: ir, clocks, levels, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

``levels`` failed because ``make top-final``, run after the lane's sign-off,
walked the lane's stages again and merged its GDS anew (the README lists
this); the lane was signed off again on that GDS, and the top's ``levels``
check was run again alone: ``signoff run signoff/sgr_lane.toml -j 14`` on
the merged GDS ended ``SIGNOFF PASS sgr_lane: 28 passed``, and ``signoff run
signoff/sgr_top.toml --only levels`` then read ``PASS  levels  1 of 1 items
passed``. ``record`` compares with top_route_09's
figures after its ECO, which a layout before its ECO does not meet; the
record was not renewed from this run. ``clocks`` failed with no pending row
for it; the row ``sgr_top:clocks`` is added. Power fell from 86.9 to 80.5
mW, with no ECO cells.

The electrical check's ``port_buffers`` item passes: every top port has a
buffer (536 ports without one in top_route_09). The static drop is 1.22% on
VDD (8.54 mV, worst at replay bank 7's supply pin, 258.38 236.30 um) and
0.79% on VSS (5.52 mV), against the top's 2.5%; top_route_09 read 2.0079%
on VDD in the channel between replay banks 0 and 1, and that spot is gone.
The ``ir`` check failed only because the pending row written for
top_route_09's drop now has nothing under it; the row is removed. The top's
gate-level runs pass 12 of 12 on its synthesized and final netlists, with
the testbench's power-up that asserts every reset 1 ps after time 0.

The setup, hold, slew and clock slew misses are those of a layout before
its ECO, of the same classes as top_route_09's before its passes (setup
-60.9 ps in top_route_06; clock slew 194.1 ps on 47 pins in top_route_07).

Project scripts
---------------

On sign-off's parasitics of both levels of this run:

- ``make scan-shift``: PASS (sgr_top, 178 s).
- ``make flat-timing``: FAIL on sign-off's misses: func setup -50.5 ps at SS
  (71 endpoints), func hold -15.0 ps at FF (306), shift hold -7.4 ps at SS
  and -15.0 ps at FF; func hold at SS +5.3 ps, func setup at FF +192.9 ps,
  shift setup +26.7 ps at SS.
- ``make clock-report``: PASS. core_clk flat 578.7 ps of insertion and 99.8
  ps of skew at SS (407.7 and 85.8 ps at FF), against 595 and 100 ps;
  rx_clk0 246.6 and 24.4 ps. SRAM clock pins 47.8 ps early to 52.8 ps late
  at SS against their launching registers (reported, not judged).
- ``make gray-bus-report``: PASS, worst spread 149.8 ps and worst delay
  150.8 ps over the eight buses at both corners; ``make gray-bus-doc
  GRAY_BUS_RUN=top_route_10`` wrote ``doc/gray_bus.rst`` from it.
- ``make lane-layout-check``: 15 of 15 items pass.
- ``make top-layout-check``: 27 of 28 items pass; ``port_buffers`` fails::

      FAIL port_buffers: 532 of 532 rx data and reset ports buffered in the band under their lane pins, worst 0.16 um in x, limit 2.0 um; 3 of 4 other inputs buffered beside their pins, worst 10.94 um, limit 10 um; 1 ports fail, first: rsd_tready: input206

  ``rsd_tready``'s pin stands at (269.916, 199.104) um on the east edge,
  opposite replay bank 7 (x 250.02 to 266.74 um, y 194.4 to 278.4 um),
  whose 2 um halo leaves no site between the bank and the core edge. Its
  buffer ``input206`` stands at (266.436, 191.43) um, below the halo; placed,
  it stood 9.59 um from the pin, and the legalizations after the tree and
  global route moved it further. The fix for the next run is to put the pin
  opposite the channel between the SRAM rows (y 185.4 to 192.4 um), where a
  row meets the core edge.

An incremental ECO route
------------------------

To judge whether an ECO pass can route only the nets that it touched, pass
1 ran on a copy of this build with sign-off's parasitics
(``ECO_SPEF_DIR``), with a route of only the touched nets in which a pin
without access point (DRT-1231) takes its cell's nets along into the next
attempt. Its repair read ``worst slack max -50.5``, ``worst slack min
-15.0`` before it, the figures of sign-off; design repair inserted 14
buffers in 17 nets, setup repair (10 ps margin) found 18 endpoints, and hold
repair 1,278 endpoints; the pass left 2,722 nets to route. The router's pin
access took 22.7 min at 4 threads; its first pass was at 30% after 11 min
(1,517 violations) when it was stopped by hand, to leave memory for
sign-off. The route's time and the slack after it were not seen, and this
route is not in the flow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_09 (two ECO passes)
     - top_route_10 (no ECO pass)
   * - ports without buffer
     - 536
     - 0
   * - IR drop on VDD
     - 2.0079 %
     - 1.22 %
   * - setup at SS
     - -2.7 ps, 1 endpoint
     - -50.5 ps, 71 endpoints
   * - hold
     - +7.4 ps at FF
     - -15.0 ps at FF, 306 endpoints
   * - slew pins over 0.32 ns at SS
     - 7
     - 119
   * - clock slew at TT
     - 45.3 ps
     - 191.34 ps
   * - routing, drc, lvs
     - pass
     - pass
   * - top layout check
     - 24 of 25 (outline, against the old estimate)
     - 27 of 28 (port_buffers, rsd_tready)
   * - detailed route
     - 58 min
     - 2 h 35 min, on another machine

Hand-off views and release bars
-------------------------------

``make handoff HANDOFF_THREADS=4`` built the 22 views of both levels from
this run's databases in 17 min, the top's from its routed database before
any ECO pass, which is not signed off; ``make handoff-check`` read every
view back (OpenROAD, OpenSTA and klayout) and the manifest was written at
commit 76f44f7 with the README edited. The top's views, from the manifest
(size in bytes, the first 16 digits of the SHA-256)::

    sgr_top/sgr_top.gds          GDS             135335294  95d31f33d249a57c
    sgr_top/sgr_top.lef          LEF abstract       163327  165b3234cf57b415
    sgr_top/sgr_top_slow.lib     Liberty SS         774608  48f90d75f2fc6d59
    sgr_top/sgr_top_typical.lib  Liberty TT         773636  3710b0b718a24e3a
    sgr_top/sgr_top_fast.lib     Liberty FF         772950  fec59f1ee35b2ff7
    sgr_top/sgr_top.v            netlist          10173294  63f9523254331f6d
    sgr_top/sgr_top_slow.spef    SPEF SS         126924023  2cd8d3e6007817e9
    sgr_top/sgr_top_typical.spef SPEF TT         126924023  2cd8d3e6007817e9
    sgr_top/sgr_top_fast.spef    SPEF FF         126924023  2cd8d3e6007817e9
    sgr_top/sgr_top.func.sdc     SDC func             6042  3701ccd68026f3f1
    sgr_top/sgr_top.shift.sdc    SDC shift            5568  d58c2bb88f3feac2

Sign-off extracts every corner with one set of rules, so the three SPEF
files of a level are the same file. ``signoff run signoff/sgr_lane.toml
--release -j 10`` ended ``SIGNOFF PASS sgr_lane: 28 passed``. The top's
release run was not made: its sign-off took 76 min, and it cannot pass with
the open rows above.
