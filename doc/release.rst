Release 1.0
===========

Release 1.0 has not been made. Its run is ``make signoff`` from a clean clone
with an empty build folder at the release commit, then ``make handoff`` and
``signoff run signoff/NAME.toml --release`` at both levels. That run needs
the top signed off, and the top is not (see below). This page lists what 1.0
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
again on the lane built anew in top_route_10, 11 and 13, and in top_route_14's
``make signoff``), and with the release bars: ``signoff run
signoff/sgr_lane.toml --release`` ended ``SIGNOFF PASS sgr_lane: 28
passed`` on top_route_10's lane and again on top_route_11's. The release run
has not been made on the lane of the current build.

Open
----

``sgr_top`` is not signed off. Each item stands in ``signoff/pending`` with
its figure and reason, and the README lists them. In short, from
top_route_15 after one ECO pass: setup -5.5 ps at SS at 2 endpoints, hold
-3.2 ps at FF in func and -5.6 ps in shift, one register clock pin at
86.0 ps of slew at TT against 60 ps, and, in the project's clock report,
core_clk's flat skew of 124.8 ps at SS against 100 ps. ``signoff run
signoff/sgr_top.toml --release`` has not been run on it; with these items
open it cannot pass.

Release run
-----------

Not made. No commit is the release commit yet.
