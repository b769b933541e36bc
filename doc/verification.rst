Verification
============

The design is verified at three levels: models of the protocol and the table
pipeline, unit tests of each RTL area by its author, and a self-checking
testbench of ``sgr_top`` written from the specification alone. The sign-off
command ``signoff`` runs the testbench on the RTL and, later, on the netlists.

Models
------

``make model`` checks the two Murphi models of :doc:`models`. It runs outside
CI and needs rumur.

The Python reference model in ``model/`` encodes the line (64b/66b blocks,
per-lane scrambling, markers and BIP3), builds venue messages and order
frames, and predicts everything that the ports show: records, resend
requests, replays and notices, host frames with their trailers, and register
values. ``make bench-vectors`` writes its vectors into ``tests/cases/bench``,
and ``make bench-selftest`` checks it against known values (CRC-32 against
Python's ``zlib``, the scrambler round trip, hash examples) and sees that check
fail on a wrong value.

Testbench
---------

The testbench ``sgr_top_tb`` plays the model's vectors into the ports and
compares what comes out. It never looks inside the design. Each run has a
watchdog and ends with ``BENCH PASS``. Run every run with ``make bench``, or
through the sign-off command::

    signoff run signoff/sgr_top.toml --only lock,design,bench --out build/signoff/top_bench
    signoff run signoff/sgr_lane.toml --only lock,design,bench --out build/signoff/lane_bench

The lane is tested where it stands, as ``dut.u_lane0`` of the same testbench.
The runs and what they cover are listed in ``model/runs.py``; the figures
``order_interval_cycles``, ``inbound_interval_cycles`` and
``close_latency_cycles`` are printed as ``FIGURE`` lines.

Own tests
---------

.. list-table::
   :header-rows: 1

   * - Target
     - What it shows
   * - ``make short-marker-test``
     - With ``AM_INTERVAL`` at 256, lanes at -100, -33, +33 and +100 ppm and
       the skew at the depth's tolerance, the block locks, deskews and passes
       every frame intact for 20 us with no buffer event or deskew drop.
   * - ``make overrun-test``
     - Lanes held apart for 40 us overrun, the overrun is counted and deskew
       is regained.
   * - ``make four-state-test``
     - In Icarus, no control output is unknown after its domain's reset.
   * - ``make lane-test``, ``make order-test``, ``make top-rtl-test``
     - Each RTL area's own unit tests, lint and elaboration.
   * - ``make own-tests-fault``, ``make bench-fault``
     - Each test fails on its deliberate bad input.

Results
-------

The results of each run, with the commit that gave them, are in the README
and in ``runs/``.
