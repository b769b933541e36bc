Top route 17: a third ECO pass for the flat hold across lane 2's edge
=====================================================================

This run adds a third pass of the timing ECO, hold repair only, to
top_route_16's layout. On top_route_16, pass 2 left +0.4 ps of hold after
its route at ``u_merge.status_q[23]`` from ``u_lane2`` (+0.35 ps at
sign-off), and ``make flat-timing`` read -3.7 ps on that path: flat timing
reads hold across a lane's edge worse than the lane's timing model does.
The make rule now runs pass 3 when pass 2 leaves less than 5 ps of hold
(``TOP_ECO_HOLD_FLOOR``), with no setup repair (margin 0, setup being met at
+8.6 ps) and no design repair, since the three earlier attempts at a third
pass stopped in those repairs (runs/top_route_16.rst).

``make top-eco ECO_IN=5_5_eco ECO_OUT=5_6_eco ECO_CLOCK_SLEW=55
ECO_NO_DELAY_PINS=1 ECO_CLOCK_STEPS= ECO_ACCESS_PINS=...
SGR_ECO_SETUP_MARGIN=0 SGR_ECO_REPAIR_DESIGN=0 FLOW_THREADS=12``, the
recipe of that rule, ran pass 3 and the finish stage on pass 2's database
(5_5_eco, built at commit cd6d95c in the project's build folder)
(32 min: the extraction of pass 2's layout, the repair session, a
detailed route of 17 min 31 s, the finish stage); then ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record
FLOW_THREADS=12`` (42 min) ran ``signoff run`` at both levels with
``--record`` and the project's scripts.

ECO pass 3
----------

.. list-table::
   :header-rows: 1

   * - Before (setup, hold)
     - Repair
     - Nets routed again
     - After its route
   * - +8.6 ps, +0.4 ps
     - no clock leaf over 55 ps to split; setup: no endpoint under a margin
       of 0; hold repair of 17 endpoints under 10 ps with 12 buffers
       (``u_merge.status_q[23]`` the worst, at +0.35 ps); 14 cells added or
       resized
     - 28 and the 3 known scan pins' nets, route attempt 1 (68 and 0
       violations)
     - +8.5 ps, +10.0 ps; SRAM clock pins -36.3 to +32.6 ps in the ECO's
       measure, as after pass 2

Sign-off
--------

::

    SIGNOFF PASS sgr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable under ``--record``: the run wrote its figures
to ``runs/signoff.csv``. ``signoff/pending`` held only the project's own
flat-timing row from top_route_16, which sign-off does not read; it was
emptied after the run. The top's main figures:

- setup +8.5 ps at SS in func (``u_order.u_ingest.queue_head[1]`` to replay
  bank 2's ``wd_in[38]``), +50.8 ps in shift;
- hold +9.2 ps at FF in func and shift (``ord_tdata[115]`` to
  ``u_order.u_ingest.port_data[115]``), +13.1 ps at TT, +15.2 ps at SS;
- slew and load: 0 pins over at every corner, worst slew 0.289 ns at SS;
- clocks: slew 50.0 ps at TT at worst, core_clk port skew 26.3 ps at SS
  against 44.4 ps, 0 of 440 port registers over;
- power 86.7 mW, IR drop 1.22% (8.55 mV); drc 0 judged markers; lvs,
  routing and parasitics pass; 76,263 cells placed.

Project scripts
---------------

Run by the same ``make signoff``, which ended ``signoff: both levels and
every own script passed``:

- ``make scan-shift``: PASS.
- ``make flat-timing``: PASS. Setup +8.5 ps at SS in func, +50.8 ps in
  shift; hold at FF +5.1 ps at worst (rx_clk inside each lane, as in the
  lane alone), +5.8 ps on core_clk (``u_lane0/u_status.level[0]``'s scan
  input); ``u_merge.status_q[23]`` no longer among the worst.
- ``make clock-report``: PASS. core_clk flat at SS: 518.5 ps of insertion,
  85.2 ps of skew (top 398.6 to 483.8 ps, lanes 0 and 1 at 429.8 to
  439.0 ps, lanes 2 and 3 at 403.5 to 413.1 ps); FF passes; rx_clk 246.6
  and 24.4 ps in each lane. SRAM clock pins 33.2 ps early to 33.6 ps late
  (reported, not judged).
- ``make gray-bus-report``: PASS, worst spread 142.9 ps, worst delay
  150.8 ps at SS; ``make gray-bus-doc GRAY_BUS_RUN=top_route_17`` wrote
  ``doc/gray_bus.rst``.
- ``make lane-layout-check``: PASS, 15 of 15 items.
- ``make top-layout-check``: PASS, 28 of 28 items; ``port_buffers`` as in
  top_route_16; SLVT 1.5% over the whole design (1,967 of 130,539 cells).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_12
     - top_route_15
     - top_route_16
     - top_route_17
   * - setup at SS (sign-off)
     - +6.1 ps
     - -5.5 ps
     - +8.6 ps
     - +8.5 ps
   * - hold, worst of every mode and corner (sign-off)
     - +9.7 ps
     - -5.6 ps
     - +0.35 ps
     - +9.2 ps
   * - hold flat over top and lanes at FF (``make flat-timing``)
     - passed
     - -3.2 ps
     - -3.7 ps
     - +5.1 ps
   * - slew pins over 0.32 ns at SS
     - 20, worst 0.3538 ns
     - 0
     - 0
     - 0, worst 0.289 ns
   * - clock slew at TT
     - passed
     - 86.0 ps
     - 50.0 ps
     - 50.0 ps
   * - core_clk flat skew at SS (clock report)
     - 94.0 ps
     - 124.8 ps
     - 85.2 ps
     - 85.2 ps
   * - SRAM clock pins at SS
     - 39.5 early, 34.2 late
     - 40.1 early, 39.7 late
     - 33.2 early, 33.6 late
     - 33.2 early, 33.6 late
   * - ``make top-layout-check``
     - passed
     - passed
     - passed
     - passed

What is left
------------

Both levels are signed off and every project script passes. Left: the
SRAM clock pins stand 33.2 ps early to 33.6 ps late against their launching
registers, where the plan asks for 20 ps (reported, not judged); pass 3 runs
hold repair alone, so its 12 hold buffers were judged for slew only by
sign-off (0 pins over); the cause of the resizer's stops in a pass that
edits no net first was not found; ``make handoff`` and the release runs
were not made on this build.
