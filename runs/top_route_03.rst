Top route 3: the top rebuilt, placed from the placed lane's views, to GDS
========================================================================

The work areas of the earlier runs were not kept, so the top was built again
from an empty work area at commit 8394d10 (the flow of top_route_02) with
the changes of commit e0418ec:

- synthesis, floorplan and placement read the placed lane's views
  (``make lane-place-views`` of lane_route_05, written from its
  ``3_place.odb``), so that the top could start while the lane was routed
  (``make top-place LANE_VIEWS=.../place_views TOP_LANE_VIEWS=``, 5 threads);
- the tree step and everything after it read the routed lane's views of
  lane_route_05, and the tree step first takes the routed lane's
  obstructions into the database (``flow/scripts/lane_abstract.tcl``)::

      Lane abstract: 8 obstructions in the database, 10 in .../sgr_lane/views/sgr_lane.lef, 10 added

  The placed lane's abstract has ``RECT 0.768 0 49.752 84.501`` on LVTN,
  LVTP and M1 to M6; the routed one has ``RECT 0.757 0 49.763 84.501`` on
  those and on SLVTN and SLVTP. ``make top-abstract-bad`` shows the script
  refusing an abstract that does not cover the old obstructions (FLW-0931);
- global routing holds back M2 (0.5) and M3 (0.4) for pin access
  (``flow/scripts/grt_layers.tcl``), and puts hold delay cells in on
  global-route parasitics (``flow/scripts/post_grt.tcl``).

Placement
---------

Global placement took 25 min and the placed top met setup with ideal clocks
(``worst slack max 0.14`` ps). ``make top-grt-probe`` on this placement,
with the M2 and M3 adjustment, left 5 overflowing edges after its five
passes (46 markers, all around the merge and the lower SRAM row, x 134 to
145 um, y 85 to 108 um)::

    Total          6304803       1083261           17.18%             5 /  1 / 55

Clock tree
----------

The tree step took 23 min (8 threads). Balancing added 4 buffers::

    Clock balancing round 0: median 462.5 ps, spread 97.0 ps, 3 of 122 gate branches early by more than 20 ps
    Clock balancing round 2: median 462.6 ps, spread 75.7 ps, 0 of 122 gate branches early by more than 20 ps

The twelve SRAM clock pins hang on their own buffers beside register
leaves 11.8 to 26.7 um away. Setup repair went from -232.4 ps to::

    final |  2 |  724 |  25 |  8 |  37 | +0.0% | -72.326 | -125.5 | -2037.9 | 81 | u_lane2/lane_pop

against -12.3 ps in top_route_02. The difference is the lane's pop input:
the lane views of lane_route_04 and 05 give ``lane_pop`` 241 ps of setup
against 180 ps in those of lane_route_03 that top_route_02 used, since the
lane's hold repair put a delay cell at that pin (runs/lane_route_05.rst).
Hold repair started at -121.1 ps on 12,678 endpoints and stopped with
``RSZ-0064`` after 6,234 buffers::

    final | 132 | 6234 | 0 | +2.6% | -59.515 | -7761.583 | u_order.u_ingest.port_keep[3]$_DFF_P_/D

and the hold fix then added 939 delay cells::

    Hold fix round 1: 545 endpoints below 10 ps of hold slack
    Hold fix round 4: 29 endpoints below 10 ps of hold slack
    Hold fix: 939 delay cells added; 1 endpoints still below 10 ps, 1 of them left for their setup slack

Global route
------------

Global routing converged after 14 extra passes with no overflow (19.6% of
the capacity used)::

    Total          6303613       1236277           19.61%             0 /  0 /  0

The hold fix on global-route parasitics (20 min, one thread: each insertion
in incremental mode routes again) added 1,443 delay cells::

    Hold fix round 1: 1160 endpoints below 10 ps of hold slack
    Hold fix round 4: 25 endpoints below 10 ps of hold slack
    Hold fix: 1443 delay cells added; 18 endpoints still below 10 ps, 17 of them left for their setup slack
    worst slack min -11.61
    worst slack max -241.05

The same step run again in a second work area (``sgr_top_b``, with the
worst paths reported) gave the same figures. The worst setup endpoints are
not the merge's::

    u_order.u_ingest.queue_bank[3][2]$_DFFE_PP_/D  1279.8 1520.8 -241.1 (VIOLATED)
    u_ring_node.ring_out_data[1]$_SDFF_PP0_/D       862.3 1001.2 -138.9 (VIOLATED)
    u_config.time_now[60]$_SDFF_PP0_/D              870.6  889.1  -18.5 (VIOLATED)

Both long paths start at a configuration register whose ``QN`` drives 40 to
48 fF of wire across the die from an SDFHx1::

    4   40.3  211.3  720.0 ^ u_config.session_keys[371]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1    0.6  233.3  953.2 ^ _78792_/Y (AND4x1_ASAP7_75t_L)
    ...
    2   48.0  206.6  206.6 ^ u_config.held_count[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1    0.8  289.0  495.6 v _80839_/Y (OAI22x1_ASAP7_75t_L)

The placement estimate did not show these wires (the placed top met setup
with ideal clocks), and this flow skips the repair after global routing
(``SKIP_INCREMENTAL_REPAIR``), which would buffer them.

Global route again, with design and setup repair
------------------------------------------------

The same ``4_cts.odb`` was globally routed again in a second work area
(``sgr_top_b``, 4 threads, at lower priority beside the detailed route),
with ``SGR_GRT_REPAIR=1``: the flow's design repair and setup repair on
global-route parasitics ahead of the hold fix (commit 0fbf428). Design
repair fixed 68 slew and 1 capacitance violation (98 buffers, 38 resized),
and setup repair ended at::

    final | 21 | 737 | 50 | 2 | 60 | +0.0% | -76.888 | -1262.2 | -1277.4 | 53 | u_lane3/lane_pop

The hold fix then added 1,510 delay cells::

    Hold fix round 1: 1203 endpoints below 10 ps of hold slack
    Hold fix: 1510 delay cells added; 16 endpoints still below 10 ps, 15 of them left for their setup slack
    worst slack min -2.81
    worst slack max -76.23

The configuration registers' long wires are gone from the worst paths;
what is left is the merge's pop path (``u_lane0`` to ``u_lane3/lane_pop``,
-40.1 to -76.2 ps), whose lane side is 61 ps slower in these lane views than
in the trial lane of runs/lane_route_05.rst, and the in-flight table's
result register (-33 ps). This database was not detail-routed: the detailed
route of this run had started from the first global route an hour earlier,
and this session had no room for a second. The top configuration now sets
``SGR_GRT_REPAIR``.

Detailed route
--------------

Detailed routing started from the first global route (``make top-do
STAGE=5_2_route``, 12 threads, about 28 GB). Its passes::

    [INFO DRT-0199]   Number of violations = 22999.    (pass 0, 60 min)
    [INFO DRT-0199]   Number of violations = 3142.     (pass 1, about 72 min)
    [INFO DRT-0199]   Number of violations = 2182.     (pass 2, about 28 min)
    Completing 30% with 1629 violations.              (pass 3, when it was stopped)

against 26,197 after the first pass of top_route_02, whose global route
used the stock 0.25 on M2 and M3. Pass 0's violations by layer::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      152      0    469      0   1135      0    337      0    290
    Recheck             28      0   4445      0   2897      0    775      0    199
    Short                0      1   1375     50    556     14    231     40    207
    eolKeepOut           0      0   6576      0    606      0    394      0     74

The route was still converging, by about a third a pass after its first
two, and was stopped in its fourth pass, since at that rate it would not have
ended, with fill, GDS and the top's sign-off after it, before this work had
to be landed; the machine then ran the CI check on a clean clone instead.
The top again has no detailed route, GDS, final netlist or full sign-off. The chain that was waiting for
it (fill, GDS, ``signoff run signoff/sgr_top.toml -j 14``, the layout check,
the picture, scan shift and the flat timing, clock and Gray-bus scripts) did
not start.

Figures of this run
-------------------

- Top synthesis: 54,509 cells (``synth_stat.txt``).
- After the tree: setup -72.3 ps (``u_lane2/lane_pop``); 6,234 hold
  buffers and 939 hold-fix delay cells; hold +0 ps at the one endpoint left
  for its setup (``u_seqcheck.map_gap_after``), the rest above 10 ps on the
  placement estimate.
- Global route: no overflow; setup -241.1 ps, hold -11.6 ps on global-route
  parasitics after 1,443 more delay cells; with the repair of
  ``SGR_GRT_REPAIR`` on the same tree, setup -76.2 ps and hold -2.8 ps
  after 1,510.

Next run
--------

- Build the lane with ``SGR_HOLD_KEEP_PORTS = lane_pop`` (now in its
  configuration), sign it off, and take the top from placement on its
  views, with ``SGR_GRT_REPAIR`` (now in the top's configuration). The pop
  path then starts from about -15 ps at global route (-76.2 ps less the
  lane's 61 ps).
- Detailed routing at this density needs about three hours on this machine
  (a pass of 60 to 70 minutes while the violations are in the thousands):
  start it in the first hour of a session, or cut the M2 end-of-line misses
  at their cause (cell density around the merge and the SRAM rows) first.

Floorplan check on the global-route database
--------------------------------------------

``scripts/check_floorplan.tcl`` with ``CHECK_STAGE=placed`` on
``5_1_grt.odb`` (the items of ``make top-check``, with the routed lane's
``6_final.odb`` as the lane database)::

    PASS slvt_share: LVT 71260, SLVT 1143, RVT 0, unknown 0 of 72403 cells (fill, decap and taps left out), SLVT 1.6%, limit 32%
    PASS slvt_share_design: top 72403 + 4 x lane 13052 = 124611 cells, LVT 123288, SLVT 1323, RVT 0, unknown 0, SLVT 1.1%, limit 32%
    PASS lane_channels: 8 lane channels, widest 10.80 um between u_lane1 and u_lane2, limit 12 um
    PASS m7_reservation: 33.2% of the M7 width reserved, target 33.3%
    FAIL outline: die 270.0 x 296.0 um, plan 270 x 290 um at most
    check_floorplan: 21 items, 1 failed
