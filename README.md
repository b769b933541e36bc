# Chiniot-SGR

Chiniot-SGR is the exchange-facing receive block of a trading NIC, in ASAP7. It
takes one 100 Gb/s exchange port as four 64b/66b lanes at 25.78125 Gb/s, each on
its own recovered clock, merges them into a 128-bit stream on a 1.125 GHz core
clock, and reconciles the venue's acknowledgements, rejects and execution
reports against the orders that the NIC has sent. It stamps each order, keeps
it in a four-way in-flight table until its answer arrives, reports the round
trip as a latency record, checks the venue's sequence numbers and requests
missing messages again, and replays orders that the venue asks for.

The design has two levels: the lane partition `sgr_lane`, hardened once and
placed four times, and the top `sgr_top` with its own logic and 12
`fakeram_256x128` SRAMs.

![Routed lane](runs/sgr_lane.png)

The routed lane (`runs/sgr_lane.png`, drawn by `make lane-picture` from run
lane_route_07): rx side in blue, lane buffer entries in orange, the core-side
band in green, other logic and the hold buffers in grey. The routed top, with
its four lanes on the south edge and the twelve SRAMs in facing pairs stacked
on them and the port buffer rows under the lanes, is `runs/sgr_top.png`
(`make top-picture`, run top_route_17, after its ECO passes).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Lane figures are from
`signoff run signoff/sgr_lane.toml --record` on the routed lane (run
lane_route_07, commits 59a6706 and be35bb4, `SIGNOFF PASS`, the same figures
again when built anew at commit 01c8b63, in top_route_13 and 14, and in
top_route_16's and 17's `make signoff`). Rows that name top_route_17 are
from `make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record FLOW_THREADS=12` on
the top of RTL commit e7b4633 (the RTL as it stands): the route of
top_route_13 and the ECO's three passes, the first of top_route_15, the
second of top_route_16 and the third of top_route_17
(runs/top_route_17.rst). Rows that name an earlier run
give that run's figures, on the RTL before commit 029610b.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, lane | 0.889 ns | setup +0.081 ns at SS (recovery of core_reset), +0.202 ns at FF (sign-off, extracted) | lane_route_07, be35bb4 |
| Hold, lane | 0 ns, every corner and mode | +5.1 ps at FF, +20.0 ps at SS; 2,512 hold buffers | lane_route_07, be35bb4 |
| core_clk period, top | 0.889 ns | +8.5 ps at SS in func, +50.8 ps in shift (sign-off; `make flat-timing` reads the same +8.5 ps flat over top and lanes) | top_route_17, e7b4633 |
| Hold, top | 0 ns, every corner and mode | +9.2 ps at FF in func and shift (sign-off, `ord_tdata[115]` to `u_order.u_ingest.port_data[115]`); +5.1 ps at FF flat over top and lanes, +5.8 ps on core_clk (`make flat-timing`) | top_route_17, e7b4633 |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity` |
| Close latency | 10 cycles or less | 6 cycles | bench, every run |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test` |
| rx_clk in the lane | 350 ps insertion, 80 ps skew | 246.6 ps, 24.4 ps at SS from the top's pin, each of the four lanes (`make clock-report`) | top_route_17, e7b4633 |
| core_clk, flat over top and lanes | 595 ps insertion, 100 ps skew | 518.5 ps, 85.2 ps at SS; FF passes (`make clock-report`); port skew 26.3 ps at SS against 44.4 ps (sign-off) | top_route_17, e7b4633 |
| SRAM clock pins | within 20 ps of the registers that drive their inputs | 33.2 ps early to 33.6 ps late at SS (reported by `make clock-report`, not judged); top_route_12 read 39.5 early to 34.2 late | top_route_17, e7b4633 |
| Gray buses | 200 ps spread, 700 ps delay at SS and FF | all eight buses pass, worst spread 142.9 ps, worst delay 150.8 ps (`make gray-bus-report`, `doc/gray_bus.rst`) | top_route_17, e7b4633 |
| Port buffers | every top port that switches | sign-off's `port_buffers` item passes; `make top-layout-check` passes: 532 rx ports within 0.45 um of their band, 4 other inputs within 3.74 um; the ECO put 174 ports' buffers back ahead of their hold cells | top_route_17, e7b4633 |
| Lane cells | about 10,500 (sign-off limit 21,000) | 10,508 synthesized, 9,797 logic cells (LANE_DEPTH 14); sign-off's size check passes | top_route_11 (lane signed off) |
| Top's own cells | about 55,000 (sign-off limit 110,000) | 55,418 synthesized by sign-off's count, 76,263 placed after the ECO; sign-off's size check passes | top_route_17, e7b4633 |
| Lane outline | 50.6 x 84.5 um fixed (4,300 um2 at most), 1:1.7, 58% utilization | 50.596 x 84.501 um die, 4,275.4 um2, 60.9% routed (`make lane-layout-check`, 15 of 15 items pass) | top_route_11 |
| Top outline | 270 x 296 um fixed (79,920 um2 at most); lanes side by side on the south edge, channels 12 um or less | 270 x 296 um die, lanes at y 4.32 um on a band of four port buffer rows, channels 10.75 to 10.80 um; `make top-layout-check` passes 28 of 28 items | top_route_17 |
| SLVT share | 32% or less | lane 0.3%; top 2.3%, whole design 1.5% (1,967 of 130,539 cells) after the ECO | top_route_17, e7b4633 |
| IR drop | 0.5% for the lane, 2.5% for the top (their shares of 3% a rail) | lane 0.18%; top 1.22% (8.55 mV), with an M5 pair beside each macro side | top_route_17, e7b4633 |
| DRC, LVS | no marker beyond a stock block's | lane and top: sign-off's routing, drc and lvs checks pass | top_route_17, e7b4633 |
| Clock slew | 60 ps at TT | lane passes; top 50.0 ps at TT at worst (`u_order.u_inflight.lookup_tag[1]`) | top_route_17, e7b4633 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90% and 80% (`signoff run --only mutants`, commit e7b4633), lane 93% and 90%; every survivor fails a unit check or is proven equivalent (`make lane-mutants`, `order-mutants`, `top-mutants`, `lane-guard-proof`) | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% and 98.8%, lane 98.5% and 98.6% | top_route_17, e7b4633 |

## Status

The RTL of both levels is complete at full size and frozen (`doc/rtl_freeze.rst`).
The top's own RTL last changed at commit e7b4633, for a key change under
traffic (`sgr_seqcheck`) and for ring and core resets close together
(`sgr_config`, `sgr_ring_node`); the unit tests `seqcheck` and `resetpair`
fail on the RTL before it and pass on it.

The lane is signed off: `SIGNOFF PASS sgr_lane: 27 passed` in top_route_17's
`make signoff` (with `--record`, so `record` was written rather than
compared), as in top_route_13, 14 and 16 and on lane_route_07.

The top is signed off: `SIGNOFF PASS sgr_top: 29 passed` in top_route_17's
`make signoff` (runs/top_route_17.rst), which wrote `runs/signoff.csv`. That
layout is top_route_13's route with three passes of the timing ECO:

- The first (top_route_15) brings late clock leaves in
  (`flow/scripts/eco_clock_late.tcl`), places the SRAM clock buffers
  against their launching registers (`flow/scripts/eco_sram_clocks.tcl`),
  slows early leaves as far as their launched setup slack allows
  (`flow/scripts/eco_clock_window.tcl`), puts the port buffers back at
  their pins (`flow/scripts/eco_port_buffers.tcl`) and runs design repair
  again after hold repair.
- The second (top_route_16), on the first pass's routed wires, takes one
  stage out of the field gate's skew chain and runs the clock window again
  on the extraction, with each added buffer after its leaf, then repairs
  setup and hold.
- The third repairs hold on the second's routed wires, since the second
  left +0.4 ps across lane 2's edge, where flat timing read -3.7 ps.

`make signoff` ended `signoff: both levels and every own script passed`:
flat timing over top and lanes (+8.5 ps setup, +5.1 ps hold), the flat
clock report (85.2 ps of core_clk skew at SS), scan shift, the Gray buses
and both layout checks pass. Every function and logic check passes, as
before.

Open items (runs/top_route_17.rst); `signoff/pending` holds no row:

- The SRAM clock pins stand 33.2 ps early to 33.6 ps late against their
  launching registers at SS, where the plan asks for 20 ps (reported, not
  judged).
- The third ECO pass runs hold repair alone: on pass 2's database, setup
  repair crashed twice in the global router and design repair stopped on
  RSZ-0074 (runs/top_route_16.rst). Its 12 hold buffers were judged for
  slew by sign-off only (0 pins over).
- The ECO's guards FLW-0948, 0949 and 0955 have not been seen to stop the
  ECO on a bad input; FLW-0960 and 0961 have (`make eco-bypass-bad`).
- `make handoff` and the release runs were not made on this build, and
  release 1.0 is not made (`doc/release.rst`).

The ECO's late leaves step (`flow/scripts/eco_clock_late.tcl`) runs in the
first pass only; a trial of it in the second pass made the field and result
registers later (runs/top_route_16.rst). No ECO script or metal patch of an
earlier layout was retired by this change.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it) |
| `make bench` | the sign-off testbench's runs on the RTL, with Verilator |
| `make own-tests` | the short-marker test, the overrun run and the four-state test |
| `make lane-test`, `make order-test`, `make top-rtl-test` | each RTL area's unit tests |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-final`, `make top-final` | each level to GDS |
| `make lane-abstract` | the lane's LEF abstract and Liberty views from the routed lane |
| `make ci-flow` | the lane through global placement with its checks |
| `make top-grt-probe` | a short global route of the placed top (or `TOP_PROBE_DB=...`), to judge a floorplan or placement change |
| `make lane-place-views`, `make top-abstract-bad` | the placed lane's views, from which the top can be placed while the lane routes; the check that the routed lane's obstructions cover those the top was placed with, seen to fail on `tests/cases/flow/lane_abstract_narrow.lef` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make gray-bus-report` | the project's own checks on the final netlists (`doc/verification.rst`) |
| `make lane-layout-check`, `make top-layout-check` | the routed levels against the floorplan targets |
| `make lane-eco`, `make top-eco` | one timing ECO pass on the level's routed database (`flow/scripts/eco.tcl`): parasitics from a session of their own (`flow/scripts/eco_extract.tcl`) or sign-off's (`ECO_SPEF_DIR=build/signoff/NAME/parasitics`), clock leaves over the slew limit split or moved with `ECO_CLOCK_SLEW` (`flow/scripts/eco_clock_split.tcl`), port buffers put back at their pins ahead of hold cells and port nets kept from the repairs (`flow/scripts/eco_port_buffers.tcl`), late clock leaves far from their parent moved to a copy of it (`SGR_ECO_CLOCK_LATE`, `flow/scripts/eco_clock_late.tcl`), clock gates delayed by `SGR_ECO_SKEW_PINS` and skew chain stages taken out by `SGR_ECO_SKEW_BYPASS`, SRAM clock buffers placed against their launching registers (`flow/scripts/eco_sram_clocks.tcl`), early clock leaves slowed to within `SGR_ECO_CLOCK_WINDOW` of the latest register as far as their launched setup slack allows, resized or given a buffer of their own in front or, with `SGR_ECO_CLOCK_WINDOW_AFTER=1`, after them (`flow/scripts/eco_clock_window.tcl`), repair with the flow's barred cells (HB delay cells for hold only) and design repair again after hold repair, a route of the touched nets (`ECO_REROUTE_ALL=1` routes every net again), then finish and GDS; `ECO_IN` and `ECO_OUT` name its databases; `SGR_ECO_DRY_RUN=1 make top-eco-pass` stops after the repair with a report (runs/lane_eco_01.rst, runs/top_route_08.rst, runs/top_route_09.rst) |
| `make top-signed` | the top to GDS, then its ECO in passes on the routed database: a first pass with every clock step; a second on its routed wires that takes one stage out of the field gate's skew chain (`SGR_ECO_SKEW_BYPASS`) and runs the clock window again on the extraction; a third, with hold repair only, when the second leaves a setup miss or less than 5 ps of hold after its route (`TOP_ECO_HOLD_FLOOR`), since hold across a lane's edge reads worse flat than against the lane's timing model. Each pass routes only the nets that it touched, in route sessions of their own (`flow/scripts/eco_route.tcl`) that start again with a pin's net unrouted when the router stops on a pin without access point (DRT-1231; runs/lane_eco_02.rst, runs/top_route_11.rst) |
| `make eco-bypass-bad` | the skew bypass's guards seen to stop the ECO on a pin that matches nothing (FLW-0960) and on a pin that a logic gate drives (FLW-0961), as dry runs on the routed lane |
| `make lane-mutants`, `make order-mutants`, `make top-mutants`, `make lane-guard-proof` | each surviving mutant applied to a copy of the RTL must fail its unit testbench; the proof that one lane survivor is equivalent |
| `make signoff` | every level to GDS, then `signoff` and the project's own scripts |
| `make handoff`, `make handoff-bad` | the hand-off views of both levels from a signed build into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) with a generated manifest, read back in OpenROAD and klayout; the check seen to fail on six bad folders (`doc/integration.rst`) |
| `make gray-bus-doc GRAY_BUS_RUN=RUN`, `make gray-bus-doc-bad` | `doc/gray_bus.rst` from the last Gray-bus report; the generator seen to refuse a missing and a cut report |
| `make layout-check-bad` | the layout checks seen to fail on generated bad databases (`tests/cases/floorplan`) |

Builds go to `build/`. The documents are in `doc/`, starting at
`doc/index.rst`: the specification (`spec.rst`), the ports and registers
(`interface.rst`), sizes and margins (`sizing.rst`), the floorplan
(`floorplan.rst`), the models, verification, the design review table and the
integration notes. Each decisive run has a record in `runs/`.

## Tools

The project needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit (`$PDK_ROOT`), Yosys with
its built-in `read_slang`, Verilator 5.046, Icarus Verilog 13 and Python 3.11.
Sign-off is the installed `signoff` command, configured in `signoff/` for each
level; only its `SIGNOFF PASS` counts as signed off. The Murphi models need
rumur (`apt-get install rumur`).
