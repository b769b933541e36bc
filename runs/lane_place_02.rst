Lane placement 2: floorplan sized for the clock tree
====================================================

With the exceptions bound again after the scan swap, the flow and a fresh
session agree. The core was also enlarged: run 1 reached 60% at placement, and
the clock tree and hold repair that follow add a few points, so
``CORE_UTILIZATION`` went from 52 to 48 (the synthesized netlist grows by 14%
through the scan swap, port buffers and repair before it is placed).

The worst path is inside the read side of the lane buffer. It starts at the
second stage of the write pointer synchronizer and ends at the overrun flag::

    Startpoint: u_read.u_wr_gray_sync.q[2]$_DFF_P_ (core_clk)
    Endpoint: u_read.overrun$_SDFF_PP0_ (core_clk)
      85.6   u_read.u_wr_gray_sync.q[2]$_DFF_P_/QN
     695.4   u_read.overrun$_SDFF_PP0_/D, 15 cells later
     144.7   slack (MET)

The path decodes the synchronized Gray code into a position, takes its
distance to the read position and compares it with the guard limit
(``sgr_lane_read``: ``wr_position_next``, ``distance``, ``guard_stay``). The
next paths end at the lane_word outputs (+156 ps against the 540 ps budget) and
at the read pointer (+172 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS / TNS at SS, func
     - +0.146 / 0 ns
     - +0.145 / 0 ns
   * - Hold at FF, ideal clocks
     - not measured
     - +0.013 ns
   * - Utilization
     - 60%
     - 55%
   * - Core
     - 42.0 x 71.3 um
     - 43.7 x 74.2 um
   * - Cells (SLVT)
     - 9,772 (132)
     - 9,760 (0)
   * - Run time, synthesis to detailed placement
     - 8 min 38 s
     - 9 min 4 s

Routing, the clock tree and hold repair were not run, so hold is judged with
ideal clocks only.
