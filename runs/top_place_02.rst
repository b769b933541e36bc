Top placement 2: carry trees, and the lane's reset check
========================================================

With ``ADDER_MAP_FILE`` empty and ``SYNTH_ARGS = -noabc`` the top synthesized
to 55,267 cells with no ``HAxp5`` or ``FAx1`` left, and the floorplan repair
found 4 failing endpoints instead of hundreds. After global placement the
worst path in core_clk was -113 ps and the time counter's trim path met its
bound by +9.7 ps, but the worst figure was elsewhere::

    u_lane0/core_reset (sgr_lane)   276272.69 276570.59 -297.92 (VIOLATED)
    max_delay/setup group rx_clk0

Inside the lane, core_reset also clears the rx-side pointer reset flag
asynchronously, and the lane's timing model turns that into a setup check of
``core_reset`` against ``rx_clk``. The top timed it as a core_clk to rx_clk0
path with no exception. The top's constraints now bound every core_clk to
rx_clk path (only this one exists at the top) at 700 ps, as the lane does
inside. The figures below were taken on run 2's database with those
constraints; the repair in run 2 had spent some effort on the false figure.

The worst path left goes from the merge's group load to the field extractor's
message flag, 19 cells through the position hit, the session key compare and
the valid select (``sgr_merge`` ``group_load`` to ``sgr_fields``
``msg_valid``)::

    Startpoint: u_merge.group_load$_SDFF_PP0_ (core_clk)
    Endpoint: u_fields.msg_valid$_SDFF_PP0_ (core_clk)
     835.4   data arrival time
      -1.4   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (after global placement)
     - Run 2 (after detailed placement)
   * - WNS / TNS at SS, func
     - -0.646 / -78.8 ns
     - -0.001 / -0.001 ns
   * - Hold at FF, ideal clocks
     - -0.001 ns
     - -0.001 ns
   * - Cells (SLVT)
     - 55,966 (680, 1.2%)
     - 56,315 (183, 0.3%)
   * - Utilization
     - 54%
     - 55%
   * - Run time, synthesis to detailed placement, 8 threads
     - not finished
     - 37 min (global placement 24 min)

The floorplan check passed every item on this database (lane row with
10.8 um channels, twelve SRAMs in facing pairs, halos, 33.2% of M7 reserved,
supply pins on M9), and sign-off's early run passed lock, placement,
constrained, exceptions and sdc. Hold is judged with ideal clocks only; the
clock tree and routing were not run.
