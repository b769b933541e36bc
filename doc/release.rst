Release 1.0
===========

Release 1.0 has not been made. Its run is ``make signoff`` from a clean clone
with an empty build folder at the release commit, then ``make handoff`` and
``signoff run signoff/NAME.toml --release`` at both levels. This page lists what 1.0
is to contain and where each part stands, and is rewritten from the release
run when it is made.

Contents
--------

- RTL of ``sgr_lane`` and ``sgr_top``, frozen at commit d35e685, the top's
  own RTL last changed at commit e7b4633 (:doc:`rtl_freeze`), with the specification (:doc:`spec`), ports and
  registers (:doc:`interface`), sizes (:doc:`sizing`) and the design review
  (:doc:`design_review`).
- The sign-off testbench, its Python reference model and the project's own
  tests (:doc:`verification`).
- The physical flow of both levels (``flow/``, ``mk/flow.mk``) with its
  constraints (``constraints/``), the timing ECO and the layout checks
  (:doc:`floorplan`).
- The hand-off views (``make handoff``, :doc:`integration`) and the Gray-bus
  page (:doc:`gray_bus`).

Signed off
----------

``sgr_lane``: ``SIGNOFF PASS sgr_lane`` with every check (lane_route_07, and
again on the lane built anew in top_route_10, 11 and 13, and in the ``make
signoff`` of top_route_14, 16 and 17), and with the release bars: ``signoff run
signoff/sgr_lane.toml --release`` ended ``SIGNOFF PASS sgr_lane: 28
passed`` on top_route_10's lane and again on top_route_11's. The release run
has not been made on the lane of the current build.

``sgr_top``: ``SIGNOFF PASS sgr_top: 29 passed`` in top_route_17's ``make
signoff``, which wrote ``runs/signoff.csv``. ``signoff run
signoff/sgr_top.toml --release`` has not been run on it.

Open
----

On top_route_17 both levels and every project script pass. ``make handoff``
and the release bars (``--release``) have not been run on this build, and
no commit is the release commit yet. The README lists the open items.

Release run
-----------

Not made. No commit is the release commit yet.
