Top placement 3: final constraints, timing met at placement
===========================================================

This run took the top RTL as it stood at 20:02, the lane views of the lane's
current placement (``lane_place_04``) and the constraints with the lane reset
bound, from synthesis to detailed placement. The repair after global
placement started from 130 failing endpoints and ended at::

    worst slack max 0.24
    tns max 0.00

A fresh session on the placed database, with both corners and the committed
constraints, gave::

    SETUP slow wns 4.2 tns 0.0
    HOLD fast wns -0.9 tns -2.4
    CELLS 56286 SLVT 144 (0.3%) AREA 10034.1

The worst path is the one that the plan keeps in one cycle on purpose: an
in-flight way's read data, the 64-bit order ID compare, the hit and way select
and the held time register (``sgr_inflight``), 14 cells after the SRAM::

    Startpoint: u_order.u_inflight.gen_way[0].u_way.u_ram (fakeram_256x128)
     239.8   u_order.u_inflight.gen_way[0].u_way.u_ram/rd_out[41]
     836.1   u_order.u_inflight.result_held_time[30]$_DFF_P_/D
       4.2   slack (MET)

The SRAM's clock to output (218 ps, 240 ps with its 10% derate) comes from
its typical view only, so this slack is an estimate. The next paths end at
the field extractor's session and bucket (+5.5 and +5.6 ps, ``sgr_fields``),
and the time counter's trim path from the ring shadow meets its 889 ps bound
by 15.7 ps (18 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - WNS / TNS at SS, func
     - -0.001 / -0.001 ns
     - +0.004 / 0 ns
   * - Hold at FF, ideal clocks
     - -0.001 ns
     - -0.001 ns
   * - Cells (SLVT)
     - 56,315 (183, 0.3%)
     - 56,286 (144, 0.3%)
   * - Utilization
     - 55%
     - 55%
   * - Run time, synthesis to detailed placement, 8 threads
     - 37 min
     - 33 min (global placement 22 min)

The floorplan check passed all 16 items, the CI checks passed in both modes
(19,706 shift endpoints behind clock gates held open by scan_en counted
apart), and sign-off's early run passed on the placed database and on the
synthesized netlist. Hold was not repaired and is judged with ideal clocks;
the clock tree, routing and IR drop were not run.
