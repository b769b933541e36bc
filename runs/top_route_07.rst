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
