Top clock tree with the registered pop
======================================

The merge's pop was registered (commit 4f2cabd) after sign-off of
top_route_04 missed setup by 65.0 ps from one lane's head word to another
lane's read pointer. This run took that RTL, with the flow of commit 0713e32,
from synthesis through the clock tree step at 8 threads, on the views of
lane_route_06. It was stopped after the tree, because the ring node's RTL
changed next (commits e1e0a61 and d35e685), and top_route_05 started again
from synthesis.

Global placement took 12 min and the tree step 41 min, most of it in hold
repair over 13,283 endpoints. The leaf move of ``flow/scripts/clock_leaves.tcl``
took 18 leaf buffers of the shadow-key branches to their registers. The
clock balance found no early gate branch (median 461.7 ps, spread 78.4 ps
over 122 gate branches).

The pop path
------------

A probe session on ``4_cts.odb`` (placement parasitics, slow corner) timed
both halves of the path::

    Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_merge.lane_pop[1]$_SDFF_PP0_
     303.5  699.7 v u_lane3/lane_word[65] (sgr_lane)
            238.1   slack (MET)
    Startpoint: u_merge.lane_pop[1]$_SDFF_PP0_
    Endpoint: u_merge.u_group_icg.u_icg
            159.6   slack (MET)

The pop no longer appears among the endpoints that the tree step repaired.

Results
-------

.. list-table::
   :header-rows: 1

   * - After the tree
     - top_route_04
     - this run
   * - worst setup slack at SS (flow)
     - -17.8 ps (``u_lane2/lane_pop``)
     - -24.9 ps (``u_order.u_inflight.result_held_time[21]``, 48 endpoints)
   * - hold buffers and delay cells
     - 6,275 and 937
     - 1,363 and 776
   * - worst setup slack before repair
     - -233.5 ps (``u_merge.u_group_icg``)
     - -87.4 ps (``u_record_queue`` latency register)

Global routing, detailed routing and sign-off were not run on this database.
The 18 moved leaves and the clock routing layers (M4 to M7) were therefore
not judged here.
