Top route 4: the top on the signed-off lane of lane_route_06
============================================================

The placement of top_route_03 was kept (no input of synthesis, floorplan or
placement had changed), and the top was taken from its tree on at commit
0e234a8, on the views of lane_route_06, in which no hold cell sits at
``lane_pop``:

- ``make top-do STAGE=cts FLOW_THREADS=8``;
- then global route to GDS at 14 threads, one stage at a time
  (``make top-do STAGE=grt``, ``5_2_route``, ``5_3_fillcell``,
  ``5_route``, ``5_route.sdc``, ``finish``, ``gds``), with design and setup
  repair after global routing (``SGR_GRT_REPAIR``) and the setup repair's
  last-gasp phase left out.

Clock tree
----------

The tree step took 24 min. Balancing again added 4 buffers (median 462.6 ps,
spread 75.7 ps at SS), and the twelve SRAM clock pins hang on buffers beside
register leaves 6.3 to 26.7 um away. Setup repair started at -233.5 ps and
ended at::

    final |  3 |  610 |  21 |  6 |  39 | +0.0% | -17.757 | -60.3 | -466.8 | 96 | u_lane2/lane_pop

against -72.3 ps in top_route_03, whose lane views gave ``lane_pop`` 61 ps
more setup. Hold repair started at -121.1 ps on 12,691 endpoints and
inserted 6,275 buffers (``RSZ-0064``), and the hold fix 937 delay cells::

    Hold fix: 937 delay cells added; 1 endpoints still below 10 ps, 1 of them left for their setup slack
    Hold fix: left u_seqcheck.map_gap_after$_DFFE_PP_/D at 0.0 ps

The step's own clock report gives ``core_clk period_min = 906.65``.

Global route
------------

The global-route stage took 58 min: pin access 7 min, global routing with
14 extra passes to no overflow (7 min, 19.7% of the capacity used), then
design repair (3 min), setup repair (12 min, against 37 min with the
last-gasp phase in top_route_03) and the hold fix with its incremental
routes (28 min)::

    Total          6303616       1238831           19.65%             0 /  0 /  0

Design repair fixed 86 slew violations (133 buffers, 50 resized). Setup
repair started at -177.6 ps on 306 endpoints (configuration registers'
long wires into ``u_order.u_ingest.queue_bank``, as in top_route_03) and
ended at::

    final | 16 | 1085 | 35 | 3 | 64 | +0.0% | -63.479 | -1170.8 | -486.6 | 54 | u_lane3/lane_pop

The hold fix added 1,835 delay cells::

    Hold fix round 1: 1404 endpoints below 10 ps of hold slack
    Hold fix round 4: 42 endpoints below 10 ps of hold slack
    Hold fix: 1835 delay cells added; 16 endpoints still below 10 ps, 12 of them left for their setup slack
    worst slack min -17.05
    worst slack max -63.48

The worst setup endpoints on global-route parasitics are the four
``lane_pop`` pins and the merge's group clock gate::

    u_lane3/lane_pop (sgr_lane)          1002.8 1066.3  -63.5 (VIOLATED)
    u_lane2/lane_pop (sgr_lane)           982.3 1045.5  -63.2 (VIOLATED)
    u_lane0/lane_pop (sgr_lane)           962.9 1000.2  -37.3 (VIOLATED)
    u_lane1/lane_pop (sgr_lane)           982.3 1006.5  -24.2 (VIOLATED)
    u_merge.u_group_icg.u_icg/ENA (ICGx1_ASAP7_75t_L) 1072.9 1097.0  -24.1 (VIOLATED)
    u_order.u_inflight.result_held_time[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1242.7 1254.1  -11.4 (VIOLATED)

The worst path runs from one lane's head word through the merge's pop
decision to the far lanes' pop pins. Its last stage drives 44.9 fF of wire
to the pin of ``u_lane3``, 88 ps of wire delay::

    0.0  319.2   clock network delay (propagated)
  331.0  650.2 v u_lane3/lane_word[65] (sgr_lane)
   42.5  692.7 v place9527/Y (BUFx12f_ASAP7_75t_SL)
   97.7  790.5 ^ _49259_/Y (INVx3_ASAP7_75t_SL)
    ...
   25.6  978.3 ^ place6485/Y (BUFx10_ASAP7_75t_SL)
   88.0 1066.3 ^ u_lane3/lane_pop (sgr_lane)
 -180.3 1002.8   library setup time

The 1,835 delay cells and the hold endpoints left below 0 ps
(``u_fields.msg_session`` at -17.1 ps, ``u_order.u_inflight.result_held_time``
at -5.2 ps) are held back by their setup slack.

The pop path and the lane's port budgets
----------------------------------------

The lane's port budgets (``constraints/sgr_lane.func.sdc``, and
``[[timing.port]]`` in ``signoff/sgr_lane.toml``) take ``lane_word`` to a
merge register and ``lane_pop`` from a top register: the lane keeps 324 ps
after the head register and 514 ps before the read pointer. In the RTL the
pops are a combinational function of the four head words and valids
(``sgr_merge.sv``, the pop decision), so the head word's clock to output,
the top's decision and wires and the pop's setup share one period. The
lane meets its own budgets with room to spare, and the sum does not fit:

.. list-table::
   :header-rows: 1

   * - Part of the path (SS)
     - Delay
   * - Lane: head register to ``lane_word[65]`` (SDFHx1 ``QN``, INVx1, BUFx2)
     - 164.8 ps after 161.6 ps of the lane's own tree, 331.0 ps in the view
   * - Top: ``lane_word`` pin to ``lane_pop`` pin, wires included
     - 416.1 ps on global-route parasitics
   * - Lane: ``lane_pop`` to ``u_read.rd_entry`` with setup
     - 180.3 ps in the view
   * - Sum
     - 927.4 ps
   * - Available: the period less 25 ps of uncertainty (the late launch and
       early capture latencies at the same pin differ by 39.6 ps, and the
       reconvergence credit gives back 39.7 ps)
     - 864.0 ps

The lane figures are from ``sta`` on the sign-off netlist and SPEF of
lane_route_06 (``report_checks`` to ``lane_word[65]`` and from
``lane_pop``). Closing this path needs either budgets that reflect the
combinational path (about 110 ps after the head register and 300 ps before
the read pointer, which leaves the top about 450 ps with its wires
buffered) or an RTL change that registers the pop, for example a decision
taken a cycle ahead from the entries behind the heads. Neither was made in
this run.

Detailed route
--------------

``make top-do STAGE=5_2_route FLOW_THREADS=14`` converged in five passes,
2 h 24 min in all (34 GB at its peak), against four passes and 2,182
violations still open after 2 h 40 min at 12 threads in top_route_03::

    [INFO DRT-0199]   Number of violations = 23327.   (pass 0, 37 min)
    [INFO DRT-0199]   Number of violations = 3130.    (pass 1, 53 min)
    [INFO DRT-0199]   Number of violations = 2124.    (pass 2, 29 min)
    [INFO DRT-0199]   Number of violations = 74.      (pass 3, 14 min)
    [INFO DRT-0199]   Number of violations = 0.       (pass 4, 1 min)

Pass 0 again left most of its violations on M2 (6,906 end-of-line
keep-out, 4,454 rechecks, 1,431 shorts), as in top_route_03.

Fill, final report and GDS
--------------------------

``make top-do STAGE=finish`` first stopped in the final report's drop
analysis on the top's M8 and M9 mesh, which the platform gives no
resistance::

    [WARNING PSM-0020] M8 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.

``flow/scripts/final_layers.tcl`` (``PRE_FINAL_REPORT_TCL``, commit 6accd07)
gives them a resistance, and ``finish`` and ``gds`` then ran through in
9 min. The flow's own drop analysis read 27.4 mV at worst on VDD with every
top strap as a source, which sign-off's ir check does not use.

Sign-off
--------

``signoff run signoff/sgr_top.toml -j 12 --record --out
build/signoff/sgr_top`` on the routed top, both modes. Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  antenna      0 of 1 items passed, 39 s
    PASS  size         2 of 2 items passed, 68 s
    FAIL  placement    4 of 5 items passed, 75 s
    OPEN  structure    4 of 6 items passed, 87 s
    PASS  design       14 of 14 items passed, 111 s
    FAIL  grid         7 of 8 items passed, 140 s
    FAIL  equiv        6 of 7 items passed, 220 s
    PASS  coverage     4 of 4 items passed, 248 s
    PASS  bench        14 of 14 items passed, 310 s
    OPEN  crossings    1 of 2 items passed, 337 s
    FAIL  parasitics   3 of 4 items passed, 492 s
    OPEN  electrical   6 of 13 items passed, 493 s
    OPEN  slack        36 of 42 items passed, 497 s
    FAIL  corners      11 of 12 items passed, 499 s
    OPEN  macros       10 of 11 items passed, 656 s
    FAIL  lvs          7 of 8 items passed, 909 s
    FAIL  power        8 of 9 items passed, 1141 s
    OPEN  gatesim      10 of 12 items passed, 1487 s
    FAIL  ir           2 of 3 items passed, 1619 s
    FAIL  routing      6 of 7 items passed, 1940 s
    FAIL  exceptions   3 of 4 items passed, 2037 s
    FAIL  constrained  19 of 20 items passed, 2038 s
    OPEN  clocks       13 of 16 items passed, 2038 s
    FAIL  sdc          25 of 26 items passed, 2040 s
    PASS  mutants      2 of 2 items passed, 2484 s
    OPEN  drc          3 of 4 items passed, 2848 s
    FAIL  rtl          7 of 8 items passed, 3653 s
    FAIL  levels       1 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_order_interval_cycles=5 bench_close_latency_cycles=6 bench_inbound_interval_cycles=6.999 synth_cells=54493 die_area_um2=79920 core_area ...
    SIGNOFF FAIL sgr_top (not signed off): 7 passed; failed: equiv, rtl, placement, grid, routing, antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, levels; open: gatesim, structure, crossings, macros, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Each ``FAIL`` above comes from pending rows (written while the top had no
routed database) under which nothing fails any more: routing, LVS, antenna,
grid, placement, power (86.59 mW at TT on the workload), IR drop (1.88% on
VDD and 1.41% on VSS against 2%), parasitics, corners, sdc, constrained,
exceptions, equivalence, rtl and levels now pass, and their rows are
removed. The run took 61 min. What fails is listed in ``signoff/pending``
with its figure:

- ``slack``: setup -65.0 ps at SS on the pop path above (46 endpoints);
  hold -13.7 ps at FF in func (``u_config.g_counter`` into
  ``u_config.held_count``, 92 endpoints), and -130.3 ps in shift at the
  lanes' ``rx_data`` pins, where the top's shift minimum of 0 counts from
  its pin and the lane was repaired for 0 at its registers' mean clock
  arrival.
- ``clocks`` and ``electrical``: 116 clock pins behind the ring node's
  shadow clock gates see up to 329.6 ps of clock slew (the tree step
  did build their nets; why their slew is this high was not read), the
  ``u_config.apply_clock`` leaves are over the 0.32 ns slew limit, core_clk
  port skew is 45.0 ps against 44.4 ps, and 543 ports meet logic with no
  buffer.
- ``crossings``: 2,474 top-level crossings have no entry; the tool's ten
  drafted groups need their schemes and reasons.
- ``structure``: ``host_tkeep[0]`` is constant and ``ord_tkeep[0]`` unread.
- ``macros``: the top's lane master holds both the placed and the routed
  lane's obstructions (eight layers differ from the lane's LEF).
- ``gatesim``: ``powerup`` fails from ones on the synthesized netlist and
  from seed2 and ones on the final netlist.
- ``drc``: 22 markers of M7.W.2 (M7 wider than 640 nm in x) near
  y = 148 um.

The project's own scripts
-------------------------

Run on the final netlists and the sign-off SPEF of lane_route_06 and this
run (``make flat-timing``, ``clock-report`` and ``gray-bus-report`` with
``TIMING_JOBS=2``, ``make scan-shift-top``, ``scan-shift-lane``,
``top-layout-check``, ``lane-layout-check`` and ``top-picture``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Flat timing
     - FAIL: func setup -117.9 ps at SS (``u_lane2`` head word to
       ``u_lane3``'s read pointer, 112 endpoints, -3.72 ns in all), func
       hold -13.7 ps at FF; shift hold -17.0 ps at SS (``scan_in[1]``) and
       -13.7 ps at FF; func setup at FF +178.2 ps
   * - Clock report
     - FAIL: core_clk 564.3 ps insertion and 165.1 ps skew at SS (418.3 and
       141.5 ps at FF), the skew over 100 ps; rx_clk in each lane 244.5 ps
       and 25.3 ps at SS (PASS); SRAM clock pins 12.2 ps early to 65.6 ps
       late against the registers that drive their inputs (reported, not
       judged)
   * - Gray-bus report
     - PASS for all eight buses at SS and FF
   * - Scan shift
     - PASS: the top's 17 chains on its final netlist (213 s), the lane's
       three (15 s)
   * - Top layout check
     - 24 of 25 items pass; the outline fails (270 x 296 um against 290 um);
       SLVT 2.6% of the top's cells and 1.7% of the whole design
   * - Lane layout check
     - 15 of 15 items pass

Flat timing reads the pop path 53 ps worse than sign-off with the lane's
views. The flat path crosses both lanes' own trees and their internal
wires, which the views reduce to arcs at the pins; the difference was not
analysed further in this run.

Figures of this run
-------------------

- After the tree: setup -17.8 ps, 6,275 hold buffers and 937 delay cells.
- Global route: no overflow; setup -63.5 ps and hold -17.1 ps on
  global-route parasitics after 1,835 more delay cells.
- Detailed route: 0 violations after five passes (2 h 24 min, 14 threads).
- Sign-off: see above; flat timing -117.9 ps setup at SS, -13.7 ps hold at
  FF.

Next run
--------

- The pop path: lane port budgets that reflect the combinational path,
  with repeaters on the top's wires to the far lanes, or a registered pop
  in the RTL, then the lane and the top again.
- The clock slew behind the ring node's shadow clock gates, and the
  ``apply_clock`` branch's balance and slew.
- The top's shift minimum at ``rx_data``, the crossings list, the two keep
  bits, the lane master's obstructions and the M7 width markers.
