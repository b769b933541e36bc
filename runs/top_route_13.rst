Top route 13: the key change and joint reset mends, laid out and signed off again
=================================================================================

This run is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=14`` in the project's
checkout with an empty build folder, on a machine with no earlier build: the
lane from the files of commit 781afe2 (the lane's inputs are the same at
e7b4633), then the top from RTL at commit e7b4633 through its ECO passes,
``signoff run`` at both levels and the project's scripts. Only the top's own
RTL changed since top_route_12; the flow, the constraints and the ECO
scripts are those of top_route_12.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause read
     - Change (commit)
   * - a message of the old key that waits in the sequence check's message
       queue for its FCS verdict when the key changes is later checked
       against the cleared session and writes its result back: a gap and a
       run of resend requests, or a bit that makes the new venue's message a
       duplicate
     - ``sgr_seqcheck`` kept the key change's cancel only for the message
       under check; ``key_clear`` is a one-cycle pulse, so a queued message
       was popped later with no cancel
     - a cancel mark for each queue entry, set by its session's
       ``key_clear`` (also for an entry written in that cycle) and taken at
       the pop (029610b)
   * - resets of ring and core that overlap or follow each other within two
       cycles of the receiving clock give a phantom apply, sweep or
       snapshot, or an apply busy through the core reset
     - ``sgr_config`` and ``sgr_ring_node`` each decided "both in reset"
       from their own reset and a two-flop copy of the other's, so one side
       cleared its half of a handshake pair and the other did not
     - the joint reset is decided once, in ``sgr_config``, which clears the
       acknowledgements and has the ring node clear its request toggles
       through ``pair_clear`` and ``pair_clear_done``; no request fires until
       the answer has come and gone (029610b). The node's port stages, which
       made the same decision, have no reset now: a first trial that
       cleared them on the core's request cut the first packet after a ring
       reset that began within about 1 ns of a core reset's end
       (``resetpair``, case A at 0 and 1 ns), so they run on through every
       ring reset (e7b4633)

Tests
-----

``tests/top/run_tests.sh``, on 781afe2's RTL and on e7b4633's:

.. list-table::
   :header-rows: 1

   * - Unit test
     - 781afe2
     - e7b4633
   * - ``seqcheck`` (key change swept over every cycle of a burst, old
       numbers 41 to 68 at 213 positions and 3 to 27 at 187)
     - 144 passed, 4 failed
     - 148 passed
   * - ``resetpair`` (the pins through the reset synchronizers, cases A and
       B at 0 to 25 ns in 1 ns steps)
     - 1262 passed, 116 failed
     - 1378 passed
   * - ``ring`` (with the back-to-back run of 2ca297a)
     - 324 passed (without that run)
     - 335 passed

On 781afe2 ``seqcheck`` saw resend requests after the change at 206 and 180
of the positions, and for 3 to 27 a duplicate and an untaken new message at
180. ``resetpair`` saw case A fail at 0 to 12, 14, 15 and 18 ns (a phantom
snapshot and sweep, the trim added again at 0 and 1 ns) and case B at 0 to
11 ns (``STATUS`` 111 through the core reset, the key read back as 0, the
apply lost, then a phantom snapshot and sweep).

``signoff run signoff/sgr_top.toml --only mutants`` on e7b4633 caught 27 of
30 and 16 of 20; its draw holds a new survivor, the ring node's word count
stuck so that a header is found only after an idle word, which the top
bench's ring master never tests. The ring unit test's back-to-back run fails
on it (``make top-mutants``: 328 passed, 7 failed), and passed it before
(324 of 324).

``make test`` in a clean clone of 2ca297a with ``SIGNOFF_THREADS=3``: ``test:
6 passed, 0 failed`` in 32 min 44 s.

Synthesis, placement and the tree
---------------------------------

Synthesis gave 55,434 cells at the top by Yosys's count (top_route_12:
55,055). The lane took 21 min to its views, and the top 16 min from
synthesis to detailed placement. After the tree, the flow's repair found
13,326 hold endpoints; its log reports 993 hold buffers and ends with
``RSZ-0064 Unable to repair all hold checks within margin``, and the hold
fix then added 1,301 delay cells (top_route_12: 11,419 hold buffers and 406
delay cells). The tree stage took 11 min 40 s. The OpenROAD build on this
machine reports its hold repair differently from the one that made
top_route_12, and the two were not compared.

Global route and detailed route
-------------------------------

Global route: no overflow, 864,501 um. After the global-route repair: setup
-35.54 ps, hold -8.08 ps at the flow's corners (top_route_12: -22.34 and
-2.53 ps); the hold fix added 1,295 delay cells and left 25 endpoints below
its 10 ps margin for their setup slack. The router took 25,171, 3,293,
2,322, 70, 8, 8 and 0 violations in about 65 min at 12 threads.

ECO
---

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (setup, hold)
     - Clock and repair
     - Nets routed again
     - Router
     - After its route
   * - 1
     - -33.0 ps, -10.5 ps
     - 10 clock nets split; clock window: registers from 390.9 to 526.0 ps
       at SS, spread 135.1 ps, to 133.2 ps in four rounds, 366 leaves
       resized, 675 behind a BUFx4 of their own, 236 still early; 17
       buffers for slew and load; 37 setup endpoints repaired; hold from
       1,626 endpoints to +2.8 ps; 2,574 cells added or resized
     - 4,322
     - attempts 1 and 2 stopped on DRT-1231 at the SI pins of
       ``u_host_out.g_trailer_entry[3].fields_q[80]`` and
       ``u_host_out.g_data_entry[12].beat_q[39]``; attempt 3 routed
     - -64.7 ps, -35.4 ps
   * - 2
     - -64.7 ps, -35.4 ps
     - clock window: registers from 413.1 to 523.7 ps, spread 110.7 ps, to
       92.7 ps with 1 leaf resized and 82 behind a BUFx4; 9 setup
       endpoints; hold from 795 endpoints to +6.9 ps; 844 cells added or
       resized
     - 1,785
     - routed at the first attempt, 0 violations
     - -29.6 ps, +6.0 ps

Each figure is the flow's, on the pass's own extraction. The two passes took
2 h 12 min (01:11 to 03:23), of which the first pass's three route attempts
took 1 h 31 min.

The latest register of core_clk before the ECO stood at 526.0 ps, against
494.7 ps in top_route_12, so the clock window had a far wider spread to
close and could not close it in the first pass: 236 leaves were still early
when its sizes ran out. The first pass's many leaf changes and 1,444 hold
buffers left worse timing after its route than before it, and the second
pass took setup back to -29.6 ps.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/sgr_lane.toml -j 14``, which ended
``SIGNOFF PASS sgr_lane: 28 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults``, then ``signoff run signoff/sgr_top.toml
-j 14`` on the top after its two ECO passes (29 min; rtl 1,869 s, drc
1,475 s)::

    OPEN  electrical   11 of 13 items passed, 243 s
            fail slew/func/SS: 11 pins over; worst _58243_/A2 0.3803 ns (at most 0.32), hold29190/Y 0.3773 ns (at most 0.32)
            fail slew/shift/SS: 11 pins over; (the same pins)
    FAIL  slack        41 of 42 items passed, 251 s
            fail setup/func/SS: -0.029643 ns (at least 0), u_merge.group_blocks[66]$_DFF_P_/QN to u_fields.msg_valid$_SDFF_PP0_/D; 7 of 33422 endpoints miss, by 0.07557 ns in all
    FAIL  clocks       13 of 16 items passed, 1233 s
            fail port_skew/func/SS/core_clk: 0.057924 ns (at most 0.044444), u_order.u_ingest.port_data[0]$_DFF_P_/CLK at 0.4971, mean 0.4391; 38 of 440 port registers over
            (TT 0.054058 ns and FF 0.051883 ns, 38 registers each)
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 2809, recorded as 2801 (within 0.02)
            fail setup_slack_ns: -0.029643, recorded as -0.002722 (within 0.0178)
    SIGNOFF FAIL sgr_top (not signed off): 26 passed; failed: slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Every function, logic, layout and deck check passes on the mended RTL:
bench, coverage (99.4% of lines, 98.8% of branches), mutants (27 of 30 and
16 of 20), gatesim, equiv, rtl, structure, crossings (the two new
synchronizer inputs ``pair_clear`` and ``pair_clear_done`` under their
listed scheme), placement, grid, routing, power (86.5 mW), ir (1.22%), drc
and lvs. Hold passes in every mode and corner (+6.0 ps at FF).

The setup miss is the field extraction's ``msg_valid`` path from the merge's
group registers. Its launch clock reaches ``u_merge.group_blocks[66]``
through ``clkbuf_leaf_6_u_merge.group_clock`` behind two BUFx4s of the ECO's
clock window (``eco_window_41226853`` and ``eco_window_6928647``, 52.0 and
26.9 ps) in series: the window slowed this leaf because its
registers were among the earliest, and it does not weigh the setup slack of
the paths that a leaf launches. The port skew miss is the other end of the
same spread: the ingest's port registers are the latest of core_clk at
497.1 ps, and the window only slows early leaves. The slew pins include a
hold buffer's output, which fits the ECO's order of design repair before
hold repair. None of these was mended in this run; each has a row in
``signoff/pending`` with its figure, written after the run, so the verdict
above is the one that the run gave. ``record`` fails because this run's
figures are not those of ``runs/signoff.csv``, which was not written again.

Project scripts
---------------

``make signoff`` ran them on sign-off's parasitics of both levels, and
ended ``signoff: not passed: sgr_top flat-timing clock-report
top-layout-check``:

- ``make scan-shift``: PASS at both levels, 17 chains at the top.
- ``make flat-timing``: FAIL at func SS, setup -29.6 ps at 7 endpoints,
  the miss that sign-off reads; func FF (hold +5.1 ps) and both shift
  corners pass.
- ``make clock-report``: FAIL at SS. core_clk flat over top and lanes:
  551.9 ps of insertion and 114.2 ps of skew, from ``u_lane2``'s
  ``u_status.toggle_seen[0]`` to ``u_merge.status_q[17]``; 381.8 and 83.4
  ps at FF; rx_clk 246.6 and 24.4 ps at SS in each lane. The SRAM clock
  pins stand 50.9 ps early to 75.3 ps late at SS against their launching
  registers (reported, not judged).
- ``make gray-bus-report``: PASS, worst spread 143.1 ps and worst delay
  150.8 ps at SS; ``make gray-bus-doc GRAY_BUS_RUN=top_route_13`` wrote
  ``doc/gray_bus.rst`` from it.
- ``make lane-layout-check``: PASS, 15 items. ``make top-layout-check``:
  27 of 28 items; ``port_buffers`` fails because ``rsd_tready`` drives the
  A pin of the ECO's hold buffer ``hold12304`` (HB4xp67) with no port
  buffer. SLVT 0.3% in the lane, 2.5% at the top, 1.6% over the whole
  design (2,087 of 131,818 cells).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_12 (RTL before 029610b)
     - top_route_13 (e7b4633)
   * - setup at SS (sign-off)
     - +6.1 ps
     - -29.6 ps, 7 endpoints
   * - hold, worst of every mode and corner
     - +9.7 ps
     - +6.0 ps
   * - slew pins over 0.32 ns at SS
     - 20
     - 11
   * - core_clk port skew at SS (sign-off)
     - passed
     - 57.9 ps against 44.4 ps
   * - core_clk flat skew at SS (clock report)
     - 94.0 ps
     - 114.2 ps
   * - latest core_clk register before the ECO (flow's extraction)
     - 494.7 ps
     - 526.0 ps
   * - ECO time, two passes
     - 1 h 50 min
     - 2 h 12 min (two route attempts stopped on DRT-1231)

The causes of the three timing misses were read from the reports but not
mended: the clock window would have to spare leaves that launch paths with
little setup slack, and the ingest's port registers would have to come
earlier in the tree. The whole make signoff took 5 h 3 min (23:11 to
04:14), the lane before it 21 min. The top picture (``runs/sgr_top.png``)
is drawn from this run's routed top. ``make handoff`` was not run on this
build.
