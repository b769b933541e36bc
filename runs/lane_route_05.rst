Lane route 5: the lane rebuilt from an empty work area
======================================================

The work area of lane_route_04 was not kept, so the lane was built again
from synthesis to its views with ``make lane-abstract FLOW_THREADS=10`` at
commit 8394d10 (no lane input changed since lane_route_04 apart from the
thread count, which was 6 there from the tree on). The run took about 50 min
from synthesis to the third view; detailed routing ended with 0 violations.

The tree's repair again inserted 1,967 hold buffers and ended with every
endpoint at 7 ps or more (``final ... 7.004``). The views: pins as in
lane_route_04, and the LEF's obstruction on each layer is
``RECT 0.757 0 49.763 84.501``, as there.

The placed lane's views (``make lane-place-views``, written from
``3_place.odb`` with ideal clocks) have the same pins, and an obstruction of
``RECT 0.768 0 49.752 84.501`` on the same layers except SLVTN and SLVTP
(no SLVT cell before the tree's repair). The top of top_route_03 was placed
with those and took the routed obstructions in before its tree
(``flow/scripts/lane_abstract.tcl``).

Sign-off
--------

``signoff run signoff/sgr_lane.toml -j 6 --out build/signoff/sgr_lane``
(about 25 min, without ``--record``)::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=1.5215 period_ns=0.88889 setup_slack_ns=0.081031 hold_slack_ns=0.003476 timed_endpoints=13300 ...
    SIGNOFF PASS sgr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures equal lane_route_04's (setup +0.081 ns, hold +3.5 ps, 1.52 mW);
the wire length reads 68,316 um against 68,317.5.

The lane's pop input
--------------------

The top's worst setup path after its tree (top_route_03) ends at a lane's
``lane_pop``, and this lane's slow view gives that pin 241 ps of setup,
against 180 ps in the views of lane_route_03 that top_route_02 used. In
``6_final.v`` the port drives one cell, a hold delay cell that the tree's
repair put at the pin, ahead of the input buffer::

    lane_pop -> hold2211 (HB4xp67_ASAP7_75t_L) -> input11 (BUFx2_ASAP7_75t_L) -> _15244_ (NOR2x1)

With ``lane_pop``'s minimum input delay of 0 at the mean register arrival
and the 7 ps margin, one late register behind the pop needed hold delay, and
the repair put it on the pin, where every pop path pays it. The next lane
run needs a minimum input delay that the top's shortest pop path gives (a
top register and the merge's pop logic), or the delay kept off the pin.

Trial: hold cells kept off lane_pop
-----------------------------------

The same placement was taken through the tree, routing, fill and views again
in a work area of its own (``sgr_lane_x``, 3 threads, at lower priority
beside the top's detailed route), with the hooks of commit 0fbf428 switched
on by environment: ``SGR_HOLD_KEEP_PORTS=lane_pop`` takes the hold cells that
repair_timing puts in the chain from that pin out again, and the hold fix
puts delay at the endpoints that still need it::

    [INFO RSZ-0032] Inserted 1967 hold buffers.
    Hold cells taken off lane_pop: 1 (hold2211)
    Hold fix round 1: 1 endpoints below 7 ps of hold slack
    Hold fix: 1 delay cells added; 0 endpoints still below 7 ps, 0 of them left for their setup slack

Detailed routing ended with 0 violations. The views' ``lane_pop`` arcs
against those of this run:

.. list-table::
   :header-rows: 1

   * - ``lane_pop``
     - lane_route_05
     - trial
   * - setup, slow view
     - 241.0 ps
     - 180.3 ps
   * - hold, slow view
     - 22.1 ps
     - 58.7 ps
   * - setup, fast view
     - 125.5 ps
     - 90.8 ps
   * - hold, fast view
     - 23.6 ps
     - 44.4 ps

The hold figure counts from the lane's clock pin, and the top's launch
registers are clocked about the lane's own insertion after it (110 ps at FF
on ``min_clock_tree_path``), so the larger hold figure costs the top nothing
that its clock-to-output does not cover. The trial lane was not signed off
and no top was built on it. The lane configuration now sets these variables
(``flow/sgr_lane/config.mk``); the next lane run is the one to sign off.
