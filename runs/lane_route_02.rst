Lane route 2: the lane that the top reads
=========================================

The fixes of lane_route_01 went into this run: a core sized for 42% of the
synthesized area, a 20 ps hold margin, the flow SDC with shift's minimum
port delays, buffered scan ports and the supply pins dropped from the views.
The lane was built from an empty work area to detailed routing (``make
lane-final``, 8 threads), then filled, reported and streamed with ``make
lane-do STAGE=finish`` and ``STAGE=gds``, and its views were written one
corner a session from the routed database and its extracted parasitics.

The flow SDC of this run still gave the scan inputs shift's 3.5 ns maximum
against the functional clocks. That left one path (``scan_in[2]`` to
``u_read.lane_word[18]/SI``) failing setup by 2.7 ns in the flow, and repair
would not add hold delay to it::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    ... | -2708.379 | ... | u_read.lane_word\[18\]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The committed flow SDC gives the scan inputs a delay of 0 instead. The flow
had already started its next stage from synthesis when that change was made
(make saw the newer SDC), and that restart was stopped, so the routed
database below is from the earlier SDC; the synthesized netlist is from the
restart, on the same RTL and settings, and sign-off's equivalence check
passed between the two.

Results
-------

Detailed routing ended with 0 violations (38 min). ``make lane-layout-check``
passed all 15 items: 56.0% of a 48.4 x 82.1 um core, die 50.6 x 84.5 um
(1.670), SLVT 39 of 11,715 cells (0.3%), wires on M1 to M6 only. ``make
scan-shift-lane`` passed its three chains (1,525, 1,524 and 176 flops).

``signoff run signoff/sgr_lane.toml`` (run 2) passed 24 checks, among them
equiv, rtl, gatesim (after the assertion fix), electrical (the scan port
buffers), drc (0 judged markers), lvs, ir (0.24%) and power (1.53 mW). It
failed crossings on the entry that took ``core_reset`` as a raw reset
everywhere (4 of 5 items; the entry is since narrowed to the pointer reset
flag), record (no row yet in ``runs/signoff.csv``) and slack:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_route_01
     - lane_route_02
   * - Setup, func SS
     - +0.071 ns
     - +0.127 ns
   * - Hold, func FF
     - -4.7 ps (97 endpoints)
     - -2.1 ps (47 endpoints)
   * - Hold, shift SS
     - -56.4 ps (135 endpoints)
     - -30.7 ps (1 endpoint)
   * - Recovery, shift
     - -3.08 ns
     - met
   * - Clock latency, skew, slew
     - 211 ps, 25 ps, 22 ps
     - 209 ps, 27 ps, 24 ps
   * - Utilization (routed)
     - 64.5%
     - 56.0%
   * - Cells placed, cell area
     - 11,953, 2,228 um2
     - 11,715, 2,200 um2

The remaining func misses are scan links between lane buffer entries on
different clock gates (for example ``g_entry[6].entry_q[42]`` to
``g_entry[12].entry_q[42]/SI``), where the routed clock branches differ from
the flow's placement estimate by more than the 20 ps margin.

A hold ECO on the routed database (extracted parasitics, ``repair_timing
-hold``, incremental global route, detailed route) matched sign-off before
the change (-30.75 ps against -30.72 ps) and added 67 buffers, but its
detailed routing reported 229,057 violations at 60% of its first pass and was
stopped. The ECO is not part of the flow; the misses stand in
``signoff/pending``.

Correction
----------

``HOLD_SLACK_MARGIN = 0.02`` is read in the Liberty's time unit, ps in this
kit, so this run's margin was 0.02 ps, not the 20 ps written above. The
remaining misses are the flow's placement estimate against extraction with
no margin at all (runs/lane_route_03.rst).
