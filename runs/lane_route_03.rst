Lane route 3: the committed flow SDC, and hold margins in the wrong unit
=======================================================================

The lane was built from an empty work area to GDS (``make lane-final``, 6
threads, commit 39ab2e7): the committed flow SDC (scan inputs at a delay of
0), and ``HOLD_SLACK_MARGIN`` raised from 0.02 to 0.04, meant as 40 ps. Its
views were written one corner a session (``make lane-abstract``); the LEF is
byte for byte that of lane_route_02.

Results
-------

Detailed routing took 55 min and ended with 0 violations. ``make
lane-layout-check`` passed all 15 items: 56.6% of the 48.4 x 82.1 um core,
SLVT 45 of 11,939 cells (0.4%). The tree's repair inserted 772 hold buffers,
the global route's repair 187 more.

``signoff run signoff/sgr_lane.toml -j 6 --record`` was stopped after its
timing group, once it showed the result below; the shift minimum on the scan
inputs now holds (lane_route_02's -30.7 ps at SS is gone), but hold at FF still
misses on the same kind of scan link as before::

    OPEN  slack        34 of 36 items passed, 148 s
        fail hold/func/FF: -0.002413 ns (at least 0),
          u_entries.g_entry[8].entry_q[106]$_DFF_P_/QN to
          u_entries.g_entry[7].entry_q[106]$_DFF_P_/SI; 37 of 6481 endpoints miss

Diagnosis
---------

The same path in the flow's own session on the tree before repair
(``4_1_tree.odb``, placement estimate, the tree's clock wires on M5) read
+3.1 ps, and ``repair_timing -hold -hold_margin 0.04`` reported every endpoint
within its margin (``final ... 0.049``) while leaving that path at +3.1 ps.
The margin is read in the Liberty's time unit, which is ps in this kit: 0.04
is four hundredths of a ps. The flow repaired hold to zero, and extraction
took the scan links between entries on different clock gates 5.5 ps lower
(+3.1 to -2.4 ps: the capture branch of ``g_entry[7]`` comes 25 ps after the
launch branch of ``g_entry[8]``).

Changes for the next run
------------------------

- ``HOLD_SLACK_MARGIN`` is now given in ps: 7 in the lane (15 stopped the
  tree's repair at the buffer limit, ``RSZ-0060`` after 2,349 buffers, since
  nearly every scan link needs delay) and 10 at the top.
- lane_route_04 starts again from this run's placement, which the margin
  does not touch.
