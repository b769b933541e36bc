RTL freeze
==========

The RTL of both levels is frozen at commit d35e685. From that commit on, the
files in ``rtl/`` and the file lists in ``designs/`` change only for a reason
that a report, a review case or a failing test gives, and the commit message
names that reason. The lane's RTL last changed at commit 50f02b0, the order
path's at c7c219e, and the top's own RTL at e7b4633, for the key change under
traffic and for ring and core resets close together, which the unit tests
``seqcheck`` and ``resetpair`` show.

Basis
-----

The freeze follows the first full pass of both levels through layout and
sign-off. These runs were made on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Result
   * - ``sgr_lane``
     - lane_route_07 (runs/lane_route_07.rst)
     - ``SIGNOFF PASS sgr_lane`` with every check, and again with the same
       figures when the lane was built anew from an empty work area
   * - ``sgr_top``
     - top_route_06 (runs/top_route_06.rst)
     - equiv, structure, crossings, lvs, drc, routing, power and ir pass on the
       routed top
   * - ``sgr_top``
     - sgr_top_rtl and top_route_07 (runs/top_route_07.rst)
     - bench, coverage, mutants and rtl pass, and flat timing, the clock
       report and the Gray-bus report run on both levels' final netlists

What the top still misses is physical, and each miss is listed in
``signoff/pending``:

- The setup miss at SS of top_route_06 starts at the merge's group
  registers, whose clock comes through the merge's group clock gate about
  86 ps after the clock of the capturing ``u_fields`` registers. That is a
  matter of the clock tree and of repair on the routed database. After the
  two ECO passes of top_route_08 the worst paths end at replay banks 4 and
  5's write data, behind hold buffers (runs/top_route_08.rst). With the
  ECO's cells barred as in the flow and two clock gates delayed (commit
  776f101), top_route_09 misses by 2.7 ps at one endpoint
  (runs/top_route_09.rst), with no change to the RTL.
- The hold misses of top_route_06 were scan links and one scan input, which
  the ECO's delay cells mend.
- The slew limit, the port buffers, the die height and the static drop are
  matters of repair, of the floorplan and of the power grid. The clock slew
  and the ECO layout's rule breaks of top_route_07 pass in top_route_08 and
  top_route_09.

The register-level causes that the earlier runs found are fixed in the frozen
RTL. The merge registers its pops (commit 4f2cabd), where top_route_04 missed
setup by 117.9 ps in flat timing, and the ring node's held copy is read only
while it cannot change (commits e1e0a61 and d35e685), which the crossings
check now accepts.

Changing the RTL after the freeze
---------------------------------

A change after the freeze reopens each level that it touches. Before the
change lands, you must run the level's unit tests and its bench, coverage and
mutant checks (``make test``). The level is then built again to GDS and signed
off, and for a change inside the lane the top is built again on the lane's new
views, since the top's timing and its tree were built on the old ones.
