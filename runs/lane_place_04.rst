Lane placement 4: the lane that the top reads, and CI from a clean tree
=======================================================================

The lane was placed again from the current RTL and constraints, before top
runs 2 and 3, which read its views. It was placed once in its own work area
and once from an empty one through ``make ci-flow``, and both gave the same
figures::

    SETUP slow wns 153.8 tns 0.0
    HOLD fast wns 13.2 tns 0.0
    CELLS 10357 SLVT 0 (0.0%) AREA 1944.5
    Design area 1965 um^2 56% utilization.

``make ci-flow`` took 6 min 34 s on 8 threads from an empty work area:
synthesis, floorplan and placement, the CI checks in both modes, the bad-lane
cases of both checks, sign-off's early run and the floorplan check, all of
which passed or failed as they must.

The clock tree step was run once on the CI database to try the clock tree
hook: the constraints were read again with ``clock_tree_built`` set, and the
repair found no setup failure and inserted 1,722 hold buffers for 1,583
endpoints. That database is not kept as a result; the clock tree belongs to
the next stage of the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - WNS / TNS at SS, func
     - +0.148 / 0 ns
     - +0.154 / 0 ns
   * - Hold at FF, ideal clocks
     - +0.013 ns
     - +0.013 ns
   * - Cells (SLVT)
     - 10,310 (0)
     - 10,357 (0)
   * - Utilization
     - 56%
     - 56%
   * - Abstract
     - 47.4 x 79.0 um
     - 47.5 x 79.2 um
