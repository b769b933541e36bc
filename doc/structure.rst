Design structure
================

This page names the RTL units and the signals between them. All top units run
on ``core_clk`` with the synchronous, active-high ``core_reset`` unless noted.

Files
-----

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/common``
     - wrappers: ``sgr_sync`` (two-flop synchronizer), ``sgr_reset_sync``,
       ``sgr_icg`` (ICGx1), ``sgr_sram`` (fakeram_256x128), ``sgr_async_flag``
   * - ``rtl/lane``
     - ``sgr_lane`` and its units
   * - ``rtl/top``
     - ``sgr_top``, the inbound path, host output, ring and configuration
   * - ``rtl/order``
     - ``sgr_order_path``: order ingest, in-flight table, replay and ``rsd_``
       output

Cycle numbering
---------------

Cycle 0 is the cycle in which the merge takes the group that completes a
message (the group that holds its byte 59) and decides its pop. The lanes see
the registered ``lane_pop`` in cycle 1. The register of stage
k is loaded at the k-th rising edge after the start of cycle 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Owner
   * - 1
     - group register
     - ``sgr_merge``
   * - 2
     - message fields, session and bucket (``msg_*``)
     - ``sgr_fields``
   * - 3
     - SRAM address and read (inside the SRAM)
     - ``sgr_inflight``
   * - 4
     - compare and select result, with bypass
     - ``sgr_inflight``
   * - 5
     - SRAM write of the cleared way, low half of the latency, record queued
       to await its verdict
     - ``sgr_inflight``

The high half of the latency is added when the record is released.
The arrival time is ``time_now`` during cycle 0.

Between ``sgr_top`` units and ``sgr_order_path``
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``time_now``
     - 64
     - ``sgr_config``
     - the time counter
   * - ``session_keys``
     - 512
     - ``sgr_config``
     - working keys, key i in bits ``64i+63`` to ``64i``
   * - ``active_seed``
     - 64
     - ``sgr_config``
     - seed in use by field extraction and ingest
   * - ``sweep_request``
     - 1
     - ``sgr_config``
     - pulse: the ring asked for a table sweep
   * - ``sweep_busy``
     - 1
     - ``sgr_order_path``
     - the sweep runs (also after core reset)
   * - ``sweep_load_seed``
     - 1
     - ``sgr_order_path``
     - pulse in a sweep's first cycle: ``sgr_config`` copies the working seed
       into ``active_seed``
   * - ``msg_valid``
     - 1
     - ``sgr_fields``
     - pulse at edge 2 for every venue message, in message order
   * - ``msg_close``
     - 1
     - ``sgr_fields``
     - the message is ``A``, ``R`` or ``E``
   * - ``msg_kind``
     - 2
     - ``sgr_fields``
     - record kind (0 ack, 1 reject, 2 execution report)
   * - ``msg_session``
     - 3
     - ``sgr_fields``
     - session
   * - ``msg_order_id``
     - 64
     - ``sgr_fields``
     - order ID
   * - ``msg_bucket``
     - 8
     - ``sgr_fields``
     - hash of the order ID with ``active_seed``
   * - ``msg_arrival``
     - 48
     - ``sgr_fields``
     - arrival time, low 48 bits
   * - ``msg_verdict_valid``
     - 1
     - ``sgr_seqcheck``
     - pulse, one for each ``msg_valid``, in the same order
   * - ``msg_verdict_take``
     - 1
     - ``sgr_seqcheck``
     - 1: the message takes effect; 0: it has none (restore and withdraw)
   * - ``rec_valid``, ``rec_data``
     - 1, 128
     - ``sgr_order_path``
     - a released record beat, as on ``host_``
   * - ``rpl_req_valid``, ``rpl_req_session``, ``rpl_req_seq``
     - 1, 3, 32
     - ``sgr_seqcheck``
     - an accepted ``Q``: replay order sequence number ``rpl_req_seq``
   * - ``rsq_valid``, ``rsq_session``, ``rsq_first``, ``rsq_last``
     - 1, 3, 32, 32
     - ``sgr_seqcheck``
     - a resend request, held until ``rsq_ready``
   * - ``rsq_ready``
     - 1
     - ``sgr_order_path``
     - the request is taken
   * - ``ev_*``
     - 1 each
     - ``sgr_order_path``
     - counter pulses: ``insert_refused``, ``miss``, ``untracked``,
       ``restore``, ``replay_sent``, ``unavailable``, ``replay_dropped``,
       ``resend_sent``

``sgr_order_path`` also takes ``scan_en`` for the test enable of its clock
gates. A verdict can come in the same cycle as a later ``msg_valid``. At most four
messages await their verdicts at once.

Latency record bits 123:118 hold the close count: the cycles from cycle 0 to
the edge at which the record was queued (``time_now`` then minus the arrival
time). The testbench reads it for the figure ``close_latency_cycles``.
