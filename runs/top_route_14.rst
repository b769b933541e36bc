Top route 14: the mended ECO on top_route_13's routed top, with 420 nets left open
=================================================================================

This run lays the RTL of commit e7b4633 out again through the timing ECO
only: the route stage's database of top_route_13 (5_3_fillcell, built at
e7b4633 in the project's build folder, whose flow inputs up to the route
stage are the same at the commits below) is repaired by the mended ECO of
commits e5ad537 to 80ad834, routed, finished and signed off. The build's time
stamps were set again in their order, so that make took the lane and the
top's stages up to the route as made; ``make signoff FLOW_THREADS=12
SIGNOFF_JOBS=14`` then ran the ECO passes, the finish stage, ``signoff run``
at both levels and the project's scripts.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Miss in top_route_13
     - Cause read on top_route_13's databases
     - Change
   * - core_clk port skew 57.9 ps at SS against 44.4 ps; flat skew 114.2 ps
       against 100 ps
     - ``clkbuf_4_11_0_core_clk_regs``, a fourth-level buffer of the
       register tree, stood at x 192 um beside its parent and drove 13
       sinks on one 53 fF net; the leaves of the ingest's port registers,
       50 to 70 um east of it, took 56 to 61 ps of wire and their registers
       came at 499 to 505 ps against a median of 430 ps (flow's extraction
       of the route stage's database). Two more parents had such leaves, one
       82 um away (526 ps). The clock window only slows early leaves, so
       its floor stood at 433 ps and it put 675 leaves behind a BUFx4
     - ``flow/scripts/eco_clock_late.tcl``: a leaf whose registers come more
       than 40 ps after the median and which stands more than 20 um from
       its parent moves to a copy of the parent, fed from the parent's
       input net and placed among the late leaves
   * - setup -29.6 ps at SS, ``u_merge.group_blocks[66]`` to
       ``u_fields.msg_valid``
     - the window put the launching leaf behind two BUFx4 in series; it did
       not weigh the setup slack of the paths that a leaf launches
     - the window slows a leaf only as far as its registers' launched setup
       slack less 20 ps allows, and puts it behind a BUFx4 only with 60 ps
       of that slack; it counts only buffers that drive registers and dummy
       loads alone, since slowing a buffer that also drives buffers or an
       SRAM slows its whole branch
   * - SRAM clock pins 50.9 ps early to 75.3 ps late at SS
     - the replay banks 4 to 7 hung on late fourth-level nets (489 to
       511 ps), up to 99.5 ps after the registers that launch their inputs
     - ``flow/scripts/eco_sram_clocks.tcl``: each SRAM clock buffer is tried
       on its net and one or two levels up, alone and behind a BUFx2 or a
       BUFx4, and keeps the trial nearest the middle of its launching
       registers; the window then raises those registers' leaves to 32 ps
       before the SRAM's clock
   * - ``rsd_tready`` drives a hold buffer with no port buffer
     - the hold repair after the tree, not the ECO, put the delay cell on
       the port's own net: the route stage's database already had
       ``hold12304`` there, and 174 ports in all (every ``ord_tdata`` bit
       among them) drove a delay cell ahead of their buffer
     - ``flow/scripts/eco_port_buffers.tcl``: the port buffer goes back to
       the pin with the delay cells behind it, and the port nets are
       ``dont_touch`` for every repair of the ECO; a cell on a port net
       after the repair stops the ECO
   * - 11 slew pins at SS, a hold buffer's output among the two worst
     - the ECO's design repair ran only before its hold repair, and the
       hold cells' nets had no parasitics in the ECO session (EST-0027)
     - the nets that the ECO's steps edit are estimated from placement and
       every other net keeps the extraction; the repairs estimate the nets
       that they make; design repair and hold repair run again after the
       first hold repair, until a hold round adds nothing

How the run went
----------------

Four ECO sessions ran, each on the route stage's database or the first
pass's; each stopped at a fault of the new scripts, which was mended before
the next:

- the late-leaf step kept its list of arrivals under the name of the ECO's
  cell list and overwrote it, and the session stopped at legalizing
  (mended in cd93567);
- marking the nets for the incremental global route took a pin off a port
  net that was still ``dont_touch`` (ODB-0372); the port nets are freed after
  the repairs and the mark lifts ``dont_touch`` for the moment (d9dedd5);
- the first pass's route stopped on DRT-0206 at two nets that had gained the
  loads of buffers which setup repair removed, whose cells had neither
  changed nor moved and so were not routed again; every net that gained or
  lost a pin is now routed again, and the two scan inputs on which the
  router stopped with DRT-1231 in top_route_13 and in this run
  (``flow/sgr_top/eco_access_pins.txt``) have their nets routed again from
  the first attempt (726d61a);
- the second pass, with the clock steps, judged the routed tree on
  estimates of the nets that it made (latest register 524.0 ps, estimated),
  put 516 leaves behind a BUFx4 and its route stopped on three SRAM delay
  buffers' pins that no guide reached (DRT-0222). The second pass now
  repairs without the clock steps (80ad834).

ECO
---

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (setup, hold)
     - Clock steps and repair
     - Nets routed again
     - After its route
   * - 1
     - -33.0 ps, -10.5 ps
     - 10 clock nets split or moved; 174 ports' buffers put back at their
       pins; late leaves: median 430.4 ps, latest 526.0 ps, 18 leaves after
       470.4 ps, 4 parents copied; 8 SRAM clock buffers moved or put behind
       a delay buffer; window: floor 411.7 ps (latest register
       ``u_fields.msg_seq[6]``, behind the skew chain, 504.7 ps), 199 leaves
       with an SRAM floor above it, 51 resized, 287 behind a BUFx4, 4 held
       for their launch slack; setup 49 endpoints, hold 1,311 endpoints and
       41 hold buffers; 1,855 cells added or resized, 12 buffers removed
     - 3,280
     - +5.5 ps, -8.1 ps; SRAM clock pins -41.2 to +37.5 ps
   * - 2
     - +5.5 ps, -8.1 ps
     - repair only: hold from 172 endpoints, 90 hold buffers; 179 cells
       added or resized
     - 361
     - +10.7 ps, -8.1 ps; SRAM clock pins -44.0 to +37.5 ps

Each figure is the flow's, on the pass's own extraction; the estimates in
the ECO session are not in this table. The first pass routed at its first
attempt, with no DRT-1231 stop (18 min of detailed route).

Sign-off
--------

``make signoff`` then ran ``signoff run signoff/sgr_lane.toml -j 14``
(``SIGNOFF PASS sgr_lane: 28 passed``) and ``signoff run
signoff/sgr_top.toml -j 14``::

    FAIL  parasitics   420 of 77984 loaded nets have no or partial parasitics, at SS, TT and FF
    FAIL  routing      opens: 420 of 78017 signal nets open (net26771: hold13909/A does not reach _50295_/A, ...)
    FAIL  lvs          opens: 420 of 78019 nets open
    OPEN  slack        hold -11.9 ps at FF (-8.9 TT, -3.9 SS), ord_tdata[115] to u_order.u_ingest.port_data[115], func and shift; setup +10.7 ps at SS
    FAIL  clocks       nothing fails under the pending row sgr_top:clocks: remove the row
    FAIL  electrical   nothing fails under the pending row sgr_top:electrical: remove the row
    OPEN  record       hold_slack_ns -0.011917 and excepted_endpoints 2,809 against the record
    SIGNOFF FAIL sgr_top (not signed off): 23 passed; failed: routing, lvs, parasitics, clocks, electrical; open: slack, record

The 420 open nets have neither a wire nor a global-route guide in the first
pass's globally routed database (``5_4_eco_grt.odb``): hold buffers' nets,
the late copies' nets (``clknet_4_2_0_core_clk_regs_late``), the split
nets and the SRAM delay buffers' nets. All were made before the
incremental global route opened, which commit d9dedd5 moved after the
repairs, and taking a pin off and on again marked none of them for it. The
flow's extraction after each route then read those nets without wires, and
its figures above, like sign-off's clock and slew items, are not those of a
routed layout: the port skew (25.6 ps at SS) and the slew items that pass
here were read with those nets open. The hold miss at
``port_data[115]`` stood after both passes; the second pass's hold repair
reported every hold check met in its session.

This layout is not the top's result. Commit 1d6072b gives the ECO a full
global route after its repairs and stops it when a net to route again has
no guide; top_route_15 is the run on it. The project's scripts of this
``make signoff`` were stopped unfinished for that run, and ``make
handoff`` was not run.
