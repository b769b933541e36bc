Top route 11: rsd_tready's pin, the ECO routing only the nets it touched
=========================================================================

This run builds both levels from an empty build folder on a new machine,
with the flow inputs of commit 06c6f73 (``make lane-abstract
FLOW_THREADS=12``, then ``make top-final FLOW_THREADS=12`` and ``make
top-signed FLOW_THREADS=12``), and judges both levels with ``signoff run``
and the project's scripts. It is not a ``make signoff`` from a clean clone:
the steps were started one after another in the working tree, whose flow
files equalled that commit's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss in top_route_10
     - Cause read
     - Change (commit)
   * - ``rsd_tready``'s port buffer 10.94 um from its pin (layout check)
     - the pin faced replay bank 7, whose halo reaches to 0.2 um of the
       core edge, so its buffer stood below the bank
     - the pin goes opposite the channel between the two east SRAMs,
       found from the placed macros (``flow/scripts/top_pins.tcl``,
       06c6f73)
   * - no ECO pass run: each pass routed every net again, as long as the
       route stage
     - an incremental route had stopped on a pin without access point
       (DRT-1231, top_route_08) in a session that also repaired
     - the ECO's detailed route runs in sessions of its own
       (``flow/scripts/eco_route.tcl``) on the repair session's database;
       only the nets whose pins changed or moved lose their wires, and a
       stop on DRT-1231 starts the route again with that pin's net
       unrouted too (06c6f73, tried on the lane in runs/lane_eco_02.rst)

Floorplan, placement and the tree
---------------------------------

The pin placement read ``Pin sides: rsd_tready at y 187.880 to 189.880 um,
between the east SRAMs at 183.360 and 194.400 um``; the pin was placed at
(269.958, 189.804) um on M4.

Synthesis gave 55,039 cells at the top by sign-off's count, as in
top_route_10 (Yosys's own statistics read 55,055), and 10,508 in the lane.

After the tree, the flow's repair found 13,106 hold endpoints and inserted
11,417 hold buffers, and the hold fix 406 delay cells (top_route_10: 445
and 585). The misses were mostly shift paths from one scan flop's QN to
the next one's SI, across branches of the tree. A probe on ``4_1_tree.odb``
(placement parasitics, FF) read one of them at -55.6 ps:
``u_config.held_count[277]`` clocked through the snapshot clock gate at
275.0 ps, and ``u_config.g_counter[17].count_q[7]`` on the register tree at
362.7 ps, behind five of the 59 delay buffers that the tree builder put in
to balance latency and a leaf buffer of 81.3 ps. Register clock arrivals at
SS spread from 466.3 ps (10th percentile) to 503.9 ps (90th), with the
latest at 558.2 ps. Why top_route_10's tree, from a netlist of the same
size, needed a twenty-fifth of the hold buffers was not traced: its logs
were on a machine that is gone, and whether this machine's tools equal
that one's was not checked.

Global route and detailed route
-------------------------------

Global route: no overflow, 17.66% of the capacity used, 868,323 um. After
the global-route repair: setup -28.07 ps, hold +8.02 ps at the flow's
corners (top_route_10: -18.40 and +6.05 ps); the hold fix added 1,262 delay
cells and left ``u_order.u_rsd_out.main_beat[33]`` at 9.1 ps for its setup
slack.

The router took 26,186, 3,608, 2,691, 92, 7, 5, 5 and 0 violations in 1 h
18 min at 12 threads (34.2 GB at its peak; top_route_10: 2 h 35 min on the
machine of that session). Finish and GDS took about 5 min.

ECO
---

``make top-signed`` ran the first pass on its own extraction of
``5_3_fillcell.odb`` and, since that pass left a hold miss after its route,
the second pass on the first pass's wires. Neither route stopped on a pin
without access point.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (setup, hold)
     - Repair
     - Nets routed again
     - Router
     - After its route
   * - 1
     - -24.8 ps, -12.5 ps
     - 6 clock leaves split or moved; 4 buffers for slew; 16 setup
       endpoints; 702 hold buffers; 730 cells added or resized
     - 1,468
     - pin access 2 min 53 s; 2,015, 74, 39 and 0 violations; 23 min
     - +7.5 ps, -20.4 ps
   * - 2
     - +7.5 ps, -20.4 ps
     - 1 clock leaf split; 1 buffer for slew; 2 setup endpoints; 97 hold
       buffers; 101 cells added or resized
     - 201
     - pin access 3 min 17 s; 205, 6, 1 and 0 violations; 22 min
     - +10.0 ps, +8.6 ps

Each figure is the flow's, on the pass's own extraction, with the slow and
fast corners loaded together. The two passes took 60 min from the route
stage's database to the second pass's, of which the routes took 45; a pass
that routed every net again took as long as the route stage (top_route_09
and 10). The first pass's hold miss after its route, at
``u_config.held_count[474]``'s scan input (-20.4 ps at FF), was not among
its misses before the repair; the pass had split the snapshot clock's leaf
``clknet_leaf_67_u_config.snapshot_clock`` and inserted 702 hold buffers
whose nets had no wires in the repair session (EST-0027). Which of the two
moved that path was not traced. The second pass repaired it on the first
pass's wires.

The flow's final report read a static drop of 5.26% with its own supply
model; sign-off's ``ir`` check, with the bumps as sources, is the figure
that counts (below).

Sign-off
--------

``signoff run signoff/sgr_lane.toml -j 3`` ended ``SIGNOFF PASS sgr_lane:
28 passed`` on the lane as first built (17 min), and again on the GDS that
``make top-signed`` merged anew. ``signoff run signoff/sgr_top.toml -j 14``
on the top after its two ECO passes took 36 min (the rtl check 2,151 s,
drc 1,768 s)::

    OPEN  electrical   5 of 13 items passed, 347 s
            fail slew/func/SS: 8 pins over; worst _52689_/A1 0.339 ns (at most 0.32), _52160_/A1 0.3389 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _58198_/Y 23.31 fF (at most 23.04)
            fail capacitance/func/TT: 1 pins over; worst _58198_/Y 23.35 fF (at most 23.04)
            fail capacitance/func/FF: 1 pins over; worst _58198_/Y 23.42 fF (at most 23.04)
            (the same four in shift)
    OPEN  slack        40 of 42 items passed, 351 s
            fail hold/shift/TT: -0.000164 ns (at least 0), scan_in[1] to u_seqcheck.verdict_write_select[4]$_SDFFE_PP0P_/SI; 1 of 33411 endpoints miss
            fail hold/shift/FF: -0.004279 ns (at least 0), scan_in[1] to u_seqcheck.verdict_write_select[4]$_SDFFE_PP0P_/SI; 1 of 33411 endpoints miss
    FAIL  clocks       16 of 17 items passed, 1307 s
            fail pending/*: nothing fails under the pending row sgr_top:clocks: remove the row
    PASS  ir           2 of 2 items passed, 1620 s
    PASS  rtl          7 of 7 items passed, 2151 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL sgr_top (not signed off): 27 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The other 23 checks passed, among them routing, drc, lvs, gatesim (12 of
12), mutants, coverage and power. ``clocks`` failed only on the pending row
written for top_route_10's clock slew, which this layout meets (47.84 ps at
worst against 60 ps); the row is removed. Run again on the same build with
the pending rows of this record (``signoff run signoff/sgr_top.toml -j 10
--out build/signoff/sgr_top_rerun``, 40 min), sign-off ended::

    SIGNOFF OPEN sgr_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

with the same items open. ``record`` passes against top_route_09's figures
(within 2%), so ``runs/signoff.csv`` was not renewed. ``signoff run
signoff/sgr_lane.toml --release`` on this run's lane ended ``SIGNOFF PASS
sgr_lane: 28 passed``; the top's release run was not made. The figures of
``report.json``:
func setup +10.4 ps at SS (``u_merge.prev_blocks[338]`` to
``u_fields.msg_valid``, the endpoint that top_route_09 missed by 2.7 ps),
+142.2 ps at TT, +190.3 ps at FF; func hold +20.9, +15.1 and +8.6 ps at SS,
TT and FF; shift hold +6.4 ps at SS and the miss above at TT and FF; static
drop 1.22% (8.54 mV) against the top's 2.5%; 86.7 mW; 73,987 placed cells,
12,566 um2 of cells, 59.6% utilization; 717,331 um of wire.

The shift miss is the class that top_route_07 met at chain 2's first flop
(``SGR_ECO_DELAY_PINS``, still applied to that flop): the flow, and the ECO
on its own extraction, read this path as met (every hold path +8.6 ps or
more at FF after the second pass), and sign-off, with the shift mode's
constraints and one corner at a time, reads it 4.3 ps short. The flow's
constraints now start the top's own scan inputs 15 ps early, so that its
hold repair covers that gap; this has not run.

The slew pins and the loaded output are nets that the second pass's design
repair read within limits on its own extraction (6 slew misses found and
mended there); sign-off reads 0.339 ns on the worst, 6% over. The ECO's
design repair now keeps 10% slew and 5% load margin; this has not run.

Project scripts
---------------

On sign-off's parasitics of both levels of this run:

- ``make scan-shift``: PASS.
- ``make flat-timing``: FAIL at one endpoint, shift hold -5.7 ps at FF at
  ``u_seqcheck.verdict_write_select[4]`` from ``scan_in[1]`` (sign-off's
  miss); func at SS and FF and shift at SS pass.
- ``make clock-report``: FAIL at SS, PASS at FF. core_clk flat over top
  and lanes 526.8 ps of insertion (limit 595) and 104.3 ps of skew (limit
  100) at SS; 354.1 and 74.6 ps at FF. The top's registers span 388.1 to
  492.4 ps of midpoint arrival at SS, the lanes' 420.6 to 441.6 ps; the
  latest register is ``u_order.u_ingest.address_high[3]``. top_route_10
  read 99.8 ps before its ECO; this run's ECO delayed two clock gates by a
  chain of two BUFx24 each (``SGR_ECO_SKEW_PINS``) and split 7 leaves, and
  which of these widened the spread was not traced. rx_clk 246.6 and 24.4
  ps at SS in each lane. SRAM clock pins 39.5 ps early to 34.2 ps late at SS
  against their launching registers (reported, not judged).
- ``make gray-bus-report``: PASS, worst spread 143.3 ps and worst delay
  150.8 ps over the eight buses at both corners; ``make gray-bus-doc
  GRAY_BUS_RUN=top_route_11`` wrote ``doc/gray_bus.rst`` from it.
- ``make lane-layout-check``: 15 of 15 items pass.
- ``make top-layout-check``: 28 of 28 items pass; ``port_buffers`` reads
  ``4 of 4 other inputs buffered beside their pins, worst 2.25 um, limit 10
  um`` (top_route_10: 10.94 um at ``rsd_tready``). SLVT 2.6% at the top and
  1.6% over the whole design (2,081 of 128,263 cells).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_10 (no ECO pass)
     - top_route_11 (two ECO passes)
   * - setup at SS (func)
     - -50.5 ps, 71 endpoints
     - +10.4 ps
   * - hold at FF (func)
     - -15.0 ps, 306 endpoints
     - +8.6 ps
   * - hold in shift
     - -9.4 ps at SS, -15.0 ps at FF
     - +6.4 ps at SS, -0.2 ps at TT, -4.3 ps at FF (1 endpoint)
   * - slew pins over 0.32 ns at SS
     - 119
     - 8 (and 1 output over its load limit)
   * - clock slew at TT
     - 191.34 ps, 53 pins
     - 47.84 ps
   * - IR drop on VDD
     - 1.22 %
     - 1.22 %
   * - core_clk flat skew at SS
     - 99.8 ps
     - 104.3 ps
   * - rsd_tready's buffer from its pin
     - 10.94 um
     - 2.25 um (worst of the four)
   * - ECO time
     - not run
     - 60 min for two passes

Hand-off views
--------------

``make handoff`` on this run's databases wrote 22 views into
``build/handoff/`` (GDS, LEF abstract, Liberty at SS, TT and FF, netlist,
SPEF of each corner and the SDC of both modes, for each level), read each
back in OpenROAD and OpenSTA (``Readback of the sgr_top views passed``,
``Readback of the sgr_top netlist, parasitics and constraints passed``, and
the same for the lane) and wrote its manifest. The manifest names commit
f9aa690, the checkout when the views were written; the databases were built
with the flow inputs of 06c6f73, and the commit between them changes flow
inputs that this run did not use (the scan inputs' early start and the ECO's
slew and load margins). The views come from a top that is not signed off.
The first attempt stopped at the top's parasitics, since it ran while
sign-off's report was not yet written (``report.json is missing, so the
database that sign-off read cannot be determined``); run again after
sign-off, it passed.
