Lane placement 3: scan enable tree and the final lane depth
===========================================================

The abstract written from run 2 gave the lane's ``scan_en`` pin a load of
3,492 fF::

    pin("scan_en") {
      direction : input;
      capacitance : 3491.8140;

The functional constraints hold ``scan_en`` at 0, and repair_design leaves a
constant net alone, so the net that reaches all 2,949 scan flops and the 15
clock gates had no buffer at all. A ``PRE_RESIZE_TCL`` hook now frees
``scan_en`` while repair_design runs and the repair hook holds it at 0 again
before timing repair. Repair then reported::

    [INFO RSZ-0038] Inserted 109 buffers in 1 nets.

and the pin load fell to 22.8 fF.

This run also took the RTL with ``LANE_DEPTH`` at 14, and constraints that
hold the scan inputs at 0 in functional mode and give the reset pin its clock,
so that check_setup is clean in both modes. It is the lane that the top's
first placement reads as an abstract (47.4 x 79.0 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (depth 12)
     - Run 3 (depth 14)
   * - WNS / TNS at SS, func
     - +0.145 / 0 ns
     - +0.148 / 0 ns
   * - Hold at FF, ideal clocks
     - +0.013 ns
     - +0.013 ns
   * - Utilization
     - 55%
     - 56%
   * - Cells (SLVT)
     - 9,760 (0)
     - 10,310 (0)
   * - Scan flops in chains 0, 1, 2
     - 1,388, 1,387, 174
     - 1,525, 1,524, 176
   * - scan_en pin load
     - 3,492 fF
     - 22.8 fF
   * - Run time (4 threads from run 3)
     - 9 min 4 s
     - 6 min 28 s

The worst path is unchanged: ``u_read.u_wr_gray_sync.q[2]`` to
``u_read.overrun``, 15 cells. The clock tree, hold repair and routing were
not run.
