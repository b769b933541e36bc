Top route 9: make signoff from a clean clone, with the ECO's barred cells and useful skew
=========================================================================================

This run reads top_route_08's setup misses path by path, changes the ECO
(commit 776f101), and runs ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=11``
once, from a clean clone with an empty build folder: both levels from
synthesis to GDS, the top's two ECO passes, ``signoff`` at both levels and
the project's scripts.

The clone was made at commit 4ad1ad7 and brought to 776f101 (``git pull``)
while the top's clock tree stage ran. The diff between the two commits
changes only what the ECO passes read: ``flow/scripts/eco.tcl``, new
variables in the ECO block of ``flow/sgr_top/config.mk`` that no other stage
reads, and the ECO variables in ``mk/flow.mk``. The lane and every top stage
up to GDS therefore ran on the same inputs at both commits.

Setup misses of top_route_08
----------------------------

On sign-off's layout and SS parasitics of top_route_08 (OpenSTA in
OpenROAD, ``constraints/sgr_top.func.sdc``), the 50 failing endpoints fall in
three groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst
     - Cause read from the paths
   * - replay banks 4 and 5, ``wd_in[12]`` (2)
     - -44.3 ps
     - 281 ps of HB1xp67 delay cells on the path: one hold buffer and three
       wire and slew buffers of the ECO's design repair, 54 to 75 ps each on
       6 to 8 fF of wire. Hold slack at FF on that pin was +126.6 ps.
   * - ``u_fields.msg_bucket``, ``msg_session`` (6)
     - -29.8 ps
     - the field registers' gated clock arrives 70 ps before the merge
       registers' that launch the path; paths out of the 175 field
       registers have +158.1 ps at SS
   * - ``u_order.u_inflight.result_held_time``, ``result_held_slot``,
       ``result_time`` (42)
     - -17.2 ps
     - from the inflight SRAMs' read data; the result registers' gated clock
       arrives 29 ps before the SRAM's clock pin (472.8 against 502.0 ps);
       paths out of the 132 result registers have +57.0 ps at SS, and hold
       into their D pins +11.9 ps at FF

The HB cells came from the ECO session itself. The flow's stages bar
``DONT_USE_CELLS`` in their own scripts (``set_dont_use`` in ORFS's
``cts.tcl``, ``global_route.tcl``, ``resize.tcl``), and ``load_design`` does
not, so ``eco.tcl`` ran with no cell barred. Counted by name and master on
the databases of top_route_08:

.. list-table::
   :header-rows: 1

   * - Database
     - HB cells of design repair (``wire``, ``load_slew``)
   * - ``5_3_fillcell`` (route)
     - 0
   * - ``5_4_eco`` (pass 1)
     - 10
   * - ``5_5_eco`` (pass 2)
     - 16

No other barred master (``*xp*``, ``*x1p*``, ``SDFL*``, ``ICG*``,
``DFFHQx4``) was added by either pass.

Changes (commit 776f101)
------------------------

- ``eco.tcl`` bars ``DONT_USE_CELLS`` after loading, and frees the HB cells
  only for hold repair, after design and setup repair. It reports the HB
  cells outside hold repair (``ECO: N HB delay cells outside hold repair``).
- ``SGR_ECO_SKEW_PINS``: two BUFx24 in front of the clock pin of the
  inflight result gate and of the field gate, before the repair, so that the
  same pass repairs the hold that the later clock costs. Neither branch has a
  register on a port path (found with ``find_timing_paths`` from the inputs
  and to the outputs; a port register found the same way as a control), so
  sign-off's port skew rule does not see them. Pass 2 adds none.
- ``SGR_ECO_DRY_RUN = 1`` stops the ECO after its repair with a report,
  before legalizing or routing.

A dry run of pass 1 on top_route_08's routed database (``SGR_ECO_DRY_RUN=1
make top-eco-pass ECO_OUT=5_4_dry ECO_REROUTE_ALL=1 ECO_CLOCK_SLEW=55``, 4
threads)::

    ECO: BUFx24_ASAP7_75t_L in front of u_order.u_inflight.u_result_gate.u_icg/CLK
    ECO: BUFx24_ASAP7_75t_L in front of u_order.u_inflight.u_result_gate.u_icg/CLK
    ECO: BUFx24_ASAP7_75t_L in front of u_fields.u_fields_icg.u_icg/CLK
    ECO: BUFx24_ASAP7_75t_L in front of u_fields.u_fields_icg.u_icg/CLK
    [INFO RSZ-0038] Inserted 13 buffers in 16 nets.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
        final |       0 |      14 |        0 |      0 |     5 |    +0.0% |    1.418 | ...
    [INFO RSZ-0032] Inserted 651 hold buffers.
    ECO: 0 HB delay cells outside hold repair
    ECO repaired:
    worst slack max 1.4
    worst slack min 10.0

top_route_08's pass 1 had found 43 setup endpoints at the same point. The
required time at ``u_fields.msg_bucket[0]`` moved from 1263.9 to 1305.0 ps
(+41.1 ps at SS). A first dry run, before the ``set_dont_use`` line, still
read ``ECO: 10 HB delay cells outside hold repair``, which is how the missing
bar was found.

IR drop of top_route_08
-----------------------

The 14 mV spot lies in the 10.8 um channel between replay banks 0 and 1
(x 184.17 to 194.99 um). The rows there start at the SRAM halo's edge,
186.2 um. Of the VDD straps on M5 at 185.1, 190.5 and 195.9 um, the one at
185.1 um lies in bank 0's halo and has no rail below it south of y 182.2
um, so the cells between 186.2 and 190.5 um draw from the strap at 190.5
um along the M1 and M2 rails alone. With their west edge between 186.2 and
190.5 um, at y 167 to 172 um, sit eight BUFx24: six of the clock tree (``clkbuf_4_9_0`` and
``clkbuf_4_8_0`` of core_clk's register tree at the rows' start,
``clkbuf_leaf_120`` and ``clkbuf_leaf_121``, the snapshot clock's
``clkbuf_leaf_50`` and ``sram_clkbuf_4``) and two of the flow's repair
(``wire11016``, ``load_slew11017``), with two of the tree's dummy loads.
This needs a grid or placement change
in the floorplan, which this run does not make.

A third dry run tried hold repair on placement estimates of every net
(``estimate_parasitics -placement`` after setup repair), so that a hold
buffer's new net has a wire. On those estimates the repair found 4,538 hold
endpoints, against 675 on the layout's parasitics, inserted 1,158 hold
buffers and ended at -54.7 ps setup and -14.1 ps hold on the same
estimates. The change was not kept.

make signoff
------------

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=11`` in a clean clone with an
empty build folder, started at 03:14 UTC. Stage ends (database times, UTC):
lane views 03:36, top synthesis 03:38, placement 03:51, tree 04:05, global
route 04:30, detailed route 05:28, GDS 05:33, ECO pass 1 06:37.

The lane's ``5_route.odb`` and ``6_final.odb`` came out byte for byte the
same as lane_route_07's (md5), at 12 threads where lane_route_07 ran 6;
its GDS differs only as a new file.

The top's global route read the same slacks as top_route_08's (-33.00 ps
setup, +9.57 ps hold after its hold fix), and its detailed route ended with
0 violations and 711,609 um of wire, as top_route_08's did (58 min at 12
threads).

ECO pass 1 (``5_3_fillcell`` to ``5_4_eco``), on the parasitics of the
route::

    ECO before:
    worst slack max -60.9
    worst slack min -15.5
    tns max -651.3
    Clock split: 12 leaves split or moved
    ECO: BUFx24_ASAP7_75t_L in front of u_order.u_inflight.u_result_gate.u_icg/CLK   (two)
    ECO: BUFx24_ASAP7_75t_L in front of u_fields.u_fields_icg.u_icg/CLK              (two)
    [INFO RSZ-0038] Inserted 13 buffers in 16 nets.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
        final |       0 |      14 |        0 |      0 |     5 |    +0.0% |    1.418 | ...
    [INFO RSZ-0046] Found 675 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 651 hold buffers.
    ECO: 0 HB delay cells outside hold repair
    ECO: 698 cells added or resized, 0 removed, 75207 nets to route again

The router took 24,594, 3,493, 2,318, 97, 15, 4, 4 and 0 violations
(711,976 um, 58 min, 34.8 GB at its peak). On the extraction after
routing::

    ECO after:
    worst slack max -35.0
    worst slack min -8.3
    tns max -175.9

The field and result registers no longer miss. The worst endpoints are
the replay banks' write data again (banks 4 to 7, -35.0 to -5.1 ps), now
behind the pass's own hold buffers: ``hold25198``, an HB4xp67 at the
midpoint of its net, drives 19.4 fF and takes 253.9 ps at SS on the path to
bank 5's ``wd_in[6]``. OpenROAD's hold repair checks a buffer's delay
against the setup slack with the load that it sees, and a net that it
makes has no parasitics in this session (EST-0027), so the 19.4 fF of wire
did not count. Hold at FF read -8.3 ps, on replay bank and field
register inputs.

ECO pass 2 (``5_4_eco`` to ``5_5_eco``, ``ECO_NO_DELAY_PINS=1``: no skew
or delay cells), on pass 1's parasitics::

    ECO before:
    worst slack max -35.0
    worst slack min -8.3
    tns max -175.9
    Clock split: 0 leaves split or moved
    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -31.346 | ...
        final |       0 |       2 |        0 |      0 |     1 |    +0.0% |    0.902 | ...
    [INFO RSZ-0046] Found 196 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 176 hold buffers.
    ECO: 0 HB delay cells outside hold repair
    ECO: 183 cells added or resized, 0 removed, 75386 nets to route again

Design repair put 3 buffers in 4 nets before setup repair, which began at
-31.3 ps on bank 6's ``wd_in[48]``; bank 5's ``wd_in[6]`` (-35.0 ps, behind
``hold25198`` at 368.8 ps of slew) was no longer the worst. Which nets design
repair buffered was not read. The router took 24,847,
3,560, 2,373, 108 and 0 violations (712,018 um, 54 min). On the extraction
after routing::

    ECO after:
    worst slack max -2.7
    worst slack min 7.4
    tns max -2.7

One endpoint misses, ``u_fields.msg_valid`` (-2.7 ps at SS), which is not
in the delayed field branch; top_route_08 ended its second pass at -44.3 ps
and -568.5 ps in all.

Sign-off
--------

``make signoff`` then ran ``signoff run signoff/sgr_lane.toml -j 11``
(``SIGNOFF PASS sgr_lane: 26 passed``) and ``signoff run
signoff/sgr_top.toml -j 11`` (about 45 min)::

    OPEN  electrical   10 of 13 items passed, 200 s
            fail slew/func/SS: 7 pins over; worst _86141_/A1 0.3247 ns (at most 0.32), _87490_/B 0.3246 ns (at most 0.32)
            fail slew/shift/SS: 7 pins over; worst _86141_/A1 0.3247 ns (at most 0.32), _87490_/B 0.3246 ns (at most 0.32)
            fail port_buffers: 536 ports meet logic with no buffer or pad between: core_rst_n, host_tready, ring_rst_n, rsd_tready, rx_data0[0] and 531 more
    OPEN  slack        41 of 42 items passed, 202 s
            fail setup/func/SS: -0.002722 ns (at least 0), u_merge.group_blocks[133]$_DFF_P_/QN to u_fields.msg_valid$_SDFF_PP0_/D; 1 of 33408 endpoints miss, by 0.002722 ns in all
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  clocks       16 of 16 items passed, 944 s
    OPEN  gatesim      10 of 12 items passed, 1051 s
    OPEN  ir           1 of 2 items passed, 1056 s
            fail drop/VDD: 2.0079 % (at most 2), 14.1 mV at clkbuf_4_9_0_core_clk_regs (187.11, 170.37)
    PASS  routing      6 of 6 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1537 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: -0.002722, recorded as -0.04435 (within 0.0178)
    SIGNOFF FAIL sgr_top (not signed off): 24 passed; failed: record; open: gatesim, ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Every failing item but ``record`` stands under a pending row. ``record``
failed because setup moved from top_route_08's recorded -44.35 ps by more
than 2% of the period. ``signoff run signoff/sgr_top.toml --only slack
--record -j 11 --out build/signoff/sgr_top_record`` on the same layout (2
min) wrote ``setup_slack_ns`` -0.002722 and ``hold_slack_ns`` 0.007416 to
``runs/signoff.csv``. The whole top was not signed off again after that, so
its verdict with the renewed record was not seen.

.. list-table::
   :header-rows: 1

   * - Check
     - top_route_08
     - top_route_09
   * - setup at SS
     - -44.4 ps, 50 endpoints, -0.569 ns in all
     - -2.7 ps, 1 endpoint
   * - hold
     - +7.8 ps
     - +7.4 ps at FF, +17.6 ps at SS
   * - slew pins over 0.32 ns at SS
     - 5 (worst 0.331 ns)
     - 7 (worst 0.325 ns)
   * - clock slew at TT
     - pass
     - pass, 45.3 ps
   * - routing, drc, lvs
     - pass
     - pass
   * - IR drop on VDD
     - 2.0049 %
     - 2.0079 %
   * - power
     - 86.9 mW
     - 86.9 mW
   * - wire
     - 711,914 um
     - 712,018 um

Project scripts
---------------

In the same ``make signoff``, on sign-off's parasitics of both levels:

- ``make scan-shift``: PASS at both levels.
- ``make flat-timing``: FAIL. func setup at SS -2.7 ps at one endpoint
  (``u_fields.msg_valid``); func setup at FF +196.9 ps; hold +17.6 ps at SS
  and +5.1 ps at FF; shift passes (setup +36.8 ps at SS).
- ``make clock-report``: PASS. core_clk flat 533.1 ps insertion and 87.1 ps
  skew at SS (362.7 and 67.4 ps at FF); rx_clk 245.5 and 24.4 ps in each
  lane. SRAM clock pins 56.9 ps early to 44.8 ps late at SS against their
  launching registers (reported, not judged).
- ``make gray-bus-report``: PASS, worst delay 150.8 ps, worst spread 145.3
  ps over the eight buses at both corners.
- ``make lane-layout-check``: 15 of 15 items pass.
- ``make top-layout-check``: 24 of 25 items; the outline fails (270 x 296
  um against 290 um).

``make signoff`` took 321 min and ended::

    signoff: not passed: sgr_top flat-timing top-layout-check

``make top-picture`` in the clone drew ``runs/sgr_top.png`` from this
layout. A CI trial on a clean clone of commit 776f101 (``make test
FLOW_THREADS=2 SIGNOFF_THREADS=2``, empty HOME, beside this run's route)
ended ``test: 6 passed, 0 failed`` in 41 min.

Open
----

- ``u_fields.msg_valid`` at -2.7 ps: a third ECO pass was not run.
- The ECO's hold buffers see no wire on the nets that they make; a cell
  that lands on a long net costs setup that only the next pass sees.
- The IR spot, the 536 unbuffered ports and the die height need floorplan
  changes.
