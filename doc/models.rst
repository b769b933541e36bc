Protocol and pipeline models
============================

The sequence check, the replay engine and the in-flight table pipeline are
checked in two Murphi models before their RTL is written. The protocol model
(``model/murphi/protocol.m``) covers the venue session at the level of whole
messages. The pipeline model (``model/murphi/pipeline.m``) covers one bucket of
the in-flight table cycle by cycle. Each is sized at the smallest size at which
requests collide, and every settled rule is a constant at the top of its file.

Running the models
------------------

You need rumur (``apt-get install rumur``) and a C compiler. Run::

    make model

For each model this generates the checker with four threads and stuck-state
deadlock detection, compiles it with ``cc -std=c11 -O2 -mcx16``, and runs it
for at most 300 s. Logs are in ``build/model/``. The target fails on any
assertion, invariant, liveness failure, stuck state, time-out or missing tool.

Run ``make model-counterexamples`` to set each settled rule false in turn. Every
variant must fail, so this also shows that the checks can fail.

Results
-------

Measured with ``make model`` on 4 threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - protocol
     - 6,424,052
     - 26,337,765
     - 102 s
     - no error
   * - pipeline
     - 451,600
     - 2,588,203
     - 42 s
     - no error

The pipeline model was also run once with three messages awaiting verdicts
and closes at least four cycles apart. It found no error in 2,304,734 states
(237 s), which covers a chain of three closes on one order. That size is too
close to the time limit for ``make model``.

Protocol model
--------------

What it covers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Agent
     - Behaviour in the model
   * - NIC and replay bank
     - Three orders of one session, written beat by beat into two slots of two
       beats each (order q in slot ``(q - 1) mod 2``). The writer may stall
       between any two beats. A finished order reaches the venue or is lost.
   * - Venue
     - Four messages, each an ack of an order it received, a ``Q`` for an order
       it did not receive, or a heartbeat. It resends a requested range one
       message at a time and repeats its latest message while the block has
       not accepted it, which stands for the heartbeats that follow.
   * - Venue to block link
     - Two frames in flight, delivered in any order. Loss, duplication and a
       bad FCS.
   * - Sequence check
     - ``base``, a window of three (``SEQ_WINDOW`` = 3), the overflow mark, one
       held resend request, and the timeout.
   * - Replay engine
     - A queue of one request, a beat-by-beat read, the check of the stored
       sequence number and of a write to the slot during the read.
   * - Block to venue
     - One packet at a time on ``rsd_``, requests ahead of replays and notices,
       and loss.

The properties are:

- ownership: an order is closed at most once, and only while it is open;
- data: a replay delivers the requested order whole or a notice, never a frame
  with beats of two orders;
- order: each venue message is accepted at most once, every accepted message
  is below ``base`` or marked in the window, a gap is open only while a message
  that the venue sent is missing, and from every state every sent message can
  still be accepted and every gap closed (liveness);
- a frame with a bad FCS leaves the sequence state, the held request and the
  replay queue exactly as they were;
- no stuck state. The only state without an enabled rule is the end of the run,
  in which a rule that changes nothing is enabled.

Environment bounds
~~~~~~~~~~~~~~~~~~

Fairness is not modelled. The liveness properties ask only that a good state
stays reachable. The environment is bounded as follows:

- at most two faults in a run, counting link losses, duplications and bad
  FCS frames, ``rsd_`` packets lost, and orders lost on the way to the venue;
- the timeout fires only when no request is in flight and the venue is not
  resending, which assumes ``RESEND_TIMEOUT`` is longer than the round trip;
- the venue's latest message is repeated until it is accepted, so the loss of
  the last message is found the way heartbeats find it.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The in-flight table. A close takes effect at its verdict. The speculative
  clear and restore are in the pipeline model.
- A second session. Closing across sessions is checked in the pipeline model.
- The resend request and notice formats, counters, and the queue of four
  replay requests (one here).
- Sequence number wrap-around, and a session key change in mid-session.

Pipeline model
--------------

What it covers
~~~~~~~~~~~~~~

One bucket of four ways, with the stages of :doc:`structure`. A lookup reads at
cycle t, compares at t+1 with the bypass of the write presented in t+1, and
writes at t+2. The one SRAM port goes, in each cycle, to the write fixed by the
compare a cycle earlier, then to a close read, then a restore write, then an
insert read. A sweep takes the port for its cycle.

.. list-table::
   :header-rows: 1

   * - Input
     - Bound in the model
   * - Close
     - On any cycle, at least two cycles after the previous one, while fewer
       than two messages await their verdicts or a restore
   * - Insert
     - Three orders, each offered once on any cycle, one waiting at a time
   * - Verdict
     - Take or no-take for the oldest message without one, on any cycle after
       the message, including before its lookup
   * - Sweep
     - One, requested on any cycle
   * - Table contents at the start
     - Empty, or one or two orders that are never closed in the lowest ways

Orders 0 and 1 share one order ID in sessions 0 and 1, and order 2 has an ID of
its own. The properties are:

- ownership: an order sits in at most one way, an insert never writes a valid
  or held way, a restore never writes over another order, and a close hits only
  its own order ID in its own session;
- data: every compare sees exactly the table that the writes decided so far
  leave, bypass included;
- order: records are released in message order and only after their verdicts.
  A taken close is a hit exactly when its order was in the table at its lookup
  and no earlier taken message closed it;
- a close never waits more than two cycles for the port;
- liveness: every insert is eventually written or refused, and every held entry
  is eventually released, once verdicts come.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Other buckets. Lookups of other buckets only take port cycles, which the
  arbitrary arrival times already cover.
- Latency, record contents and counters.
- The 256 cycles of a sweep, modelled as one.
- Closes on consecutive cycles. A close needs two port cycles, so they cannot
  be served at that rate, and message spacing excludes them.

Counterexamples and the rules that remove them
----------------------------------------------

Each rule below is a constant in its model. Setting it false gives the trace
described.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Failing property
   * - ``OVERFLOW_TOP``
     - protocol
     - a gap is open only while a sent message is missing
   * - ``OPEN_SLOT_GUARD``
     - protocol
     - replay sends a frame spliced from two orders
   * - ``MATCH_SESSION``
     - pipeline
     - taken close gives the wrong hit or miss
   * - ``HOLD_UNTIL_WRITTEN``
     - pipeline
     - a held way is not valid
   * - ``PASS_HELD_ENTRY``
     - pipeline
     - taken close gives the wrong hit or miss
   * - ``BYPASS``
     - pipeline
     - lookup sees a valid bit that the last write did not leave

Overflow flag that never clears
    Message 2 is lost and message 3 opens a gap (request 1 to 2). Message 4 is
    beyond the window and sets the overflow flag. Messages 1, 4 (repeated) and
    2 then arrive and ``base`` reaches 5. The flag is still set, so the session
    keeps a gap with nothing missing and requests 5 to 7 at every timeout.
    Rule: the session keeps the highest sequence number dropped beyond the
    window. It has a gap while that number is at or above ``base``, and the
    mark clears when ``base`` passes it. The request range is unchanged.

Replay of a slot whose new order is half written
    Order 1 is written to slot 0 and lost on the way to the venue. Order 3
    starts in slot 0, its first beat is written, and the TX MAC stalls. The
    venue asks for order 1. The replay reads beat 0 of order 3 and beat 1 of
    order 1, whose stored sequence number matches, and no write happens during
    the read, so a frame of two orders is sent. Rule: a slot whose order has
    started but not finished counts as written. The replay sends a notice if
    the ingest is inside that slot at any time from the first beat read to the
    last, the start included.

Hit on order ID before session
    Order 0 (ID X, session 0) is in way 0 and order 1 (ID X, session 1) in way
    1. A close of ID X in session 1 selects way 0, the lowest way whose ID
    matches, finds the session different and records a miss. Rule: a way hits
    only when its order ID and its session both match.

Held way released at the verdict
    A close clears way 0 and holds it. Its no-take verdict arrives, and the
    restore waits because the next close has the port. An insert that compares
    in that cycle sees way 0 invalid and no longer held, and writes its order
    there. The entry that is owed to way 0 now belongs to a way that holds
    another order, and the restore would write over it. Rule: a way stays held
    until its restore is written.

Two closes of one order in flight
    The same ack arrives twice (a duplicate, or the venue's own retransmission),
    or an ack and then an execution report of the same order. The first close
    clears the way and holds it, and the second finds the way invalid and
    queues a miss. The first copy has a bad FCS, so the entry is restored. The
    second is taken and releases a miss, and the order stays open although its
    ack was accepted. Rule: a close also compares its key with the entries
    held in its bucket. On a match it depends on the earlier verdict. If that
    message is taken, the later close is a miss. If not, the held entry passes
    to the later close without a restore write, and any further close of the
    same order now depends on the later one.

Missing bypass
    With the bypass removed, an insert that reads one cycle after a close of the
    same bucket compares against the way that the close is clearing. The model
    confirms that one bypass source is enough: the write presented in the
    compare cycle, from the lookup one cycle ahead or from a restore.

Decisions
---------

These rules were open in the specification and are settled in the models.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision
   * - Request range while the window has overflowed
     - ``base`` up to the number before the lowest set bit, or
       ``base + SEQ_WINDOW - 1`` if no bit is set. The venue resends only what
       it sent. The gap stays open until ``base`` passes the highest number
       dropped beyond the window.
   * - A request raised while an earlier one is still held
     - The held request is rewritten with the current range. A held request is
       withdrawn if the gap closes before it is sent.
   * - A verdict that arrives before the close's lookup
     - A no-take verdict makes the close write nothing. A take verdict lets it
       clear the way without a hold.
   * - When the hold is registered
     - With the compare result, in the same edge as the write register, so an
       insert that compares in the write-back cycle already sees the way as
       held.
   * - A pending restore when a sweep starts
     - It is dropped, and its way is no longer held. A close that matched the
       held entry before the sweep keeps the outcome that the earlier verdict
       gives it.
   * - Closes and inserts during a sweep
     - In the model no insert is offered from the request on, and the sweep
       starts once no lookup or write is in flight and no accepted insert
       remains (an insert that waits for a held way delays it until the
       verdict). A close that would look up during the sweep is answered as a
       miss without a lookup. The RTL keeps the last rule and differs in the
       others, because the model has no ingest: ``ord_tready`` falls two
       cycles after the request reaches the table, inserts still queued when
       the sweep starts are dropped, and the order frame in progress is
       counted as untracked (:doc:`spec`, Table details). A dropped insert
       acts in the model as one that was never offered, which the model also
       explores. The model was not run with the RTL's rule.
   * - An insert that waits for a held way
     - It looks up again after a verdict or a restore write releases a way.
   * - A ``Q`` that finds the replay queue full
     - It is dropped and counted, and the venue asks again.

Found in the specification
--------------------------

- The In-flight table section holds a way "until the verdict". It must be held
  until its restore is written.
- The Close paragraph reads as a hit on the order ID followed by a session
  check. The compare must match both together.
- The Sequence check section marks the window as overflowed but never clears
  the mark.
- The Replay section tests for a write to the slot during the read, which
  misses an order whose writing started before the read and stalled.
- Two closes of one order can await their verdicts at once, and the
  specification does not say what the second one sees.
- The two-cycle bound on a close's wait holds only for closes at least two
  cycles apart. One message a group gives that.
- The replay slot field of a table entry (bits 119:115) is not read by any
  rule in the specification.
