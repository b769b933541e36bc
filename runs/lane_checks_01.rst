Lane checks 1: constraints that check_setup accepts in both modes
=================================================================

The CI checks (``make lane-ci-checks``) read each mode's constraints on the
placed lane with every object lookup made strict, then run check_setup, an
unconstrained-endpoint report, check_placement, a macro check and the supply
checks. On the placed lane of run 2 the functional mode failed::

    FAIL constrained: Warning: There are 4 input ports missing set_input_delay.
      rx_rst_n  scan_in[0]  scan_in[1]  scan_in[2]

``rx_rst_n`` now takes rx_clk with a zero delay, next to its existing bound,
so that every input has a clock. The scan inputs were first given their
chain's clock and a false path, which left the first flop of each chain with
no timed path::

    FAIL constrained: Warning: There are 3 unconstrained endpoints.
      u_entries.g_entry[8].entry_q[133]$_DFF_P_/SI

They are now held at 0 by case analysis in functional mode, and the scan
outputs keep their false path. Both modes then pass, except that in shift
check_setup listed 2,176 endpoints: OpenSTA passes no clock edge through an
ICG whose SE is held at 1, so the lane buffer entries, the head register and
everything that they launch into look unclocked. The check traces each such
endpoint to a clock gate whose test enable is held at 1 and counts it apart,
and fails on anything else::

    PASS constrained: check_setup is clean, apart from 2176 endpoints behind clock gates held open by scan_en

Sign-off times those registers, and its early run on the same database passed
its lock, placement, constrained, exceptions and sdc checks::

    PASS  constrained  19 of 19 items passed, 38 s
    PASS  exceptions   3 of 3 items passed, 38 s
    PASS  sdc          21 of 21 items passed, 38 s

The bad lane in ``tests/cases/floorplan`` fails both the CI checks and the
floorplan check, as ``make lane-ci-checks-bad`` and ``make lane-check-bad``
expect.
