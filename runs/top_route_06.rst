Top route 6: the top of commit d35e685 from synthesis on lane_route_07's views
==============================================================================

The top of the RTL of commit d35e685 (registered pop, ring node and
configuration changes), synthesized, placed and built on the views of
lane_route_07 from the start, so that the lane master in the top's database
holds only that lane's obstructions. The flow is that of top_route_05 but for
the global-route adjustment of M4 to M7 (0.1 in place of the platform's 0.25,
commit of this record), found on top_route_05's tree database as below.

Flow threads: 10 from synthesis to global route, beside probe sessions of 3
to 5 threads and a lane ECO trial of 4.

Why M4 to M7 are adjusted less
------------------------------

top_route_05's global route needed 19 extra passes and gave 937,240 um of
wire against top_route_04's 856,736 um, and its slack fell from -365.1 ps to
-237.8 ps in repair. Its congestion reports (``congestion-5.rpt`` to
``congestion-15.rpt``) name the cells that still overflowed after 5, 10 and
15 extra passes: 846, 239 and 23 edges, all but 7 of them horizontal, and
most of them in x 80 to 120 um and y 80 to 180 um, with capacities of 6 to 7
over the in-flight SRAM of way 0 and 18 to 22 in the channel between the
lanes and the SRAM row. The nets that they list are mostly lane words
(``lane_word[...]``) on their way west to the merge. The SRAMs' obstructions
cover M1 to M4, so M6 is the only horizontal layer over them, and the
platform's adjustment of 0.25 on M4 to M7 (``platforms/asap7/fastroute.tcl``)
with the M6 straps left 6 tracks a cell there. The long net of that run's
worst path (runs/top_route_05.rst) went north on M3 to the channel between
the SRAM rows and back, round that crowding.

Two probe sessions routed top_route_05's tree database (``4_cts.odb``) with
the flow's layers, 30 congestion passes, ``estimate_parasitics
-global_routing`` and no repair, one with the flow's adjustments and one
with 0.1 on M4 to M7 (M2 0.5 and M3 0.4 in both):

.. list-table::
   :header-rows: 1

   * - M4 to M7
     - extra passes
     - wirelength
     - worst slack at SS
     - total negative slack
     - global route time
   * - 0.25 (the flow's)
     - 16
     - 937,240 um
     - -756.0 ps
     - -76.0 ns
     - 16 min
   * - 0.1
     - 11
     - 859,953 um
     - -187.9 ps
     - -11.0 ns
     - 5 min

The worst path of the second probe starts at a merge group register
(``u_merge.group_blocks[353]``, an SDFHx1 with 40.8 fF on its output and a
slew of 537 ps, which repair_design mends) and ends at
``u_fields.msg_session[1]``; its launch clock comes through the merge's
group clock gate 86 ps after the capture clock of ``u_fields``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, threads
     - Result
   * - global placement
     - 17 min, 10
     - legalized HPWL 543,488 um (top_route_05: 558,070 um)
   * - tree
     - 26 min, 10
     - setup -74.1 ps before repair, -10.2 ps after it (worst fifth of 207
       endpoints), at SS on placement parasitics; 755 hold buffers and 818
       delay cells (top_route_05: 3,291 and 1,019); 23 shadow-key leaf
       buffers moved; one early gate branch balanced (spread 95.2 to
       81.8 ps)
   * - global route
     - 6 min, 10
     - no overflow, 858,215 um in 11 extra passes
   * - design repair
     - 3 min
     - 29 slew and 1 capacitance misses, 43 buffers (top_route_05: 260 and 7)
   * - setup repair
     - 13 min
     - -110.8 ps before (top_route_05: -365.1 ps), -13.4 ps after it, -33.0 ps
       after legalization (``u_fields.msg_session[2]``); 880 cells resized,
       787 of them to SLVT
   * - hold fix on global-route parasitics
     - 
     - 986 delay cells in 4 rounds, worst hold +9.6 ps after it
   * - whole global-route stage
     - 49 min, 10
     - 
   * - detailed route
     - 2 h 33 min, 12
     - 24,649 violations after the first pass, 3,427, 2,391, 111, 2, 2 and
       0 after the seventh; 711,609 um; peak 32.5 GB
   * - fill, finish, GDS
     - 
     - ``6_final.odb`` and ``6_final.gds`` written at 09:29

Layout checks
-------------

``make top-layout-check`` on ``6_final.odb``: 24 of 25 items pass. The
outline fails as before (die 270 x 296 um against the plan's 290 um at
most). SLVT is 2.5% of the top's 72,759 cells and 1.6% of the design's
127,035 (limit 32%). The layout picture is ``runs/sgr_top.png`` (``make
top-picture``).

Sign-off
--------

Two runs on the routed top, at 10 and 4 threads, from 11:24:

- ``signoff run signoff/sgr_top.toml --only lock,design,size,structure,
  crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,
  parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,equiv
  -j 10``: 17 passed, among them equiv, structure, lvs, routing, ir, power,
  sdc and exceptions. crossings and macros now pass, so their pending rows
  are taken out: the held copy's qualified crossing holds on this RTL's
  netlist, and the lane master holds lane_route_07's obstructions only.
  Open: slack (setup -60.9 ps at SS, u_merge.group_blocks[286] to
  u_fields.msg_session[0], 52 endpoints; hold -5.6 ps at FF in func, 27
  endpoints; -10.0 ps at SS in shift, 1 endpoint at scan_in[2]), clocks
  (clock slew 203.1 ps at TT on 47 pins, worst at
  u_order.u_inflight.lookup_key[12]), electrical (82 pins over 0.32 ns at
  SS; 536 ports without a buffer). Figures: 55,039 synthesized cells, cell
  area 12,459 um2, 711,610 um of wire, 86.8 mW.
- ``signoff run signoff/sgr_top.toml --only drc -j 4`` (61 min): the deck's
  judged rules pass, so the drc row is taken out; 81,130 markers lie in 17
  rules that stock blocks break too, which sign-off does not judge.

Not run on this top: bench, coverage, mutants and rtl (they passed on this
RTL at commit d35e685 with ``--only lock,design,bench,mutants,coverage``),
gatesim (its tool row), and the project's flat timing, clock and Gray-bus
scripts, whose inputs are these runs' parasitics. The ECO stage was not run
on the top.
