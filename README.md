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
on them, is `runs/sgr_top.png` (`make top-picture`, run top_route_07 after its
ECO).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Lane figures are from
`signoff run signoff/sgr_lane.toml --record` on the routed lane (run
lane_route_07, commits 59a6706 and be35bb4, `SIGNOFF PASS`, the same figures
again when built anew at commit 01c8b63). Top figures are from `signoff run
signoff/sgr_top.toml --record` and the project's own scripts on run
top_route_07 after its ECO (RTL of commit d35e685, flow of commit 01c8b63),
unless the row names top_route_06, the same layout before the ECO.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, lane | 0.889 ns | setup +0.081 ns at SS (recovery of core_reset), +0.202 ns at FF (sign-off, extracted) | lane_route_07, be35bb4 |
| Hold, lane | 0 ns, every corner and mode | +5.1 ps at FF, +20.0 ps at SS; 2,512 hold buffers | lane_route_07, be35bb4 |
| core_clk period, top | 0.889 ns | -56.7 ps at SS (31 endpoints, from the ingest queue head through an ECO hold buffer to replay bank 5's write data), the same flat (`make flat-timing`); -60.9 ps before the ECO (52 endpoints) | top_route_07, top_route_06 |
| Hold, top | 0 ns, every corner and mode | +4.2 ps at FF (sign-off), +2.2 ps at FF flat; 755 hold buffers and 818 delay cells after the tree, 986 after global routing, 445 in the ECO | top_route_07 |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity` |
| Close latency | 10 cycles or less | 6 cycles | bench, every run |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test` |
| rx_clk in the lane | 350 ps insertion, 80 ps skew | 245.5 ps, 24.4 ps at SS from the top's pin, each of the four lanes (`make clock-report`) | top_route_07 |
| core_clk, flat over top and lanes | 595 ps insertion, 100 ps skew | 539.4 ps, 90.4 ps at SS; 375.3 ps, 80.3 ps at FF (`make clock-report`) | top_route_07 |
| SRAM clock pins | within 20 ps of the registers that drive their inputs | 59.4 ps early to 43.8 ps late at SS (reported by `make clock-report`, not judged) | top_route_07 |
| Gray buses | 200 ps spread, 700 ps delay at SS and FF | all eight buses pass, worst spread 149.4 ps, worst delay 150.8 ps (`make gray-bus-report`) | top_route_07 |
| Lane cells | about 19,000 | 10,508 synthesized, 9,797 logic cells (LANE_DEPTH 14) | lane_route_04, runs/sizes.rst |
| Top's own cells | about 18,000 (sign-off limit 54,000 logic cells) | 55,039 synthesized; sign-off's size check passes | top_route_07 |
| Lane outline | 1:1.7, 58% utilization | 50.6 x 84.5 um die (1.67), 60.9% routed (`make lane-layout-check`, 15 of 15 items pass) | lane_route_07 |
| Top outline | lanes side by side on the south edge, channels 12 um or less | 270 x 296 um die, 10.8 um channels; the die is 6 um taller than the plan's 290 um (`make top-layout-check`: 24 of 25 items pass, the outline fails) | top_route_07 |
| SLVT share | 32% or less | lane 0.3%; top 2.6%, whole design 1.6% (2,062 of 127,496 cells) | lane_route_07, top_route_07 |
| IR drop | 1.0% for the lane (its share of 3%), 3% in all | lane 0.18%; top: sign-off's ir check passes | lane_route_04, top_route_07 |
| DRC, LVS | no marker beyond a stock block's | lane: sign-off's drc and lvs pass. Top before its ECO: routing, lvs and the deck's judged rules pass (top_route_06). Top after its ECO: routing, drc and lvs fail (24,449 Min_Area and 6,163 Corner_Spacing markers in the router's rules, V1.M2.EN.2 35,699 in the deck, 29 M2 shapes missing from the GDS) | lane_route_07, top_route_06, top_route_07 |
| Clock slew | 60 ps at TT | top: 194.1 ps on 47 of 15,569 clock pins (the in-flight close clock's leaves) | top_route_07 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 80%, lane 93% and 90%; every survivor fails a unit check or is proven equivalent (`make lane-mutants`, `order-mutants`, `lane-guard-proof`) | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% and 98.9%, lane 98.5% and 98.6% | sign-off runs |

## Status

The RTL of both levels is complete at full size and frozen at commit d35e685
(`doc/rtl_freeze.rst`). After the freeze, an RTL change needs a reason from a
report, a review case or a failing test.

The lane is routed to GDS with its hand-off views and `signoff` passes it
(`SIGNOFF PASS sgr_lane`, run lane_route_07). The top is routed to GDS on those
views and signed off in full in both modes twice: before its timing ECO (run
top_route_06, every check but bench, coverage, mutants, gatesim and rtl, which
passed on the same RTL separately) and after it (run top_route_07, every
check). Each miss is listed in `signoff/pending`. Flat timing, the clock
report, the Gray-bus report, scan shift and the layout checks ran on
top_route_07. Coverage and the mutant checks run in CI.

Open items:

- The top's ECO (`make top-eco`, `make top-signed`) mends hold in every mode
  and most slew misses, but its layout breaks routing, drc and lvs rules that
  the same layout passed before it, and setup stays at -56.7 ps through a hold
  buffer that the ECO added on a net it could not yet see
  (runs/top_route_07.rst). Until the cause is found, `make signoff` builds the
  top without its ECO.
- Clock slew at TT of 194.1 ps on 47 pins of the in-flight table's close
  clock, whose leaves serve registers on both sides of an SRAM.
- 535 top ports meet logic with no buffer: the rx_data pins face their lane
  pins across the 1.08 um die margin, where there is no row for a buffer.
- The top's die is 270 x 296 um against the plan's 270 x 290 um.
- Gate-level simulation of `powerup` at the top fails for a reason in the
  tool, listed as a `tool:` row in `signoff/pending`; the lane's own
  gate-level runs of the same test pass and stand in.
- `make signoff` has not been run end to end from a clean checkout. Each
  stage was run by its own target in runs lane_route_07 and top_route_07.
- Walking the lane's stages again (as `make top-signed` does) merges the
  lane's GDS anew, which the top's `levels` check then sees as a GDS that no
  lane run has judged, until the lane is signed off again.
- CI took 24 min on a clean clone with an empty HOME at commit 01c8b63 (4 flow
  and 4 sign-off threads, `test: 6 passed, 0 failed`).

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
| `make lane-eco`, `make top-eco` | a timing ECO on the level's routed database (`flow/scripts/eco.tcl`; `ECO_SPEF_DIR=build/signoff/NAME/parasitics` for sign-off's parasitics), then finish and GDS (runs/lane_eco_01.rst, runs/top_route_07.rst) |
| `make top-signed` | the top to GDS, then its ECO with every net routed again |
| `make lane-mutants`, `make order-mutants`, `make lane-guard-proof` | each surviving mutant applied to a copy of the RTL must fail its unit testbench; the proof that one lane survivor is equivalent |
| `make signoff` | every level to GDS, then `signoff` and the project's own scripts |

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
