Lane placement 1: exceptions lost in the scan swap
==================================================

The first placement of the lane RTL (LANE_DEPTH 12, 9,770 cells) ran synthesis,
floorplan, global placement, repair and detailed placement in one pass. The
repair after global placement reported::

    [INFO RSZ-0094] Found 132 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -1458.44
    tns max -192230.58

A fresh session on the same database, with the constraints read from
``constraints/sgr_lane.func.sdc``, showed +146 ps on the same paths, so the
flow was timing against other constraints than the ones written. The
constraints that the flow carries from stage to stage (``2_floorplan.sdc``)
held this line::

    set_max_delay -ignore_clock_latency -from [get_clocks {rx_clk}] 888.8900

The lane buffer read bound names the head register's D pins. The scan swap
replaces each flop by destroying it and creating its scan twin under the same
name, and OpenSTA drops a destroyed pin from every exception that named it. The
read bound lost its whole ``-to`` list and became an 889 ps bound on every
rx_clk path, with their hold checks removed. Every rx_clk path longer than one
core cycle then failed.

The swap script now clears the clock-based exceptions and reads the
constraints again once the flops are swapped, and every object list in the
constraints stops the read when it is empty, so that an exception can never
widen silently.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1, as the flow saw it
     - Run 1, constraints read again
   * - WNS at SS, func
     - -1.458 ns
     - +0.146 ns
   * - Endpoints failing
     - 132
     - 0
   * - Utilization
     - 60%
     - 60%

Hold, clock tree and routing were not run. The utilization of 60% was above
the target of 58% before the clock tree, which the next run corrects.
