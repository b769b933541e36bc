Top route 7: top_route_06 built again, with a timing ECO
=========================================================

The top of RTL commit d35e685 was built again from an empty work area on a
new machine, with the flow of top_route_06 and the lane of lane_route_07
(built again the same day, with the same figures). A timing ECO on the routed
database then mends the misses that sign-off had read on top_route_06.

Flow threads: 8 for the lane, 10 from the top's synthesis to global route and
12 from detailed routing on, as in top_route_06.

Rebuild
-------

Every stage repeated top_route_06 to the last figure:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result, as in top_route_06
   * - synthesis to placement
     - 14 min
     - legalized HPWL 543,488.1 um
   * - tree
     - 12 min
     - 755 hold buffers and 818 delay cells
   * - global route
     - 19 min
     - setup -33.00 ps after repair, 986 hold delay cells, hold +9.57 ps
   * - detailed route
     - 56 min
     - 24,649, 3,427, 2,391, 111, 2, 2 and 0 violations; 711,609 um
   * - fill, finish, GDS
     - 5 min
     - 

The lane took 24 min (``make lane-abstract``) and its sign-off 16 min.

Timing ECO
----------

``make top-eco`` (``flow/scripts/eco.tcl``) reads the routed database,
extracts it with the kit's rules, and repairs on that extraction. Before any
change it read what sign-off had read on top_route_06::

    ECO before:
    worst slack max -60.9
    worst slack min -15.5
    tns max -651.3

The stage's settings in ``flow/sgr_top/config.mk`` follow from top_route_06's
sign-off. Design repair comes first, for the 82 pins over the slew limit.
Setup repair covers every failing endpoint instead of the flow's worst
fifth, and a delay cell goes in front of the scan input of chain 2 that shift
mode missed by 10.0 ps::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 14 buffers in 17 nets.
    [INFO RSZ-0094] Found 52 endpoints with setup violations.
        final |       0 |      65 |        0 |      2 |    24 |    +0.0% |    0.075 |     -867.9 |        0.0 |      0 | ...
    [INFO RSZ-0051] Resized 65 instances: 19 up, 0 up match, 0 down, 46 VT
    [INFO RSZ-0046] Found 478 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 444 hold buffers.
    ECO: HB2xp67_ASAP7_75t_L in front of u_host_out.g_data_entry[9].beat_q[93]$_DFF_P_/SI
    ECO: 522 cells added or resized, 0 removed, 1118 nets to route again

The first run routed only those 1,118 nets around the wires of the rest. The
router's first pass ended with 2,484,064 violations, and its log filled with
``Error2: bp.y() >= ep.y()`` lines on existing wires, so the run was stopped.
The lane's ECO (runs/lane_eco_01.rst) had routed alike with 0 violations. The
second run takes the wires off every signal and clock net and keeps the
global route's guides (``ECO_REROUTE_ALL=1``), which the top's ECO now always
does (``make top-signed``).

The second run routed in seven passes (24,608, 3,198, 2,266, 67, 5, 4 and 4,
then 0 violations; 711,986 um) and ended after 1 h 6 min in all. On the
extraction after routing::

    ECO after:
    worst slack max -56.7
    worst slack min 4.2
    tns max -397.7

Setup repair had read +0.075 ps on the extraction before routing. The new
worst path runs from ``u_order.u_ingest.queue_head[1]`` to the write data of
replay banks 4 and 5 through ``hold25012``, an ``HB4xp67`` that the hold
repair added, which drives 22.0 fF at 270 ps with a slew of 417 ps. The
repair reads extracted parasitics, and a net that it creates has none until it
is routed (``EST-0027``, wire load models), so it saw that cell without its
wire. The fields' bucket registers (``u_fields.msg_bucket``, -39.5 ps) are
the other new misses.

Sign-off
--------

``signoff run signoff/sgr_top.toml --record -j 11`` on the ECO layout (40
min)::

    OPEN  electrical   10 of 13 items passed, 230 s
    OPEN  slack        41 of 42 items passed, 236 s
            fail setup/func/SS: -0.056732 ns (at least 0), u_order.u_ingest.queue_head[1]$_SDFFE_PP0P_/QN to u_order.u_replay.gen_bank[5].u_bank.u_ram/wd_in[6]; 31 of 33408 endpoints miss, by 0.4004 ns in all
    FAIL  lvs          6 of 7 items passed, 379 s
            fail gds/wires: 29 wires, vias or pins of the database are missing from the GDS: on M2 at 74.676 97.857 um, ...
    FAIL  routing      5 of 21 items passed, 1202 s
            fail rules/Min_Area/M2: 21102 in .../routing/violations.txt ...
    OPEN  clocks       14 of 16 items passed, 1520 s
            fail slew/func/TT: 194.1 ps (at most 60), u_order.u_inflight.lookup_key[12]$_DFF_P_/CLK; 47 of 15569 pins over
    FAIL  drc          2 of 9 items passed, 1555 s
            fail rule/V1.M2.EN.2: 35699 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail sgr_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL sgr_top (not signed off): 21 passed; failed: routing, drc, lvs, levels; open: gatesim, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold now passes in every corner and mode (+4.2 ps at FF), and the slew misses
fell from 82 pins to 15. The ECO layout, however, breaks rules that
top_route_06 passed, whose layout this run repeated exactly before its ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_06
     - top_route_07 after its ECO
   * - setup at SS
     - -60.9 ps, 52 endpoints
     - -56.7 ps, 31 endpoints
   * - hold
     - -5.6 ps at FF, -10.0 ps in shift
     - +4.2 ps
   * - slew pins over 0.32 ns at SS
     - 82
     - 15
   * - clock slew at TT
     - 203.1 ps, 47 pins
     - 194.1 ps, 47 pins
   * - routing rules
     - pass
     - 24,449 Min_Area, 6,163 Corner_Spacing, 18 others
   * - drc, judged rules
     - pass
     - V1.M2.EN.2 35,699, M3.S.6 2,111, M2.S.6 434, V1.S.3 21, M4.S.2 2, M5.S.2 2
   * - lvs gds/wires
     - pass
     - 29 M2 shapes missing
   * - power
     - 86.8 mW
     - 80.5 mW

The ECO's own router ended with 0 violations, so the rule breaks come after
it or outside its view. The GDS merge of the ECO layout gave 30 warnings
``Joining path (or parts of it) because of short-edged begin or end segments
(layer M2)``, which match the 29 missing M2 shapes. The DEF written from each
database points at the router's patches (``write_def``, counted with
``grep``):

.. list-table::
   :header-rows: 1

   * - DEF
     - routed nets
     - ``RECT`` patches in routed nets
     - path points ending ``* 0 )``
   * - top_route_07 before the ECO
     - 74,501
     - 126,239
     - 6,120
   * - top_route_07 after the ECO (``6_final.def``)
     - 74,962
     - 1,056
     - 17,093

The ECO layout has almost none of the rectangles with which the router mends
minimum area and via enclosure, which fits the Min_Area and V1.M2.EN.2
breaks. Why the router, run inside the ECO's session, leaves them out is not
yet found. ``make signoff`` therefore builds the top without
its ECO (``top-final``), and ``make top-signed`` stays as the ECO's target.

The check ``levels`` failed because the lane's GDS had been written again
at 18:02, when ``make top-signed`` walked the lane's stages and the flow
merged the lane's GDS anew, after the lane's own sign-off had judged the
earlier file. The lane was signed off again on the new file (``SIGNOFF PASS sgr_lane``,
5 min at 10 threads), and ``signoff run signoff/sgr_top.toml --only levels
--out build/signoff/sgr_top_levels`` then passed.

Checks on the RTL
-----------------

Before the top was routed, ``signoff run signoff/sgr_top.toml --only
lock,design,rtl,bench,coverage,mutants -j 4 --out build/signoff/sgr_top_rtl``
passed bench, coverage and mutants (10 min); its ``rtl`` check needs the
routed database and passed in the full run above. ``--only gatesim --out
build/signoff/sgr_top_gatesim`` on the synthesized netlist failed ``powerup``
from ones as the ``tool:`` row in ``signoff/pending`` describes.

Project scripts
---------------

On sign-off's parasitics of both levels (``build/signoff/sgr_top``,
``build/signoff/sgr_lane``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - FAIL: func setup at SS -56.7 ps at 31 endpoints (sign-off's path);
       func hold +19.9 ps at SS and +2.2 ps at FF; shift passes at both
   * - ``make clock-report``
     - PASS: core_clk flat 539.4 ps insertion and 90.4 ps skew at SS, 375.3
       and 80.3 ps at FF; rx_clk 245.5 and 24.4 ps in each lane at SS. SRAM
       clock pins 59.4 ps early to 43.8 ps late against their input
       registers at SS (reported, not judged; the plan asks for 20 ps)
   * - ``make gray-bus-report``
     - PASS: all eight buses at SS and FF, worst delay 150.8 ps, worst spread
       149.4 ps
   * - ``make scan-shift``
     - PASS: the lane's 3 chains and the top's chains, netlists of the routed
       levels
   * - ``make top-layout-check``
     - 24 of 25: the outline fails (die 270 x 296 um); SLVT 2.6% of the top,
       1.6% of the design

The layout picture ``runs/sgr_top.png`` is of the ECO layout.
