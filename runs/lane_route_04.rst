Lane route 4: hold margin in ps, sign-off passes
================================================

The lane was taken again from lane_route_03's placement (the hold margin
does not touch placement) through the tree, global and detailed routing,
fill and GDS (``make lane-do STAGE=cts``, ``route``, ``finish``, 6 threads),
with ``HOLD_SLACK_MARGIN = 7``, now in ps (commit a0f3459). The views were
written one corner a session (``make lane-abstract``). Their pins are those
of lane_route_03; the LEF's obstruction starts 20 nm further east
(``RECT 0.757 0 49.763 84.501`` against ``0.737``).

Flow
----

The tree's repair inserted 1,967 hold buffers (772 in lane_route_03 at the
old, near-zero margin) and ended with every endpoint above 7 ps
(``final ... 7.004``); it first ran with 15 ps, which stopped at the buffer
limit (``RSZ-0060`` after 2,349 buffers). The global route's repair added
105. Detailed routing took 56 min and ended with 0 violations.

``make lane-layout-check`` passed all 15 items: 59.6% of the 48.4 x 82.1 um
core (13,052 cells and 761 taps), die 50.6 x 84.5 um (1.670), SLVT 45 of
13,052 cells (0.3%), wires on M1 to M6.

Sign-off
--------

``signoff run signoff/sgr_lane.toml -j 4 --out build/signoff/sgr_lane
--record`` at commit 3e5fa47 (26 min)::

    SIGNOFF PASS sgr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first start of this run failed only on ``slack``'s pending item (``nothing
fails under the pending row sgr_lane:slack: remove the row``); the row was
removed and the run started again.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_route_02
     - lane_route_04
   * - Setup, func SS
     - +0.127 ns
     - +0.081 ns
   * - Hold, func FF
     - -2.1 ps (47 endpoints)
     - +3.5 ps
   * - Hold, func SS / shift SS
     - -30.7 ps in shift
     - +15.6 ps
   * - rx_clk insertion, skew (SS)
     - 209 ps, 27 ps
     - 210 ps, 25 ps
   * - core_clk insertion (SS)
     - 149 ps
     - 144 ps
   * - Cell area, utilization
     - 2,200 um2, 56.0%
     - 2,343 um2, 59.6%
   * - Power (TT, the bench's workload)
     - 1.53 mW
     - 1.52 mW
   * - IR drop
     - 0.24%
     - 0.18%
   * - Lines, branches; mutants
     - 98.5%, 98.6%; 93%, 90%
     - 98.5%, 98.6%; 93%, 90%

``runs/signoff.csv`` holds this run's figures. ``runs/sgr_lane.png`` is
drawn from this run's routed database (``make lane-picture``).

The run lists four mutant survivors: ``u_write.writer_wait`` stuck at 0,
the level synchroniser's first stage stuck at 0, and two control mutants
(``u_block_lock.block_lock`` under ``rx_reset``, ``u_read.guard_step`` stuck
at 0). The lane's kill rates (93% and 90%) are above the limits (85%, 70%).
