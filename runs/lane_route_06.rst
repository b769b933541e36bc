Lane route 6: lane_pop kept free of hold cells, signed off
==========================================================

This is the lane of ``flow/sgr_lane/config.mk`` at commit ad36e1f, in which
the tree's hold repair keeps its delay cells off ``lane_pop``
(``SGR_HOLD_KEEP_PORTS``). Synthesis and placement are those of
lane_route_05, since no input of theirs changed.

Two work areas hold it. The trial of lane_route_05 (hooks of commit 0fbf428
switched on by environment, 3 threads) went on to routing, fill and views.
``make lane-do STAGE=cts`` and ``STAGE=grt`` at 10 threads with the
committed configuration then wrote the same databases, byte for byte::

    8dd0aab8dac4ef26b8cff45c83c6d347  4_cts.odb   (both work areas)
    2ff338cae9f5863e7af8cc9807091617  5_1_grt.odb (both work areas)

So the trial's detailed route (3 threads, 0 violations), fill and views were
taken as this run, and ``make lane-do STAGE=gds`` wrote its GDS. Detailed
routing at 10 threads from the same global route was not run, so the routed
database that ``make lane-abstract`` gives at another thread count may differ
in its wires.

Tree and hold::

    [INFO RSZ-0032] Inserted 1967 hold buffers.
    Hold cells taken off lane_pop: 1 (hold2211)
    Hold fix round 1: 1 endpoints below 7 ps of hold slack
    Hold fix: 1 delay cells added; 0 endpoints still below 7 ps, 0 of them left for their setup slack

The views' ``lane_pop`` arcs are those of the trial in runs/lane_route_05.rst
(slow view: setup 180.3 ps, hold 58.7 ps).

Sign-off
--------

``signoff run signoff/sgr_lane.toml -j 6 --out build/signoff/sgr_lane``
(about 16 min), then again with ``--record`` for runs/signoff.csv::

    figures: ... cell_area_um2=2342.7 wire_length_um=68293 power_mw=1.5216 period_ns=0.88889 setup_slack_ns=0.080783 hold_slack_ns=0.00345 timed_endpoints=13300 ...
    SIGNOFF PASS sgr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_route_05
     - lane_route_06
   * - Setup slack (SS)
     - +81.0 ps
     - +80.8 ps
   * - Hold slack (FF)
     - +3.5 ps
     - +3.5 ps
   * - Power
     - 1.5215 mW
     - 1.5216 mW
   * - Wire length
     - 68,316 um
     - 68,293 um
   * - ``lane_pop`` setup, slow view
     - 241.0 ps
     - 180.3 ps

The mutant check caught 90% of all mutants and 85% of the control ones. Its
survivors were ``u_write.writer_wait`` stuck at 0, bit 0 of
``u_status.u_level_sync.sync_meta`` stuck at 0, the rx-reset branch of
``u_block_lock.block_lock`` and ``u_read.guard_step`` stuck at 0. The top of
top_route_04 is built on these views.
