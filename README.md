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
(`make top-picture`, run top_route_12, after its two ECO passes).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Lane figures are from
`signoff run signoff/sgr_lane.toml --record` on the routed lane (run
lane_route_07, commits 59a6706 and be35bb4, `SIGNOFF PASS`, the same figures
again when built anew at commit 01c8b63). Top figures are from `make signoff` (`signoff run
signoff/sgr_top.toml` and the project's own scripts) on run top_route_11:
both levels built from an empty build folder with the flow inputs of commit
06c6f73 (RTL of commit d35e685), the top through two ECO passes that route
only the nets that they touched, then `signoff run` at both levels and the
project's scripts, each started by hand in the working tree
(runs/top_route_11.rst). It was not a `make signoff` from a clean clone; the
last one was top_route_09 (commit 776f101). Rows that name another run say
so.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, lane | 0.889 ns | setup +0.081 ns at SS (recovery of core_reset), +0.202 ns at FF (sign-off, extracted) | lane_route_07, be35bb4 |
| Hold, lane | 0 ns, every corner and mode | +5.1 ps at FF, +20.0 ps at SS; 2,512 hold buffers | lane_route_07, be35bb4 |
| core_clk period, top | 0.889 ns | +10.4 ps at SS (`u_fields.msg_valid`, sign-off), +142.2 ps at TT, +190.3 ps at FF; `make flat-timing` passes func at SS and FF; before any ECO -24.8 ps on the flow's extraction (top_route_11), -50.5 ps by sign-off (top_route_10) | top_route_11 |
| Hold, top | 0 ns, every corner and mode | func +8.6 ps at FF, +20.9 ps at SS; shift +6.4 ps at SS, but -0.2 ps at TT and -4.3 ps at FF at one endpoint (`scan_in[1]` to its chain's first flop; -5.7 ps in `make flat-timing`); 11,417 hold buffers and 406 delay cells after the tree, 1,262 after global routing, 702 and 97 in the two ECO passes | top_route_11 |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity` |
| Close latency | 10 cycles or less | 6 cycles | bench, every run |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test` |
| rx_clk in the lane | 350 ps insertion, 80 ps skew | 246.6 ps, 24.4 ps at SS from the top's pin, each of the four lanes; 152.7 ps, 17.6 ps at FF (`make clock-report`) | top_route_11 |
| core_clk, flat over top and lanes | 595 ps insertion, 100 ps skew | 526.8 ps, 104.3 ps at SS (fails the skew); 354.1 ps, 74.6 ps at FF (`make clock-report`); top_route_10 read 578.7 ps and 99.8 ps at SS before any ECO | top_route_11 |
| SRAM clock pins | within 20 ps of the registers that drive their inputs | 39.5 ps early to 34.2 ps late at SS (reported by `make clock-report`, not judged) | top_route_11 |
| Gray buses | 200 ps spread, 700 ps delay at SS and FF | all eight buses pass, worst spread 143.3 ps, worst delay 150.8 ps (`make gray-bus-report`, `doc/gray_bus.rst`) | top_route_11 |
| Port buffers | every top port that switches | every port buffered; sign-off's `port_buffers` item passes; the four inputs away from the lanes within 2.25 um of their pins (536 ports unbuffered in top_route_09) | top_route_11 |
| Lane cells | about 10,500 (sign-off limit 21,000) | 10,508 synthesized, 9,797 logic cells (LANE_DEPTH 14); sign-off's size check passes | top_route_11 (lane signed off) |
| Top's own cells | about 55,000 (sign-off limit 110,000) | 55,039 synthesized, 73,987 placed after the ECO; sign-off's size check passes | top_route_11 |
| Lane outline | 50.6 x 84.5 um fixed (4,300 um2 at most), 1:1.7, 58% utilization | 50.596 x 84.501 um die, 4,275.4 um2, 60.9% routed (`make lane-layout-check`, 15 of 15 items pass) | top_route_11 |
| Top outline | 270 x 296 um fixed (79,920 um2 at most); lanes side by side on the south edge, channels 12 um or less | 270 x 296 um die, lanes at y 4.32 um on a band of four port buffer rows, channels 10.75 to 10.80 um; `make top-layout-check` passes 28 of 28 items | top_route_11 |
| SLVT share | 32% or less | lane 0.3%; top 2.6%, whole design 1.6% (2,081 of 128,263 cells) after two ECO passes | top_route_11 |
| IR drop | 0.5% for the lane, 2.5% for the top (their shares of 3% a rail) | lane 0.18%; top 1.22% (8.54 mV), with an M5 pair beside each macro side (top_route_09: 2.0079% on VDD in the channel between replay banks 0 and 1) | top_route_11 |
| DRC, LVS | no marker beyond a stock block's | lane and top: sign-off's routing, drc and lvs checks pass | top_route_11 |
| Clock slew | 60 ps at TT | lane and top: sign-off's clock slew items pass (top: 47.84 ps at worst after the ECO's leaf splits; 191.34 ps on 53 pins before any ECO in top_route_10) | top_route_11 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90% and 80% (`signoff run --only mutants`, commit e7b4633), lane 93% and 90%; every survivor fails a unit check or is proven equivalent (`make lane-mutants`, `order-mutants`, `top-mutants`, `lane-guard-proof`) | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% and 98.9%, lane 98.5% and 98.6% | sign-off runs |

## Status

The RTL of both levels is complete at full size and frozen at commit d35e685
(`doc/rtl_freeze.rst`). After the freeze, an RTL change needs a reason from a
report, a review case or a failing test.

The lane is signed off: `SIGNOFF PASS sgr_lane` with every check (28 passed),
on lane_route_07 and again on the lane that top_route_11 built anew, with the
same figures. The top is not signed off.

The latest run is top_route_12 (runs/top_route_12.rst): `make signoff
FLOW_THREADS=12 SIGNOFF_JOBS=14` from a clean clone of commit 4874d12 with an
empty build folder. The lane: `SIGNOFF PASS sgr_lane: 27 passed` (`lock`
not applicable outside the project's home), and again with `--release`. The
top: `SIGNOFF FAIL sgr_top (not signed off): 27 passed; failed: slack; open:
electrical`. Every slack item passes (setup +6.1 ps at SS, hold +9.7 ps at
worst, both modes); `slack` failed only on its pending row, now removed.
Every project script passes: scan shift, flat timing (func and shift at SS
and FF), the clock report (core_clk 94.0 ps of skew and 519.9 ps of
insertion at SS, after the ECO's clock window), the Gray-bus report, both
layout checks and the SLVT share. The table above still gives
top_route_11's figures where a row names that run.

Open items (in `signoff/pending`, runs/top_route_12.rst):

- Electrical at the top: 20 pins over the 0.32 ns slew limit at SS (worst
  0.3538 ns), in spite of the ECO's 10% slew margin; the design repair runs
  before the hold repair, and the drivers were not read.
- Sign-off was not run again on top_route_12 with the slack row removed,
  `runs/signoff.csv` was not renewed (`record` passes against top_route_09),
  `make handoff` was not run on this build, and the top's release run was
  not made (`--release --record` in one run is refused by the command).
  Release 1.0 is not made (`doc/release.rst`).
- Each ECO pass's first route attempt stopped on a scan input without
  access point (DRT-1231); the restart routed both, at about 50 min of cost.
- After the tree, the flow's repair inserts 11,419 hold buffers, mostly
  shift paths across the tree's branches (runs/top_route_11.rst).
- The SRAM clock pins lie outside the plan's 20 ps of their launching
  registers (reported, not judged).
- CI: the last stop's CI passed in 1,208 s.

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
| `make lane-eco`, `make top-eco` | one timing ECO pass on the level's routed database (`flow/scripts/eco.tcl`): parasitics from a session of their own (`flow/scripts/eco_extract.tcl`) or sign-off's (`ECO_SPEF_DIR=build/signoff/NAME/parasitics`), clock leaves over the slew limit split or moved with `ECO_CLOCK_SLEW` (`flow/scripts/eco_clock_split.tcl`), clock gates delayed by `SGR_ECO_SKEW_PINS`, early clock leaves slowed to within `SGR_ECO_CLOCK_WINDOW` of the latest register (`flow/scripts/eco_clock_window.tcl`), repair with the flow's barred cells (HB delay cells for hold only), a route of the touched nets (`ECO_REROUTE_ALL=1` routes every net again), then finish and GDS; `ECO_IN` and `ECO_OUT` name its databases; `SGR_ECO_DRY_RUN=1 make top-eco-pass` stops after the repair with a report (runs/lane_eco_01.rst, runs/top_route_08.rst, runs/top_route_09.rst) |
| `make top-signed` | the top to GDS, then its ECO: a first pass, and a second only when the first leaves a setup or hold miss; each pass routes only the nets that it touched, in route sessions of their own (`flow/scripts/eco_route.tcl`) that start again with a pin's net unrouted when the router stops on a pin without access point (DRT-1231; runs/lane_eco_02.rst, runs/top_route_11.rst) |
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
