lane_eco_02: the ECO's detailed route in sessions of its own
=============================================================

Flow inputs of the commit that brings ``flow/scripts/eco_route.tcl``, on the
lane built in top_route_11 (its ``5_3_fillcell.odb``), 2 flow threads. The
pass was run by hand to try the split route before the top uses it::

    make lane-eco-pass ECO_OUT=5_4_eco_probe FLOW_THREADS=2

The repair session (``eco.tcl``) read its own extraction of the routed lane,
added 17 hold buffers (the lane's hold margin is 7 ps; the lane stood at +5.1
ps) and wrote ``5_4_eco_probe_grt.odb``::

    ECO: 17 cells added or resized, 0 removed, 34 nets to route again
    ECO: non-default rule taken off 44 nets whose wires stay
    ECO: repaired and routed globally, 5_4_eco_probe_grt.odb written

The route session (``eco_route.tcl``) routed those 34 nets around the kept
wires of the rest, with pin access in 4 min 42 s and the first pass in 4 min
49 s at 2 threads (8 violations after it, 0 after the second)::

    ECO route: routed at attempt 1
    ECO after:
    worst slack max 80.4
    worst slack min 7.0

The attempt after a stop on a pin without access point (DRT-1231) was tried
by writing one pin of an untouched net, ``u_input.line_word[73]$_DFF_P_/D``,
into ``5_4_eco_probe_access.txt`` and running the route session again. Its
first try stopped with ``FLW-0942``: the database keeps the bracket of a bus
bit escaped (``u_input.line_word\[73\]$_DFF_P_``), and the name was looked up
as written. With the escaped form tried as well, the session read::

    ECO route: net2950 (pin u_input.line_word[73]$_DFF_P_/D) routed again
    ECO route: wires taken off 1 more nets, whose pins an earlier attempt found without access point

and routed to 0 violations with the same slack (+80.4 and +7.0 ps). The make
recipe's reading of the router's message was tried on a three-line log with
a ``[ERROR DRT-1231] Pin ... does not have access point`` line; it gave the
pin's name. No route has yet stopped on DRT-1231 under the recipe, so the
loop's restart itself has not been seen end to end. This pass's databases
are not used by the lane's sign-off, which reads ``6_final``.
