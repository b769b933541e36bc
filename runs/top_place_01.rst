Top placement 1: ripple adders from the platform's adder map
============================================================

The first top run read the lane abstract of lane run 3 and the top RTL as it
stood, 54,547 cells after synthesis with 15,494 flops, 12 SRAMs and 4 lanes.
The floorplan placed the lanes at x = 11.9, 68.6, 125.4 and 182.1 um with
10.7 um channels, the in-flight pairs at x = 98.4 and 129.1 um around a
14.0 um channel, and the replay pairs east of them. Global placement finished
with the chains stitched::

    Scan chain 0 on core_clk: 3679 flops
    Scan chain 3 on core_clk: 3677 flops
    Scan chain 4 on ring_clk: 762 flops

Timing after global placement was far from the target::

    SETUP slow wns -645.8 tns -78796.9
    Endpoint: u_seqcheck.g_session[1].base_q[30]$_DFF_P_
    Endpoint: u_config.time_now[62]$_SDFF_PP0_ (ring_clk shadow_trim, 888.9 ps bound)

Both paths end in a chain of 40 ``HAxp5``/``FAx1`` carry cells and inverters,
one per bit: the platform's adder map turns every ``$alu`` into a ripple of
half and full adders. The sequence window's base update and the 64-bit time
counter with its trim add are such adders, and no amount of sizing repairs a
ripple of that length at 889 ps. The repair after global placement was stopped
after 100 iterations at -597 ps.

The next run leaves ``ADDER_MAP_FILE`` empty, so that Yosys maps adders through
the Kogge-Stone carry tree that the flow already passes to ``synth``, and sets
``SYNTH_ARGS = -noabc``, as the kit's notes give for this case.

.. list-table::
   :header-rows: 1

   * - Figure (after global placement)
     - Run 1
   * - WNS / TNS at SS, func
     - -0.646 / -78.8 ns
   * - Hold at FF, ideal clocks
     - -0.001 ns
   * - Cells (SLVT)
     - 55,966 (680, 1.2%)
   * - Utilization (cells, taps and macros over the core)
     - 54%
   * - Run time to global placement, 8 threads
     - 31 min

Detailed placement, the clock tree and routing were not reached.
