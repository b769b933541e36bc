Top route 2: rx pins under their lanes, clock gate balancing, SRAM clock buffers
===============================================================================

The top was taken again from the synthesis and floorplan of top_route_01
(the same RTL and top configuration up to placement; the placement hooks
changed), against the views of lane_route_03, whose LEF is byte for byte that
of lane_route_02.

Placement: rx inputs without port buffers
-----------------------------------------

top_route_01's global route overflowed under the lanes, where each
``rx_data`` net ran sideways from its pin to a port buffer beside its lane.
Two changes went into placement (commit 39ab2e7):

- ``BUFFER_PORTS_ARGS = -outputs``: the flow buffers the output ports only.
- ``flow/scripts/top_pins.tcl`` places each of the 536 rx pins (``rx_data``,
  ``rx_clk``, ``rx_rst_n``) with ``place_pin`` on the M5 track of the lane
  pin that it feeds, with that pin's size; ``place_pins`` leaves them there.

A first placement with the buffers off and the pins still left to
``place_pins`` (work area ``top_probe1``) put each rx pin within 8.6 um of
its lane pin, and ``make top-grt-probe`` (``flow/scripts/grt_probe.tcl``: the
platform's layers and adjustment, 5 congestion passes) gave::

    Total          7092144       1073530           15.14%             4 /  0 / 104

against 2,592 for top_route_01's placement, with no marker under a lane and
12 around the lower SRAM row (x 136 to 145 um, y 88 to 108 um). The same
probe after a tree on that placement (work area ``top_look``) left 251, 17
markers, all in that region. With the pins placed by ``top_pins.tcl`` the
largest offset from pin to lane pin is 0 um; this placement is the run's.

Clock tree, first pass (``cts_a``)
----------------------------------

The tree of ``top_look`` showed the SRAM read path of the in-flight table
(worst -41.5 ps after repair, ``gen_way[1].u_ram`` to ``result_held_time``)
losing its cycle to skew, not logic: the SRAM clock pin arrived at 520.5 ps
(late, SS) and the capture registers, behind the result clock gate, at
380.6 ps (early). The tree builder had balanced the gate's branch about 50 ps
ahead of the free register tree. ``flow/scripts/clock_balance.tcl`` delays
each clock gate branch of ``core_clk`` that comes more than 20 ps before the
median register arrival, by BUFx4 at the gate's output, one a round. On the
tree before repair::

    Clock balancing round 0: median 492.8 ps, spread 102.3 ps, 11 of 122 gate branches early by more than 20 ps
    Clock balancing round 4: median 494.4 ps, spread 76.1 ps, 0 of 122 gate branches early by more than 20 ps
    Clock balancing: 20 buffers added at clock gate outputs

Setup repair then ended at -12.3 ps (15 endpoints, ``u_lane2/lane_pop``),
against -35 ps in top_route_01 and -41.4 ps in ``top_look``::

    final |  5 |  673 |  19 |  3 |  39 | +0.0% | -12.337 | -892.6 | -60.4 | 15 | u_lane2/lane_pop

Hold repair, now with a 10 ps margin (``HOLD_SLACK_MARGIN`` is in ps: the
0.01 of top_route_01 was a hundredth of a ps), stopped::

    final | 118 | 1239 | 0 | +2.6% | -50.298 | -7231.646 | u_order.u_ingest.port_data[67]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ingest registers on ``clknet_leaf_86_core_clk_regs`` came 87 ps past the
mean arrival at FF: that leaf buffer also drove the clock pins of replay
banks 6 and 7, which ``sram_clocks.tcl`` had hung on the nearest leaf, and
took 98.1 ps at SS with 63.4 fF of load::

    16   63.4   55.8   98.1  526.3 ^ clkbuf_leaf_86_core_clk_regs/Y (BUFx24_ASAP7_75t_L)

The same leaf set replay bank 6's clock 60 ps after the registers that drive
its write data (-70.9 ps of hold at ``wd_in[85]`` before repair).
``sram_clocks.tcl`` now gives each SRAM clock pin a buffer of its own, of the
leaf buffer's size, beside the nearest leaf buffer and driven from that
buffer's input (commit 08c4630). The tree step was run again from the same
placement.

Clock tree, second pass
-----------------------

With the SRAMs on their own buffers the tree step (28 min, 8 threads) gave
the same setup result, and hold repair again stopped, now on replay bank 6's
write data::

    final |  5 |  632 | 18 | 3 | 42 | +0.0% | -12.337 | -892.2 | -45.1 | 13 | u_lane2/lane_pop
    final | 76 | 2114 |  0 | +2.6% | -58.352 | -8131.590 | u_order.u_replay.gen_bank[6].u_bank.u_ram/wd_in[66]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2114 hold buffers.

The endpoints left had hundreds of ps of setup slack (``wd_in[66]``: +286 ps
at SS; its hold needs the SRAM's 50 ps hold time on top of a clock 88 ps
later than the launching register at FF). The ingest registers kept their
-55 ps: their leaf buffer, ``clkbuf_leaf_86_core_clk_regs``, still took
80.8 ps at FF with 11 fF of load, as did ``clkbuf_leaf_137``, which clocks a
config counter: both leaves sit far from their drivers, and the slew at
their inputs, not their load, sets their delay.

``flow/scripts/hold_fix.tcl`` (commit 1cfd073) puts a delay cell (HB1, HB2
or HB4 by the shortfall) in front of each pin that repair_timing leaves
below the margin, where the pin keeps 50 ps of setup beyond three times the
shortfall. Run on this ``4_cts.odb`` as a step of its own, then legalized
(``4_2_hold_fix.log``)::

    Hold fix round 1: 504 endpoints below 10 ps of hold slack
    Hold fix round 4: 21 endpoints below 10 ps of hold slack
    Hold fix: 895 delay cells added; 2 endpoints still below 10 ps, 2 of them left for their setup slack
    worst slack max -17.5
    worst slack min 5.6

The flow now runs the same script inside the tree step, after repair and
before legalization.

Global route
------------

Global routing converged with no overflow after its extra passes::

    Total          7091374       1211775           17.09%             0 /  0 /  0

Its repair, on global-route parasitics, found the setup worst at -70.6 ps
(``u_lane2/lane_pop``, 163 endpoints) and could not improve it; its hold pass
then found 1,250 endpoints below the margin, worst -98.5 ps on config counter
scan links (``u_config.g_counter[42].count_q[6]/SI``, launched from the
snapshot clock gate's branch and captured behind ``clkbuf_leaf_137``), and
ran about two endpoints a minute. It was stopped after 20 passes, and global
routing was run again without repair (``SKIP_INCREMENTAL_REPAIR = 1``, 18 min).

Detailed routing
----------------

Detailed routing started from this global route (10 threads, about 28 GB).
Its first pass took 54 min and ended with 26,197 violations, most of them on
M2 and M3::

    [INFO DRT-0199]   Number of violations = 26197.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5 ...
    Recheck             21      0   4009      0   2681      0    662      0    133
    Short                0      1   2337    116    912     12    166     34    151
    eolKeepOut           0      0   8028      0   1043      0    487      0     57

and its second pass was at 80% with 8,323 when this work was landed, which
ends the run; the top therefore has no detailed route, GDS or final netlist,
and its full sign-off was not run. The lane took 56 min for the
whole of its detailed routing (2,271 violations after its first pass).

Checks that did run on this run's databases
-------------------------------------------

- ``make top-check`` on the placement: 20 of 21 items pass (pin sides 1,051
  of 1,051, the lane row, channels of 10.8 um at most, SRAM pairs, the M7
  reservation at 33.2%, SLVT 0.3% over the whole design). It fails the
  outline: ``die 270.0 x 296.0 um, plan 270 x 290 um at most``.
- ``signoff run signoff/sgr_top.toml --early .../5_1_grt.odb`` (run
  ``top_early_grt``): lock, placement (taps on 71,024 cells), exceptions,
  constrained and sdc pass on 67,442 timed endpoints.
- ``signoff run signoff/sgr_top.toml --only lock,design,bench,coverage,mutants``
  (run ``top_function``, 16 min): all five pass; lines 99.4%, branches
  98.9%, mutants 93.3% of all and 80.0% of control.
- ``runs/sgr_top.png`` is drawn from this run's global-route database.

Timing on the way
-----------------

The worst setup path after the tree and at global route is the merge's
pop decision, from one lane's head word to another lane's ``lane_pop``. On
the global-route database with the placement estimate (SS)::

    340.9 ^ u_lane3/core_clk (sgr_lane)
    318.3  659.3 v u_lane3/lane_word[65] (sgr_lane)
    ...    nine cells of the top's merge logic
    26.9 1007.9 ^ u_lane2/lane_pop (sgr_lane)
    -179.5  995.4   library setup time
    -12.5   slack (VIOLATED)

The lane's own views take 318 ps from its clock pin to ``lane_word`` and
180 ps of setup at ``lane_pop``, about 500 of the 889 ps, which leaves the
top about 350 ps for its logic and for wires that run across up to four
lanes (about 200 um). Global-route parasitics made it -70.6 ps. This path
needs an RTL change (a registered pop, or a head word that the lane holds a
cycle ahead), not more repair.

Next run
--------

- Detailed routing of this global route needs about two hours on this
  machine at this congestion. Giving M2 and M3 more global-route adjustment
  than the stock 0.25, so that the placer and global route leave the router
  more room there, is to be judged at global route first.
- Hold at the top after extraction is not yet known. The global route's
  hold estimate found config counter scan links at -98.5 ps behind leaves
  such as ``clkbuf_leaf_137_core_clk_regs`` (80 ps at FF with 11 fF), whose
  long input wires set their delay; the tree's leaf placement is the cause
  to look at.
- The die is 6 um taller than the plan's 290 um.
