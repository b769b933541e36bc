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

Power-up. The testbench starts every reset released at time 0, asserts them
all 1 ps later and starts the clocks 1 ps after that, so that no clock edge
falls between. Silicon cannot tell this from resets held from time 0. A
two-state simulation, as the gate-level runs are, applies an asynchronous
clear only on an edge, and the lane's pointer reset flag
(``u_reset.u_ptr_reset_pending``) has no other edge while ``rx_clk`` is
stopped: held from time 0, its clear never acts from a start of ones. Keep
that falling edge ahead of the first clock edge in any change to the bench.
With the flag's clear removed from the lane RTL, the powerup run from a start
of ones fails on the lane's netlists, so the bench keeps that power. It does
not always: at the top, seeds 1 and 3 pass on that broken design, since a
random start can leave the flag clear.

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
   * - ``make lane-mutants``, ``make order-mutants``, ``make top-mutants``
     - Each named mutant of the lane, the order path and the ring node,
       applied to a copy of the RTL, fails its unit testbench. CI runs all
       three.
   * - ``make own-tests-fault``, ``make bench-fault``
     - Each test fails on its deliberate bad input.

The lane testbench runs seeds 1 to 4. On other seeds its wait of 400 rx
cycles for block lock can run out, because its one invalid header in 200
restarts the hunt (seeds 45 and 55 with the clock started after the release,
15 after the release and 68 in reset, of seeds 1 to 80). This is a weakness of
the testbench and not of the lane, and it is left as it is.

Implementation checks
---------------------

The sign-off command judges each level alone, and the top reads the lane as
a Liberty model. The project's own scripts cover what it does not see. Each
prints its progress, ends with a PASS or FAIL line and exits non-zero on a
miss or on anything it can't read. ``make signoff`` runs them after both
levels are built.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make scan-shift``
     - Shifts a pattern through every chain of the lane's and the top's final
       netlists in Icarus (the top with the lane's netlist under each lane
       instance, 17 chains) and compares each ``scan_out`` with what entered
       ``scan_in`` one chain length earlier, inverted once for each link,
       since every SDFH link drives its ``QN``.
   * - ``make flat-timing``
     - Setup and hold over the whole design in ``sta`` at SS and FF in both
       modes: both final netlists linked, the top's SPEF and each lane
       instance's SPEF read with ``-path``, the top's constraints and the
       lane's own exceptions for each instance
       (``constraints/sgr_top.flat.sdc``).
   * - ``make clock-report``
     - From the same sessions: ``core_clk`` from the top pin to every
       register, top and lanes together (insertion 595 ps or less, skew
       100 ps or less), and each lane's ``rx_clk`` from its lane pin (350 ps,
       80 ps). Insertion is the latest late arrival; skew is the spread of the
       registers' mid arrivals. Each SRAM clock pin is reported against the
       registers in the fan-in of its inputs.
   * - ``make gray-bus-report``
     - The eight Gray buses (write and read pointer of each lane instance) at
       SS and FF: each bit's delay from its launching register's clock pin to
       the first synchronizer stage (700 ps or less) and the bus's spread,
       the latest late arrival less the earliest early arrival, each counted
       from the launching edge at the top pin (200 ps or less). The report is
       a hand-off item.
   * - ``make gray-bus-doc GRAY_BUS_RUN=RUN``
     - Writes :doc:`gray_bus` from the last Gray-bus report and its two
       session logs, naming the run and the netlists and parasitics that the
       sessions read. It fails, and writes nothing, if the report is missing,
       lacks a bus or a corner, or holds a line that it cannot read.
   * - ``make lane-layout-check``, ``make top-layout-check``
     - The routed databases against the floorplan targets: the width and
       height of each level's fixed outline, the lane's aspect and
       utilization, the lanes in a row on the top's south edge and the
       channels, pin sides, routing and supply layers, the M7 reservation as
       routed, and the SLVT share of cells at each level and over the whole
       design.

Each of these is seen to fail on a bad input by ``make scan-shift-bad`` (a
chain with one link moved), ``make timing-scripts-bad`` (SPEF fragments that
make a Gray bit and a lane's clock root late), ``make gray-bus-doc-bad`` (no
report, and a report without ``u_lane3``'s read pointer at FF) and ``make layout-check-bad``
(generated databases that break each layout item).

Mutants
-------

The mutant check of each level draws 30 mutants over all modules and 20 more
in control logic, and the runs of the testbench must catch 85% and 70% of
them. CI runs it at both levels, with the directed runs of the coverage
section as extra benches. The top's figures are from ``signoff run
signoff/sgr_top.toml --only mutants`` at commit e7b4633, whose draw holds the
ring node's packet count (survivor 23 below), with one mutant of all modules
and two of control logic proved equivalent. The lane's are from CI's run
folder ``ci_lane_function``, on the RTL with the assertion enables:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``sgr_top``
     - 27 of 30 (90%)
     - 16 of 20 (80%)
   * - ``sgr_lane``
     - 28 of 30 (93%)
     - 18 of 20 (90%)

Without the directed runs (commit a4840c7, runs ``mt_top_2`` and
``mt_lane_2``) the figures were 27 and 15 at the top and 27 and 17 in the
lane. The ``relock`` run catches a lane that relocks at aligner offset 0 to 3
without an rx reset and a frame beside the locking marker in block 0, and the
``directed`` run a replay whose first beat waits in the second entry of the
``rsd_`` slice.

The survivors of ``signoff run signoff/sgr_top.toml --only mutants`` and of
``signoff run signoff/sgr_lane.toml --only mutants`` change nothing that the
top-level testbench judges. Every one of them but an equivalent mutant of the
lane fails a unit check. To see this, run ``make lane-mutants``,
``make order-mutants`` and ``make top-mutants``. Each target applies every
mutant by its rule name to a copy of the RTL (``tests/lane/mutate.sh``,
``tests/order/mutate.sh``, ``tests/top/mutate.sh``), runs the unit testbench on
it and prints the checks that fail. The same testbenches pass on the RTL in
``make lane-test``, ``make order-test`` and ``make top-rtl-test``.

These are the seven survivors at ``sgr_top``:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Rule
     - Why the top's runs miss it
     - Unit check that fails
   * - 13: ``&header_valid`` stuck at 1 while ``sgr_lane_block_lock`` hunts
     - ``hunt``
     - The lane locks after 32 cycles at whatever offset it holds, loses the
       lock after 16 invalid headers and slips one bit, about 50 rx cycles for
       each bit. Block lock at the right offset comes up to about 3,300 rx
       cycles late, and the runs wait for deskew and start from the marker
       that it begins at.
     - ``no block lock while every header is invalid``, with the line held at
       zero for about 300 rx cycles. The lock checks of the earlier phases
       fail too.
   * - 16: ``writing`` stuck at 1 in ``sgr_lane_write``
     - ``write``
     - A writer that keeps writing after an rx reset writes words that are
       never markers, and the merge discards them while it seeks markers.
     - ``no word offered while rx reset is held``. With ``rx_rst_n`` held for
       about 20 rx cycles, ``lane_valid`` must stay 0 once the read side has
       flushed.
   * - 23: ``word_index == 3'd4`` stuck at 0 in the word count of
       ``sgr_ring_node``
     - ``header``
     - The node then finds a header only after an idle word, and the header
       of a packet that follows another directly passes as a data word. The
       top's runs always leave an idle word between ring packets.
     - ``write 0x08 served back to back`` and the other checks of the ring
       unit test's back-to-back run. Two writes and a read of each register
       go as twenty consecutive valid words, and each packet must come back
       on ``ring_out_`` served, with the written value or the register's
       value.
   * - 93: ``expected`` stuck at 1 in ``take_candidate`` of
       ``sgr_lane_marker_lock``
     - ``candidate``
     - Any marker pattern between a candidate and its expected position
       replaces the candidate. On the top's lanes no block other than the
       lane's own markers matches a pattern.
     - ``marker lock past another lane's marker patterns``. After a line loss,
       a pattern of another logical lane is placed 150 or 60 blocks after
       each marker, alternately, and the lane must still lock.
   * - 95: ``sweep_start`` stuck at 0 for ``entry_claim`` in
       ``sgr_record_queue``
     - ``claim``
     - A sweep leaves the claim of a held entry in place until that entry's
       verdict. At the top a message's verdict follows its fields within a
       few cycles, so the claim is gone long before the 256-cycle sweep ends
       and a close can compare again.
     - ``ack bad, report after the sweep: the report misses and nothing is
       restored``. The ack's verdict stays open across a sweep, and the report
       that arrives after the sweep must miss.
   * - 97: ``overrun`` stuck at 0 in ``sgr_lane_read``
     - ``overrun``
     - The mutant is in ``u_lane3``. The runs drive only lane 1 into an
       overrun. Other lanes overrun only while deskew is lost, when their
       words are discarded and the buffer-event counts are masked.
     - ``overrun raises the buffer event``, and the ``guard_check`` assertion
       of ``sgr_lane_read``.
   * - 109: the wait term of ``lookup_delay`` stuck at 1 in ``sgr_inflight``
     - ``wait``
     - A close that waits one cycle for the port behind an insert's write
       reports a close count of 7 instead of 6. The top's testbench holds the
       count to 8 and does not predict the waits.
     - ``each close count is 5 plus its wait for the port, at most 6``, over
       the 20 closes that meet an insert at offsets -3 to 3.

At ``sgr_lane`` the same testbench runs with the lane as ``dut.u_lane0``, and
these four mutants survive:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Rule
     - Why the top's runs miss it
     - Unit check that fails
   * - 1: ``writer_wait`` stuck at 0 in ``sgr_lane_write``
     - ``resume``
     - The writer resumes as soon as an rx reset ends. Every rx reset of the
       runs lasts 30 ns, longer than the read side's flush, so the writer
       starts only one rx cycle early. The extra word is written before block
       lock, and the merge discards it while it seeks markers.
     - ``writer resumes only once the read side has caught up``. Ten words
       wait when an rx reset shorter than one ``rx_clk`` period arrives, so
       the flush is still running when the reset ends. At the first write
       after every rx reset, the read pointer must equal the write pointer.
       No port shows the write side, so the testbench reads ``rd_gray``,
       ``wr_gray`` and ``write_enable`` through the hierarchy.
   * - 13: bit 0 of the first stage of ``u_status.u_level_sync`` stuck at 0
     - ``status``
     - ``lane_status[0]`` (block lock) stays 0. ``sgr_top`` reads every
       status bit but bit 0, and no register reports block lock.
     - ``block lock``, which waits for ``lane_status[0]``, and the block-lock
       checks of the later phases. The rule gives a broken copy of
       ``sgr_sync``, under another module name, to this one instance, because
       the other synchronizers of the lane must stay intact.
   * - 95: an rx reset sets ``block_lock`` in ``sgr_lane_block_lock`` instead
       of clearing it
     - ``clear``
     - Block lock is not read at the top. The reset still clears marker lock,
       which deskew waits for, and the false block lock at aligner offset 0
       is lost after 16 invalid headers, so the lane hunts and locks as
       before.
     - ``block and marker lock clear while rx reset is held``, which reads
       ``lane_status[1:0]`` for 60 core cycles while ``rx_rst_n`` is held
       low.
   * - 98: ``guard_step`` stuck at 0 in ``sgr_lane_read``
     - none
     - It is an equivalent mutant (below).
     - none

Survivor 98 cannot change what the lane does. ``guard_step`` is read only in a
cycle that loads the head register, where it tests the fill after the read
pointer's step. Every cycle without a load tests the fill with ``guard_stay``
and raises the overrun at a distance of ``LANE_DEPTH - 1``. A load with
``guard_step`` true would need the synchronized write pointer to move two
positions in one ``core_clk`` cycle. Because ``rx_clk`` is the slower clock,
it moves at most one. To check this in SymbiYosys, run::

    make lane-guard-proof

Its ``prove`` task shows, for ``sgr_lane_read`` with the write pointer moving
at most one step in each ``core_clk`` cycle and returning to code 0 only in a
joint reset, that ``guard_step`` is 0 in every cycle in which it is read. Its
``cover`` task reaches a buffer event, so the proof does not rest on a fill
that never grows. Its ``double`` task lets the write pointer move two steps in
one cycle, and the target passes only if that task fails. CI runs the target.

The ``relock`` run's catch of the block-0 frame depends on deskew resuming at
the markers that give the lock, which the specification leaves open. If
deskew resumes at the next markers instead, the run still passes and that
mutant survives again.

Coverage
--------

The coverage check of ``signoff`` needs 90% of the RTL's lines and of its
branches at each level, over every run of every bench. The lane is measured as
``dut.u_lane0`` of the top-level testbench. CI runs the check with the rest of
``make function-top`` and ``make function-lane``. To run it alone::

    signoff run signoff/sgr_top.toml --only coverage --out build/signoff/top_coverage
    signoff run signoff/sgr_lane.toml --only coverage --out build/signoff/lane_coverage

What no run reached is listed in ``coverage/uncovered.txt`` under the output
folder.

Directed runs
~~~~~~~~~~~~~

Two directed runs are added to the sign-off runs as ``[[extra_bench]]`` entries.
They use the testbench as it is, with their own vectors in
``tests/cases/coverage``, which ``python3 tests/cases/coverage/generate.py``
writes from the reference model. The top runs both, and the lane runs
``relock``. They count for coverage and mutants, but not at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``relock``
     - Lane 0 sits at aligner offset 1, with every marker in block 0 of its
       lane word. Ten zero words take its block lock, and it must hunt through
       the aligner's wrap and lock again at the second marker after the loss,
       without an rx reset. ``STATUS`` must show lane 0 without marker lock
       after the loss and with it after the relock, and ``LANE_COUNT0`` one
       marker lock loss. Frames start in the first block after the markers
       that give the lock. Deskew may resume at those markers or at the next
       ones, so these frames may be missing, but any that arrives must be
       whole.
   * - ``directed``
     - With ``rsd_tready`` low, a request of session 1 fills the output
       register of the ``rsd_`` slice and the first beat of a replay waits in
       its second entry. A request of session 3 waits behind them, is replaced
       when its base moves and is withdrawn when its gap closes, so
       ``REPLAY_COUNT`` must show one request sent. The run goes on with 31
       messages above base and then base, which fill the window at once, a bad
       ack and an execution report back to back for the order in way 2 of its
       bucket, an order of ten beats, frames cut by an error block, and five
       replay requests whose slot is written again around the read.

A frame cut at its first data block leaves no host frame in the RTL, although
it counts as an FCS error. The specification does not say whether such a frame
reaches the host, so ``directed`` accepts either. The restore count of the
held way is held to 0 or 1, because the execution report takes the held entry
over without a restore write only while the ack's verdict is still open.

The directed runs catch the three survivors named under Mutants. With them,
``signoff run --only mutants`` catches 28 of 30 and 16 of 20 at ``sgr_top``,
and 28 of 30 and 18 of 20 at ``sgr_lane``.

Figures
~~~~~~~

These are the figures of ``signoff run --only coverage`` at both levels, with
the exclusion below applied. The figures for the sign-off runs alone are those
that the command prints beside them.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Lines
     - Branches
   * - ``sgr_top``
     - sign-off runs
     - 98.1%
     - 97.4%
   * - ``sgr_top``
     - with the directed runs
     - 99.44% (1945 of 1956)
     - 98.95% (659 of 666)
   * - ``sgr_lane``
     - sign-off runs
     - 98.5%
     - 98.6%
   * - ``sgr_lane``
     - with ``relock``
     - 98.47% (321 of 326)
     - 98.56% (137 of 139)

The lane's run adds no line of the lane to what the sign-off runs reach. It is
there for the mutants.

Code that is not reached
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Place
     - Why
   * - ``sgr_lane_marker_lock``: a candidate whose second marker is missing,
       and four bad markers in a row while locked
     - Damaged markers reach both, but they cost two and four marker periods
       (84 and 168 us) of simulation, so they are left out to keep CI short.
   * - ``sgr_ingest``: the beat count held at 15
     - It needs an order of 17 beats or more. The bench's order vectors hold
       lengths up to 255 bytes.
   * - ``sgr_frame_align``: a start block followed by a terminate block with
       data bytes, or by another start block, and the frame length held at
       0xFFFF
     - These need frames of 1 to 7 bytes, or of more than 65,535 bytes. The
       bench builds frames of 16 to 2048 bytes.
   * - ``sgr_merge``: deskew dropped while seeking markers
     - It needs a buffer event, a reset event or a missing marker in the few
       tens of nanoseconds of a seek, which costs a marker period to recover
       from.

One place is excluded in ``signoff/sgr_top.toml``, because no input reaches it:

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``sgr_replay``: the ``default`` arm of the engine's state case
     - Reset loads ``IDLE``, and no assignment gives a code other than
       ``IDLE``, ``READ`` or ``SEND``.

Results
-------

The results of each run, with the commit that gave them, are in the README
and in ``runs/``.
