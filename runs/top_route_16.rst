Top route 16: a second ECO pass on top_route_15's routed top
============================================================

This run adds the second pass of the timing ECO to top_route_15's layout:
pass 1's database (5_4_eco, built at commit 1d6072b in the project's build
folder, whose flow inputs up to the route stage are those of commit e7b4633
and are the same at commit cd6d95c) is repaired on its own extraction with
the ECO of commit cd6d95c, routed, finished and signed off. The build folder
was laid out again by a new checkout, so its time stamps were set again in
their order before make ran; no flow input up to the route stage changed
in content, and pass 1's scripts changed only by options that pass 1 does
not set, so make took pass 1's database as made.
``make build/.../5_5_eco.odb FLOW_THREADS=12`` ran pass 2 (26 min: the
extraction of pass 1's layout, the repair session, a detailed route of 15
min 45 s). Pass 2 met setup and hold after its route, so, under the make
rule of commit cd6d95c, ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record FLOW_THREADS=12`` finished its
database without a third pass, ran ``signoff run`` at both levels with
``--record`` and then the project's scripts.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Miss in top_route_15
     - Cause read on top_route_15's databases
     - Change
   * - core_clk flat skew 124.8 ps at SS against 100 ps
     - In the ECO's measure on the sign-off extraction, the latest
       registers were the field registers behind the field gate's chain of
       two BUFx24 (up to 514.9 ps; ``clkbuf_4_5__f_u_fields.fields_clock``
       96 um from its parent), the earliest three leaves of the merge's
       group clock (391.3 to 394.4 ps), whose tightest paths end at
       ``u_fields.msg_valid`` (27.4 to 34.5 ps of slack). ``msg_valid`` is
       on the free ``core_clk`` tree at 468.1 ps, not behind the field
       gate, and the paths into the field gate's registers had 21.5 ps of
       setup slack or more. Pass 1's clock window had held those group
       leaves for their launch slack, and its later buffers in front of
       their siblings, which lightened the parent's load, moved them from
       405 to 368 ps on its estimates
     - Pass 2 takes the second stage of the field gate's chain out
       (``SGR_ECO_SKEW_BYPASS``, about 22 ps) and runs the clock window
       again on the extraction, window 90 ps, 10 ps of launch slack kept,
       with the leaf's own buffer after the leaf
       (``SGR_ECO_CLOCK_WINDOW_AFTER``) so that the parent's net keeps its
       pins and its extracted parasitics, and a buffer for a leaf with 15
       ps of launch slack to give
   * - setup -5.5 ps, hold -3.2 ps (func) and -5.6 ps (shift)
     - pass 1's repair judged them met on estimates of nets that its route
       then laid
     - pass 2 repairs on pass 1's routed wires
   * - clock slew 86.0 ps at TT at ``u_frame_align.seg_data[52]``
     - a leaf of the frame aligner's segment clock that pass 1 split read
       88.4 ps at SS once routed
     - pass 2's clock split (55 ps at SS) splits it again, and also
       ``clknet_leaf_29_core_clk`` (122.0 ps at the lanes' ``core_clk``
       pins), which took lanes 2 and 3 about 28 ps earlier

Trials on the same database, not results
----------------------------------------

Each started from 5_4_eco and was stopped or set aside; the figures are the
flow's, on each trial's own extraction where it was routed.

- Repairs only, as the make rule stood at commit 5c24251: stopped in its
  detailed route, whose 29.5 GB left no room for the next trial.
- The late leaves again, without the window: four parents copied (the field
  tree's ``clkbuf_3_0_0`` and ``clkbuf_3_2_0``, the result gate's root, one
  leaf of the register tree). After its route: setup +7.1 ps, hold -0.6 ps;
  the flat clock report on its extraction read 125.2 ps. The copies hung
  long wires on their feeds, and the field and result leaves came later
  (up to 517.7 and 518.4 ps in the ECO's measure). Set aside.
- The skew stage out and the window with buffers in front of the leaf: the
  estimate of the group clock's parent net, which had lost its extraction,
  moved the leaves under it by up to 25 ps from one round to the next (leaf
  6 from 391.8 to 368.4 ps). Stopped after the repair session.
- The same with buffers after the leaf and a buffer only for 20 ps of launch
  slack: the window settled in two rounds, but leaves 6 and 8 of the group
  clock, with less than 20 ps each to give, stayed 11 ps under the floor
  of 402.5 ps. Stopped in its route.

ECO pass 2
----------

.. list-table::
   :header-rows: 1

   * - Before (setup, hold)
     - Clock steps and repair
     - Nets routed again
     - After its route
   * - -5.5 ps, -5.6 ps
     - 2 clock leaves split; one BUFx24 of the field gate's chain taken
       out; clock window: registers from 391.3 to 492.5 ps
       (``u_fields.msg_seq[6]``), floor 402.5 ps, 5 leaves behind a buffer
       of their own (3 of the group clock, 2 of the in-flight table's close
       clock), 1 resized, 2 held for their launch slack, 1 still early
       (``clkbuf_leaf_55_core_clk_regs``, above the floor but under its
       SRAM floor); now 405.2 to 492.5 ps on the ECO's estimates; setup
       repair of 7 endpoints (4 cells to a faster threshold, 3 pin swaps),
       hold repair of 169 endpoints with 57 buffers; 177 cells added or
       resized, 1 removed
     - 365, route attempt 1 in 15 min 45 s (859, 37, 20 and 0 violations)
     - +8.6 ps, +0.4 ps; SRAM clock pins -36.3 to +32.6 ps in the ECO's
       measure

The skew bypass's guards were seen to stop the ECO on bad pins: ``make
eco-bypass-bad`` (35 s, dry runs on the routed lane) stopped on FLW-0960 for
a pin that matches nothing and on FLW-0961 for a register's data pin.

The flat clock report run on pass 2's routed database and its own
extraction, before sign-off (``make clock-report`` with that netlist and
extraction in a scratch folder), read 85.2 ps of core_clk skew at SS and
the SRAM clock pins 33.2 ps early to 33.6 ps late.

Sign-off
--------

``make signoff`` (45 min) ran ``signoff run`` at each level with
``--record``, after the pending rows of top_route_15 for ``sgr_top`` had
been taken out of ``signoff/pending``::

    SIGNOFF PASS sgr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable under ``--record``: the run wrote its figures
to ``runs/signoff.csv``. The top's main figures:

- setup +8.6 ps at SS in func (``u_order.u_ingest.queue_head[1]`` to replay
  bank 2's ``wd_in[38]``), +50.8 ps in shift;
- hold +0.35 ps at FF in func and shift (``u_lane2/lane_status[7]`` to
  ``u_merge.status_q[23]``), +12.3 ps at TT, +15.1 ps at SS;
- slew and load: 0 pins over at every corner, worst slew 0.289 ns at SS;
- clocks: slew 50.0 ps at TT at worst (``u_order.u_inflight.lookup_tag[1]``),
  core_clk port skew 26.3 ps at SS against 44.4 ps, 0 of 440 port registers
  over; sign-off's own core_clk skew figure 85.2 ps;
- power 86.7 mW, IR drop 1.22% (8.55 mV); drc 0 judged markers; lvs,
  routing and parasitics pass.

A first ``make signoff`` in this session was stopped 10 minutes into the
top's run, once its ``slack`` check had failed only on the stale pending
row; the run above followed it. An earlier
``make -n signoff``, meant as a dry run, executed its recursive lines: it
ran the lane's sign-off (``SIGNOFF PASS sgr_lane: 28 passed``, the lane
unchanged) and started the top's on top_route_15's finished layout, which
was stopped; nothing was taken from it.

Project scripts
---------------

Run by the same ``make signoff``, on sign-off's netlists and extraction:

- ``make scan-shift``: PASS (3 chains in the lane, 17 at the top; the
  top in 139 s).
- ``make flat-timing``: FAIL. Setup passes (+8.6 ps at SS in func, +50.8 ps
  in shift); hold at FF, in func and in shift, -3.7 ps at
  ``u_merge.status_q[23]`` from ``u_lane2/u_read.flushing``, the path that
  sign-off reads at +0.35 ps against the lane's timing model. Pass 2 split
  ``clknet_leaf_29_core_clk``, so lanes 2 and 3 now take core_clk about 28 ps
  earlier, and its hold repair judged that path on the split net's estimate.
- ``make clock-report``: PASS. core_clk flat over top and lanes at SS:
  518.5 ps of insertion and 85.2 ps of skew, the top's registers from 398.6
  to 483.8 ps (latest ``u_fields.msg_seq[6]``), lanes 0 and 1 at 429.8 to
  439.0 ps, lanes 2 and 3 at 402.4 to 411.5 ps; FF passes; rx_clk 246.6 and
  24.4 ps in each lane. SRAM clock pins 33.2 ps early to 33.6 ps late
  against their launching registers (reported, not judged).
- ``make gray-bus-report``: PASS, worst spread 142.9 ps, worst delay
  150.8 ps at SS.
- ``make lane-layout-check``: PASS, 15 of 15 items.
- ``make top-layout-check``: PASS, 28 of 28 items; ``port_buffers``: 532 rx
  ports within 0.45 um of their band, 4 other inputs within 3.74 um; SLVT
  2.3% at the top, 1.5% over the whole design (1,967 of 130,525 cells).

``make signoff`` ended ``signoff: not passed: flat-timing``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_12
     - top_route_15
     - top_route_16
   * - setup at SS (sign-off)
     - +6.1 ps
     - -5.5 ps, 2 endpoints
     - +8.6 ps
   * - hold, worst of every mode and corner (sign-off)
     - +9.7 ps
     - -5.6 ps (shift, FF)
     - +0.35 ps (FF); flat -3.7 ps
   * - slew pins over 0.32 ns at SS
     - 20, worst 0.3538 ns
     - 0
     - 0, worst 0.289 ns
   * - clock slew at TT
     - passed
     - 86.0 ps at one pin
     - 50.0 ps at worst
   * - core_clk port skew at SS (sign-off)
     - passed
     - 27.7 ps
     - 26.3 ps
   * - core_clk flat skew at SS (clock report)
     - 94.0 ps
     - 124.8 ps
     - 85.2 ps
   * - SRAM clock pins against launching registers at SS
     - 39.5 early, 34.2 late
     - 40.1 early, 39.7 late
     - 33.2 early, 33.6 late
   * - port buffers (``make top-layout-check``)
     - passed
     - passed
     - passed

What is left
------------

Flat hold at FF: -3.7 ps across lane 2's edge, the one item of ``make
signoff`` that failed. Pass 2 split ``clknet_leaf_29_core_clk``, and its
hold repair judged the path on that split net's estimate; routed, the net
brought lanes 2 and 3 about 28 ps earlier, and the path kept +0.4 ps on the
flow's extraction, under the flat margin that the lanes need (flat timing
reads hold across a lane's edge a few ps worse than the lane's model).

A third ECO pass with repairs only (``make top-eco ECO_IN=5_5_eco
ECO_OUT=5_6_eco``, hold margin 10 ps) was run by hand on pass 2's database
to mend it, and stopped in its repairs three times:

- setup repair's buffer removal crashed (signal 11 in
  ``grt::GlobalRouter::getPinGridPositions`` from
  ``rsz::Resizer::makeBufferedNetGroute``) on its one endpoint under the
  10 ps setup margin;
- with ``SKIP_BUFFER_REMOVAL=1``, its sizing crashed (signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``); a
  trial that also set the estimator's source to placement before the
  repairs crashed the same way;
- with setup repair left nothing to do (margin 0), hold repair inserted 12
  buffers on 17 endpoints, and the design repair after it stopped on
  RSZ-0074 (no tree from the global routes for
  ``u_order.u_inflight.latency_low[24]``).

In each, the resizer worked from global routes. Passes 1 and 2, whose clock
steps had edited nets before the repairs, ran the same repairs without such
a stop. The cause was not found. A fourth attempt, with no setup repair
(margin 0) and no design repair, repaired hold and routed: that is
top_route_17 (runs/top_route_17.rst). The database, sign-off and scripts
above are pass 2's.
