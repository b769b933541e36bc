Top route 12: the proof run, with the clock window, the scan inputs' early start and the ECO's margins
=====================================================================================================

This run is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=14`` in a clean
clone of commit 4874d12 with an empty build folder: both levels built from
RTL, the top through its ECO passes, ``signoff run`` at both levels and the
project's scripts, in one command.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Miss in top_route_11
     - Cause read
     - Change (commit)
   * - shift hold -4.3 ps at FF at ``scan_in[1]`` to its chain's first
       flop (sign-off), -5.7 ps in ``make flat-timing``
     - the flow and the ECO read this path as met on their own
       constraints (+8.6 ps or more at FF); sign-off's shift mode, one
       corner at a time, read it 4.3 ps short
     - the flow's constraints start the top's own scan inputs 15 ps early
       (``$scan_early`` in ``constraints/sgr_top.flow.sdc``), so that the
       flow's hold repair covers the gap (8a89cfe)
   * - 8 pins over the 0.32 ns slew limit at SS (worst 0.339 ns), one output
       at 23.31 fF against 23.04 fF
     - the ECO's design repair read them within limits on its own
       extraction
     - the ECO's design repair keeps 10% slew and 5% load margin
       (``SGR_ECO_SLEW_MARGIN``, ``SGR_ECO_CAP_MARGIN``, 8a89cfe)
   * - core_clk flat skew 104.3 ps at SS against 100 (``make clock-report``)
     - a probe of the register clock arrivals on top_route_11's routed
       database (flow's extraction, SS) grouped by clock gate: the earliest
       registers were the configuration snapshot gate's leaves (388.1 ps by
       the clock report, a branch that spans 388 to 465 ps) and the frame
       aligner's queue entries (392 to 416 ps); the latest the ingest
       header gate's 32 registers (484 to 492 ps), behind two of the tree
       builder's latency-balancing buffers after a leaf, and the ECO's
       delayed field and result gates (up to 483 ps). Both ends come from the
       tree builder's balance on its own estimates, not from the ECO's two
       delayed gates, which stand inside the range
     - the timing ECO slows every leaf buffer whose earliest register comes
       more than 93 ps before the latest register at SS: it takes a smaller
       buffer, or a BUFx4 in front of the leaf, and repeats until no leaf is
       early, since a leaf's size moves its siblings
       (``flow/scripts/eco_clock_window.tcl``, ``SGR_ECO_CLOCK_WINDOW``,
       4874d12). On top_route_11's database it took the spread on the
       flow's extraction from 105.2 to 93.0 ps with 35 leaves changed in
       four rounds, and a dry run of the ECO then needed 103 hold buffers
       more.

Before the clock window, slowing the snapshot gate's whole branch by a
buffer at its clock pin was weighed: setup out of its 963 registers had
186 ps to spare, but hold into them stood at the 10 ps margin, so the whole
branch would have needed hold repair. Only the early leaves move instead.

Synthesis, placement and the tree
---------------------------------

Synthesis gave 55,055 cells at the top by Yosys's count, as in top_route_11.
After the tree the flow's repair found 13,108 hold endpoints and inserted
11,419 hold buffers, and the hold fix 406 delay cells (top_route_11: 13,106,
11,417 and 406), the same class of shift paths across the tree's branches
that runs/top_route_11.rst describes. The tree stage took 10 min 37 s.

Global route and detailed route
-------------------------------

Global route: no overflow, 17.69% of the capacity used, 870,036 um. After
the global-route repair: setup -22.34 ps, hold -2.53 ps at the flow's
corners (top_route_11: -28.07 and +8.02 ps); the hold fix added 1,631 delay
cells and left 5 endpoints below its 10 ps margin for their setup slack.
The stage took 29 min 56 s.

The router took 26,290, 3,732, 2,563, 63, 9, 9 and 0 violations in 1 h 16
min at 12 threads (34.2 GB at its peak).

ECO
---

``make top-signed`` ran the first pass on its own extraction of
``5_3_fillcell.odb`` and, since that pass left a setup and a hold miss
after its route, the second pass on the first pass's wires. Each pass's
first route attempt stopped on a scan input without access point
(DRT-1231), and its second attempt, with that pin's net routed again too,
routed (``eco_route`` in ``mk/flow.mk``, first met here on the top).

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (setup, hold)
     - Clock and repair
     - Nets routed again
     - Router
     - After its route
   * - 1
     - -34.7 ps, -11.1 ps
     - 5 clock leaves split or moved; clock window: registers from 384.2
       to 494.7 ps at SS, spread 110.6 ps, to 93.0 ps in four rounds, 76
       leaves resized and 159 behind a BUFx4 of their own; 9 buffers for
       slew and load; 11 cells resized for setup; 661 hold buffers; 932
       cells added or resized
     - 1,693
     - attempt 1 stopped on
       ``u_order.u_ingest.gen_insert_entry[0].entry_data[99]``'s SI;
       attempt 2: 3,379, 134, 75, 1 and 0 violations, 22 min
     - -8.5 ps, -2.0 ps
   * - 2
     - -8.5 ps, -2.0 ps
     - 1 clock leaf split; clock window: registers from 402.2 to 494.8 ps,
       spread 92.7 ps, no leaf changed; 6 cells resized for setup; 419 hold
       buffers; 425 cells added or resized
     - 848
     - attempt 1 stopped on ``u_seqcheck.g_session[4].base_q[30]``'s SI;
       attempt 2: 873, 61, 31, 11, 5 and 0 violations, 17 min
     - +6.1 ps, +9.7 ps

Each figure is the flow's, on the pass's own extraction, with the slow and
fast corners loaded together; the clock window's arrivals are the slow
corner's late arrivals over 1.05. The two passes took 1 h 50 min from the
first extraction to the second pass's route (05:08 to 06:58), of which the
two stopped attempts took about 50 min. The stopped attempts are the cost
of the restart: a route that stops on DRT-1231 is started again from the
repair's database, not from where it stopped.

The clock window changed many more leaves here than on top_route_11's
database (235 against 35): before this run's ECO the earliest register
stood at 384.2 ps on the flow's extraction, against 396.6 ps on
top_route_11's routed database after its two ECO passes.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/sgr_lane.toml -j 14``, which
ended ``SIGNOFF PASS sgr_lane: 27 passed; not applicable: lock, frozen,
macros, antenna, rebuilt, levels, faults`` (``lock`` has nothing to compare
in a clean clone outside the project's home), then ``signoff run
signoff/sgr_top.toml -j 14`` on the top after its two ECO passes (about 31
min; rtl 1,816 s, drc 1,440 s)::

    OPEN  electrical   7 of 13 items passed, 244 s
            fail slew/func/SS: 20 pins over; worst _86531_/B1 0.3538 ns (at most 0.32), _85996_/B2 0.3536 ns (at most 0.32)
            fail slew/func/TT: 17 pins over; worst _86531_/B1 0.3534 ns
            fail slew/func/FF: 17 pins over; worst _86531_/B1 0.3631 ns
            (the same three in shift)
    FAIL  slack        42 of 43 items passed, 246 s
            fail pending/*: nothing fails under the pending row sgr_top:slack: remove the row
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL sgr_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Every slack item passes: setup +6.1 ps at SS, hold +9.7 ps at the worst
corner, in both modes; the shift hold miss of top_route_11 is gone with the
scan inputs' early start. ``slack`` fails only on its pending row, which
this run's layout no longer needs; the row is removed. Every load item
passes. The slew items are open: 20 pins at SS, 2.5 times top_route_11's 8,
in spite of the design repair's 10% margin. That repair runs before the
hold repair in each pass, and the drivers of these pins were not read, so
whether the hold buffers drive them is not known. Sign-off was not run
again on this build with the slack row removed, ``runs/signoff.csv`` was not
renewed (``record`` passes against top_route_09's figures), and the top's
release run was not made: ``signoff run signoff/sgr_top.toml --release
--record`` stopped at once with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, and there was no
time left in the session for a record run and a release run. The lane's
release run on this build (``--release -j 2``) ended ``SIGNOFF PASS
sgr_lane: 27 passed``.

Figures of ``report.json``: setup +6.1 ps, hold +9.7 ps; core_clk skew
94.0 ps by sign-off's count; static drop 1.22% against the top's 2.5%;
86.7 mW; 74,814 placed cells, 12,617 um2 of cells; 718,974 um of wire.

Project scripts
---------------

``make signoff`` ran them on sign-off's parasitics of both levels; every
one passes:

- ``make scan-shift``: PASS at both levels.
- ``make flat-timing``: PASS, func and shift at SS and FF.
- ``make clock-report``: PASS. core_clk flat over top and lanes: 519.9 ps
  of insertion and 94.0 ps of skew at SS (top registers 391.9 to 485.9 ps),
  372.4 and 82.1 ps at FF; rx_clk 246.6 and 24.4 ps at SS in each lane.
- ``make gray-bus-report``: PASS; ``make gray-bus-doc
  GRAY_BUS_RUN=top_route_12`` wrote ``doc/gray_bus.rst`` from it.
- ``make lane-layout-check`` and ``make top-layout-check`` (28 items, 0
  failed): PASS. SLVT 0.3% in the lane, 2.5% at the top, 1.6% over the
  whole design (2,020 of 129,090 cells).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_11
     - top_route_12
   * - setup at SS
     - +10.4 ps
     - +6.1 ps
   * - hold, worst of every mode and corner
     - -4.3 ps (shift, FF, 1 endpoint)
     - +9.7 ps
   * - slew pins over 0.32 ns at SS
     - 8
     - 20
   * - outputs over their load limit
     - 1
     - 0
   * - core_clk flat skew at SS (clock report)
     - 104.3 ps
     - 94.0 ps
   * - ECO time, two passes
     - 60 min
     - 1 h 50 min (two route attempts stopped on DRT-1231)

The top picture (``runs/sgr_top.png``) is drawn from this run's routed top.
``make handoff`` was not run on this build.
