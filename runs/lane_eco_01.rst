Lane ECO 1: the timing ECO stage on a copy of lane_route_07
==========================================================

``make lane-eco`` (``flow/scripts/eco.tcl``) was run on a copy of
lane_route_07's results (``LANE_WORK=build/flow/sgr_lane_eco``), with
sign-off's parasitics of that layout (``ECO_SPEF_DIR=build/signoff/sgr_lane/
parasitics``, from the ``--record`` run of lane_route_07), at 3 threads
beside the top's detailed route. The lane meets timing, so the ECO had only
the hold margin of the lane's flow (HOLD_SLACK_MARGIN = 7 ps) to mend; the
run tests the stage, and its result does not replace lane_route_07.

Runs
----

.. list-table::
   :header-rows: 1

   * - Trial
     - What the router did
     - Result
   * - 1: wires taken off the 34 touched nets only
     - 179 markers after the first pass, 167 after the second and third
       (56 Metal Spacing on M1, 111 on M2), every one on a clock net
       (``clknet_0_*`` of the lane buffer entries' gated clocks, the register
       trees' roots) against VDD, VSS or a neighbour
     - stopped in the fourth pass
   * - 2: as 1, and the non-default rule taken off the 44 nets whose wires
       stay
     - 8 markers after the first pass (6 min 21 s), 0 after the second
       (7 min 0 s)
     - finish and GDS written

The clock nets keep the double-spacing rule that the tree gives them, and
their wires were routed to it and were clean in lane_route_07's own detailed
route. In the ECO session the router read that rule against wires that it did
not route again and flagged them. The stage now takes the rule off every net
whose wires stay; a net that it routes again keeps the rule.

Figures of trial 2
------------------

``5_4_eco.log``, before on sign-off's SPEF and after on the stage's own
extraction with the kit's rules:

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - worst setup slack
     - +80.4 ps (sign-off of lane_route_07: +80.7 ps)
     - +80.4 ps
   * - worst hold slack
     - +5.1 ps (sign-off: +5.1 ps at FF)
     - +7.0 ps
   * - cells
     - 
     - 17 hold buffers added (RSZ-0032), 0 removed, 34 nets routed again
   * - detailed route
     - 
     - 0 violations after 2 passes, 13 min 21 s at 3 threads

Not run: sign-off of the ECO's layout. The DRC deck, LVS and timing of
``signoff`` did not read this copy; the router's own check and the stage's
extraction are all that judged it.
