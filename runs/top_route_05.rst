Top route 5: the registered pop and the ring node changes, to global route
========================================================================

The top of commit d35e685 (registered pop, ring node and configuration
changes), with the M7 straps as wire pairs (commit f0e6943), the shadow-key
leaf move after the tree and clock nets on M4 to M7 at global route. It was
synthesized and placed on lane_route_06's views, and those views served the
tree. lane_route_07 was then put in their place, and global routing read
its views and added its obstructions to the lane master.

The run was stopped in the hold fix after global routing's setup repair,
when the session ended. No detailed route, GDS or sign-off exists for it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, threads
     - Result
   * - global placement
     - 21 min, 8
     - legalized HPWL 558,070 um (top_route_04: 540,453 um)
   * - tree
     - 37 min, 8
     - setup +0.2 ps at SS on placement parasitics, 3,291 hold buffers and
       1,019 delay cells; 20 shadow-key leaf buffers moved
   * - global route
     - 13 min, 14
     - no overflow, 937,240 um (top_route_04: 856,736 um), 19 extra
       iterations
   * - design repair
     - 9 min
     - 260 slew and 7 capacitance misses, 402 buffers (top_route_04: 86, 133)
   * - setup repair
     - 25 min
     - -365.1 ps before, -188.4 ps after, -237.8 ps after legalization
       (top_route_04: -177.6 ps before, -63.5 ps at the end of the stage)

Clock routing layers
--------------------

A second copy of the tree's database was routed globally without the clock
layer setting (``SGR_CLOCK_LAYERS`` empty). Its wirelength and demand were
identical to the first, 937,240 um and 1,361,401, so ``set_routing_layers
-clock M4-M7`` changed nothing in this global router's result, and it does
not explain the slack.

Where the slack goes
--------------------

A probe session on that copy (global route, ``estimate_parasitics
-global_routing``, slow corner) read -591.3 ps before repair. The two worst
paths each carry one wire far longer than placement estimated::

    Startpoint: u_merge.group_blocks[67]$_DFF_P_
    Endpoint: u_fields.msg_bucket[4]$_DFF_P_
        26   69.9   41.2   48.9  996.4 v place7808/Y (BUFx4f_ASAP7_75t_SL)
         1    0.6   44.7  517.9 1514.3 v _52025_/Y (OA33x2_ASAP7_75t_L)
                                 -591.3   slack (VIOLATED)

    Startpoint: u_ring_node.shadow_trim[8]$_DFF_P_
    Endpoint: u_config.time_now[61]$_SDFF_PP0_
         3   52.5  259.0   65.3  134.6 v place8967/Y (BUFx2_ASAP7_75t_L)
         1    1.1   31.4  296.4  431.0 v _81702_/Y (OR3x1_ASAP7_75t_L)
                                  -95.5   slack (VIOLATED)

The first is a placement buffer with a fanout of 26 whose far load is 518 ps
away on the global route; the second a BUFx2 that drives 52.5 fF. On the
tree's database the first net's 27 pins span 34 x 6.5 um (x 84.9 to 119.2,
y 101.1 to 107.6 um) and the second's 4 pins 62 x 10.5 um (x 87.6 to 149.8,
y 172.6 to 183.2 um), both over the SRAM rows, so their global routes, or the
resistance that the estimate gives them, are far beyond what the spans need.
A second probe wrote the global route's guides (``write_guides``). The first
net's guides hold an M3 segment at x = 88.4 um from y = 107.2 to 182.4 um, and
M2 at y = 182 um from x = 88.4 to 99.8 um: the route leaves its pins' row,
runs about 75 um north on M3 and comes back, instead of crossing the 30 um
between its pins. Of its 178 guide boxes, 149 are on M1 to M3. What blocks
the direct crossing at y = 101 to 108 um between x = 88 and 119 um (the SRAM
rows and their channel, or the grid there) was not read in this session.

Not done
--------

Detailed routing, fill, GDS, sign-off and the project's scripts were not run
on this top. The lane master holds both lanes' obstructions after global
routing, which sign-off's macros check is expected to report.
