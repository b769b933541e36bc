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
(`make top-picture`, run top_route_10, before any ECO pass).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Lane figures are from
`signoff run signoff/sgr_lane.toml --record` on the routed lane (run
lane_route_07, commits 59a6706 and be35bb4, `SIGNOFF PASS`, the same figures
again when built anew at commit 01c8b63). Top figures are from `make signoff` (`signoff run
signoff/sgr_top.toml` and the project's own scripts) on run top_route_09, a
clean clone built from synthesis to GDS with two ECO passes (RTL of commit
d35e685, ECO of commit 776f101; runs/top_route_09.rst), unless the row names
another run. Run top_route_10 (flow inputs of commit ac83ce9,
runs/top_route_10.rst) built both levels anew with the port buffer band and
the grid beside the macros, and was judged by `signoff run` before any ECO
pass; its rows say so.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, lane | 0.889 ns | setup +0.081 ns at SS (recovery of core_reset), +0.202 ns at FF (sign-off, extracted) | lane_route_07, be35bb4 |
| Hold, lane | 0 ns, every corner and mode | +5.1 ps at FF, +20.0 ps at SS; 2,512 hold buffers | lane_route_07, be35bb4 |
| core_clk period, top | 0.889 ns | -2.7 ps at SS at one endpoint (`u_fields.msg_valid`), -2.7 ps flat (`make flat-timing`); -44.4 ps at 50 endpoints in top_route_08; before any ECO: -60.9 ps (top_route_06), -50.5 ps at 71 endpoints, the same flat (top_route_10) | top_route_09, top_route_10 |
| Hold, top | 0 ns, every corner and mode | +7.4 ps at FF (sign-off), +5.1 ps at FF flat; 755 hold buffers and 818 delay cells after the tree, 986 after global routing (top_route_08), 651 and 176 in the two ECO passes; before any ECO: -15.0 ps at FF at 306 endpoints (top_route_10) | top_route_09, top_route_10 |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity` |
| Close latency | 10 cycles or less | 6 cycles | bench, every run |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test` |
| rx_clk in the lane | 350 ps insertion, 80 ps skew | 245.5 ps, 24.4 ps at SS from the top's pin, each of the four lanes (`make clock-report`) | top_route_08 |
| core_clk, flat over top and lanes | 595 ps insertion, 100 ps skew | 533.1 ps, 87.1 ps at SS; 362.7 ps, 67.4 ps at FF (`make clock-report`), with two clock gates delayed by about 41 ps at SS for setup (top_route_09); 578.7 ps, 99.8 ps at SS and 407.7 ps, 85.8 ps at FF before any ECO (top_route_10) | top_route_09, top_route_10 |
| SRAM clock pins | within 20 ps of the registers that drive their inputs | 47.8 ps early to 52.8 ps late at SS (reported by `make clock-report`, not judged) | top_route_10 |
| Gray buses | 200 ps spread, 700 ps delay at SS and FF | all eight buses pass, worst spread 149.8 ps, worst delay 150.8 ps (`make gray-bus-report`, `doc/gray_bus.rst`) | top_route_10 |
| Port buffers | every top port that switches | every port buffered; sign-off's `port_buffers` item passes (536 ports unbuffered in top_route_09) | top_route_10 |
| Lane cells | about 10,500 (sign-off limit 21,000) | 10,508 synthesized, 9,797 logic cells (LANE_DEPTH 14); sign-off's size check passes | top_route_10 (lane signed off) |
| Top's own cells | about 55,000 (sign-off limit 110,000) | 55,039 synthesized; sign-off's size check passes | top_route_10 |
| Lane outline | 50.6 x 84.5 um fixed (4,300 um2 at most), 1:1.7, 58% utilization | 50.596 x 84.501 um die, 4,275.4 um2, 60.9% routed (`make lane-layout-check`, 15 of 15 items pass) | top_route_10 |
| Top outline | 270 x 296 um fixed (79,920 um2 at most); lanes side by side on the south edge, channels 12 um or less | 270 x 296 um die, lanes at y 4.32 um on a band of four port buffer rows, channels 10.75 to 10.80 um; `make top-layout-check` passes 27 of 28 items and fails `port_buffers` (rsd_tready's buffer 10.94 um from its pin, against 10 um) | top_route_10 |
| SLVT share | 32% or less | lane 0.3%; top 2.5%, whole design 1.6% (2,036 of 127,889 cells) after two ECO passes (top_route_09); placed, before any ECO: top 0.6%, whole design 0.4% (top_route_10) | top_route_09, top_route_10 |
| IR drop | 0.5% for the lane, 2.5% for the top (their shares of 3% a rail) | lane 0.18%; top 1.22% on VDD (8.54 mV, worst at replay bank 7's supply pin, 258.4 236.3 um), 0.79% on VSS, with an M5 pair beside each macro side (top_route_09: 2.0079% on VDD in the channel between replay banks 0 and 1) | top_route_10 |
| DRC, LVS | no marker beyond a stock block's | lane and top: sign-off's routing, drc and lvs checks pass | top_route_10 |
| Clock slew | 60 ps at TT | lane and top: sign-off's clock slew items pass (top: 45.3 ps at worst, top_route_09); before the ECO's clock leaf splits 194.1 ps on 47 pins (top_route_07) and 191.34 ps on 53 pins (top_route_10) | top_route_09, top_route_10 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 80%, lane 93% and 90%; every survivor fails a unit check or is proven equivalent (`make lane-mutants`, `order-mutants`, `lane-guard-proof`) | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% and 98.9%, lane 98.5% and 98.6% | sign-off runs |

## Status

The RTL of both levels is complete at full size and frozen at commit d35e685
(`doc/rtl_freeze.rst`). After the freeze, an RTL change needs a reason from a
report, a review case or a failing test.

The lane is signed off: `SIGNOFF PASS sgr_lane` with every check (28 passed),
on lane_route_07 and again on the lane that top_route_10 built anew, with the
same figures. The top is not signed off.

top_route_10 built both levels from an empty build folder with the port
buffer band under the lanes, the top's M5 straps cut over it and an M5 pair
beside each macro side, and `signoff run signoff/sgr_top.toml` judged the
routed top before any ECO pass. Every top port now has a buffer (sign-off's
`port_buffers` item passes), the static drop on VDD fell from 2.0079% to
1.22%, and routing, drc, lvs and gatesim (12 of 12, with the power-up that
asserts the resets within the first nanosecond) are among the 24 checks that
pass. The run ended `SIGNOFF FAIL sgr_top: 24 passed; failed: ir, clocks,
levels, record; open: slack, electrical`: `ir` failed on a pending row left
from top_route_09's drop, which is removed; `clocks` had no pending row,
which is added; `levels` because the lane's GDS had been merged anew after
its sign-off (signed off again on that GDS, the lane passes and the top's
`--only levels` run passes); `record` against top_route_09's figures. The
top's two ECO passes were not run: on this session's machine the detailed
route took 2 h 35 min, and a pass that routes every net again would not have
ended, with its sign-off, within the session. Setup (-50.5 ps), hold (-15.0
ps), 119 slew pins and the clock slew (191.34 ps) are therefore the figures
before the ECO, which mended the same classes in top_route_09. `make signoff`
from a clean clone has not been run since top_route_09, and release 1.0 has
not been made (`doc/release.rst`).

Open items (each in `signoff/pending` with its figure):

- Setup, hold, slew and clock slew at the top before any ECO pass
  (top_route_10); after two ECO passes in top_route_09, setup missed by 2.7
  ps at one endpoint. The ECO now keeps 10 ps of setup margin and runs its
  second pass only when the first leaves a miss; neither has run yet.
- Each ECO pass routes every net again. A route of only the touched nets,
  with each cell whose pin lost its access point (DRT-1231) routed again,
  was tried on top_route_10 and stopped by hand after its pin access (22.7
  min at 4 threads) to free memory for sign-off; it is not in the flow.
- `make top-layout-check` fails `port_buffers`: `rsd_tready` faces replay
  bank 7 on the east edge, and its buffer stands 10.94 um from the pin. The
  pin should face the channel between the SRAM rows.
- The SRAM clock pins are up to 52.8 ps from the registers that drive their
  inputs, against the plan's 20 ps (reported, not judged).
- `make signoff`'s `record` check compares with top_route_09's figures,
  which a layout before its ECO does not meet; the record was not renewed
  from top_route_10.
- Walking the lane's stages again (as `make top-signed` does) merges the
  lane's GDS anew, which the top's `levels` check then sees as a GDS that no
  lane run has judged, until the lane is signed off again. `make signoff`
  signs off the lane before the top.
- CI took 41 min on a clean clone with an empty HOME at commit 776f101 (2
  flow and 2 sign-off threads, `test: 6 passed, 0 failed`).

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
| `make lane-eco`, `make top-eco` | one timing ECO pass on the level's routed database (`flow/scripts/eco.tcl`): parasitics from a session of their own (`flow/scripts/eco_extract.tcl`) or sign-off's (`ECO_SPEF_DIR=build/signoff/NAME/parasitics`), clock leaves over the slew limit split or moved with `ECO_CLOCK_SLEW` (`flow/scripts/eco_clock_split.tcl`), clock gates delayed by `SGR_ECO_SKEW_PINS`, repair with the flow's barred cells (HB delay cells for hold only), route, then finish and GDS; `ECO_IN` and `ECO_OUT` name its databases; `SGR_ECO_DRY_RUN=1 make top-eco-pass` stops after the repair with a report (runs/lane_eco_01.rst, runs/top_route_08.rst, runs/top_route_09.rst) |
| `make top-signed` | the top to GDS, then its two ECO passes, each routing every net again (runs/top_route_08.rst, runs/top_route_09.rst) |
| `make lane-mutants`, `make order-mutants`, `make lane-guard-proof` | each surviving mutant applied to a copy of the RTL must fail its unit testbench; the proof that one lane survivor is equivalent |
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
