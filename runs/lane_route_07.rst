Lane route 7: rx_data hold in shift against the rx_clk pin, signed off
=====================================================================

The top's sign-off of top_route_04 missed shift hold by 130.3 ps at SS at the
lanes' ``rx_data`` pins. The top gives those pins a minimum of 0 at its own
mean clock arrival, which for a hardened lane is its clock pin, while the lane
had repaired them for 0 at its registers' mean arrival, about 210 ps later at
SS. The lane's flow constraints now give ``rx_data`` its shift minimum against
the ``rx_clk`` pin (commit 59a6706). The lane was rebuilt from synthesis with
``make lane-abstract`` at 6 threads, beside the top's runs, from commits
59a6706 and be35bb4.

Tree and hold
-------------

The first tree step stopped in hold repair at the resizer's default buffer
limit, 20% of the cells::

    [INFO RSZ-0032] Inserted 2350 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With ``SGR_MAX_BUFFER_PERCENT = 40`` (commit be35bb4) it ended at the margin::

    final |       0 |    2512 |            0 |   +11.9% |   7.004 |   0.000 | ...
    Hold fix: 1 delay cells added; 0 endpoints still below 7 ps, 0 of them left for their setup slack

That is 545 hold buffers more than lane_route_06 (1,967). The views' hold
requirement at ``rx_data[0]`` against the lane's ``rx_clk`` pin moved as
intended:

.. list-table::
   :header-rows: 1

   * - View
     - lane_route_06
     - lane_route_07
   * - slow
     - +91.0 ps
     - -185.7 ps
   * - fast
     - +68.6 ps
     - -78.2 ps

Detailed routing took five passes (4,689, 569, 417, 2 and 0 violations) in
1 h 13 min at 6 threads, with the top's tree step and a CI trial on the same
cores.

Sign-off
--------

``signoff run signoff/sgr_lane.toml --record -j 3`` (26 min)::

    PASS  slack        36 of 36 items passed, 366 s
    PASS  gatesim      12 of 12 items passed, 1160 s
    PASS  drc          3 of 3 items passed, 1410 s
    SIGNOFF PASS sgr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_route_06
     - lane_route_07
   * - setup at SS (recovery of core_reset)
     - +80.8 ps
     - +80.7 ps
   * - hold at FF and SS
     - +3.5 ps, +15.7 ps
     - +5.1 ps, +20.0 ps
   * - cell area, utilization
     - 2,342.7 um2, 59.5%
     - 2,396.3 um2, 60.9%
   * - core_clk and rx_clk arrival at SS
     - 144.1 ps, 209.7 ps
     - 144.2 ps, 211.6 ps
   * - power
     - 1.52 mW
     - 1.57 mW

``make lane-layout-check`` passes all 15 items on the routed lane (utilization
60.9% against 58% +/- 4 points). The lane's ``core_clk`` arrival is within
0.1 ps of lane_route_06's, so the top's tree, built on lane_route_06's views,
stays balanced to it. Flat timing, the clock report and the Gray-bus report
were not run on this lane, since the top around it is not routed yet.

Rebuilt from an empty work area
-------------------------------

The lane was built again from the same commits' files on a new machine
(``make lane-abstract FLOW_THREADS=8``, 24 min) and signed off again
(``signoff run signoff/sgr_lane.toml --record -j 3``, 16 min)::

    SIGNOFF PASS sgr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every figure that the run writes to ``runs/signoff.csv`` is unchanged (setup
+80.7 ps, hold +5.1 ps, 2,396.3 um2 of cells, 74,425 um of wire), so the
flow repeats exactly at a fixed thread count.
