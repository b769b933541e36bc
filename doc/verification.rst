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

Mutants
-------

The mutant check of each level draws 30 mutants over all modules and 20 more
in control logic, and the runs of the testbench must catch 85% and 70% of
them. CI runs it at both levels. At commit a4840c7 (runs ``mt_top_2`` and
``mt_lane_2`` of ``signoff run --only mutants``):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``sgr_top``
     - 27 of 30 (90%)
     - 15 of 20 (75%)
   * - ``sgr_lane``
     - 27 of 30 (90%)
     - 17 of 20 (85%)

Survivors that remain, and why the ports cannot show them:

- A lane that counts invalid headers while hunting, or whose block lock
  starts set after an rx reset, moves block-lock timing by tens to hundreds of
  rx cycles, always before the marker that marker lock waits for.
- A writer that keeps writing after an rx reset writes words that are never
  markers, and the merge discards them while it seeks markers.
- A wrongly synchronized block-lock status bit: ``sgr_top`` does not read
  ``lane_status[0]``, and no register reports it.
- The overrun's guard step stuck at 0 is seen one core cycle later through the
  other guard test, and the merge never pops in that cycle.

Two survivors are reachable and still lack a test: a frame crossing the
marker that gives lock when that marker is in block 0, and a lane at aligner
offset 0 to 3 that loses block lock and relocks without an rx reset. A replay
whose first beat waits in the second entry of the ``rsd_`` slice is also
untested. These are listed as open.

Results
-------

The results of each run, with the commit that gave them, are in the README
and in ``runs/``.
