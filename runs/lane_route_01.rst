Lane route 1: the first lane through clock tree, routing, GDS and sign-off
=========================================================================

The lane was built from an empty work area to GDS (``make lane-final``, 8
threads, 50 min, of which 30 min detailed routing) with the clock tree hooks
``cts_prepare.tcl`` and ``post_cts.tcl``: clock wires estimated on M5, the
constraints read again once the tree was built, repair at the slow and fast
corners with a 10 ps hold margin, and the HB delay cells freed for hold
repair. Then ``signoff run signoff/sgr_lane.toml`` ran every check on it.

The tree and repair
-------------------

The tree builder found one ICG on ``core_clk`` and 14 on ``rx_clk`` (one for
each lane buffer entry) and built them as macro sinks, with the registers on
their own trees. Hold repair inserted 756 buffers after the tree and 198 at
global route, nearly all on scan links (flop output to the next flop's
``SI``)::

    [INFO RSZ-0046] Found 756 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 756 hold buffers.
    core_clk period_min = 738.96 fmax = 1353.25

Global route had no overflow (M2 37%, M3 46%, M4 11%, M5 13%), and detailed
routing ended with 0 violations after five stubborn-tile passes over two M3
spacing markers.

Sign-off
--------

Sign-off passed lock, size, design, bench, coverage (98.5% of lines, 98.6% of
branches), placement, grid, routing (0 router markers), power (1.54 mW), ir
(0.27%), drc (0 judged markers; 14,633 in rules that stock blocks break),
lvs, parasitics, corners, clocks (latency 211 ps, skew 25 ps, clock slew
22 ps), sdc, constrained, exceptions, structure and rtl. It missed:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - slack
     - ``hold/func/FF: -0.004662 ns ... entry_q[110]/QN to ...entry_q[110]/SI;
       97 of 6481 endpoints miss``
     - The flow's placement estimate read the scan links 5 ps longer than
       sign-off's extraction; the 10 ps margin was too small.
   * - slack
     - ``hold/shift/SS: -0.05643 ns, scan_in[1] to ...entry_q[60]/SI; 135 of
       6484 endpoints miss``
     - The flow timed only the functional constraints, in which the scan
       inputs are held at 0 and ``rx_data`` has a 400 ps minimum. The 132
       ``rx_data`` inputs and three scan inputs had no hold repair for shift.
   * - slack
     - ``recovery/shift/SS: -3.0786 ns, core_reset to
       u_reset.u_release_meta.q/RESETN``
     - The shift constraints bounded the pointer reset flag's clear at
       700 ps from ``core_clk``, less than the 3.5 ns that shift gives
       ``core_reset`` outside the lane.
   * - electrical
     - ``port_buffers: 6 ports meet logic with no buffer``: the scan ports
     - The flow buffers ports before the chains are stitched, while the scan
       ports are unused.
   * - crossings
     - ``1927 crossings with no [[crossing]] entry``
     - The configuration listed no crossing yet.
   * - gatesim
     - ``Assertion failed in sgr_top_tb.dut.u_config.apply_once`` at 1 ns,
       from random starts
     - The top's assertions, which this bench runs around the lane, were
       checked from time 0, before any reset had set the state.

The routed lane filled 64.5% of its core (the layout check), against the
specification's 58%: the tree and 954 hold buffers added 8 points to the
56.4% of placement.

Fixes for the next run
----------------------

- ``CORE_UTILIZATION`` 48 to 42 and ``HOLD_SLACK_MARGIN`` 0.01 to 0.02 ns.
- A flow SDC (``constraints/sgr_lane.flow.sdc``): the functional
  constraints, with the scan inputs and ``rx_data`` given shift's minimum
  delay, so that hold repair covers shift.
- ``scan_stitch.tcl`` buffers each scan port after stitching.
- The shift constraints bound the flag's clear at 4.2 ns.
- ``[[crossing]]`` entries for the Gray pointers and status bits, the lane
  buffer read and the two resets.
- The assertions of the top and order path wait for a first reset, as the
  lane's own did.

The sign-off run read the lane's files while they were moved away for the
next run, so its gatesim, equiv and mutants results are from that run's
inputs as far as they were read; they are not used as figures.

Correction
----------

``HOLD_SLACK_MARGIN`` is read in the Liberty's time unit, which is ps in
this kit. The 0.01 of this run and the 0.02 of lane_route_02 were therefore
0.01 and 0.02 ps, not the 10 and 20 ps written above; the flow repaired hold
to zero. lane_route_03 found this (runs/lane_route_03.rst).
