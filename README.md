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

![Placed lane](runs/sgr_lane_place.png)

The placed lane (`runs/sgr_lane_place.png`, drawn by `make lane-picture` from
run lane_place_03): rx side in blue, lane buffer entries in orange, the
core-side band in green, other logic in grey. The placed top, with its four
lanes on the south edge and the twelve SRAMs in facing pairs, is
`runs/sgr_top_place.png` (`make top-picture`, run top_place_03).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Bench figures are from
`signoff run --only lock,design,bench` at both levels; placement figures are
from the flow's own report on the placed database (ideal clocks, no routing).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period | 0.889 ns | met at placement in the lane (WNS +0.148 ns at SS, func) | lane_place_03, 63f04a6 |
| core_clk period, top | 0.889 ns, WNS no worse than about -0.044 ns placed | met at placement (WNS +0.0042 ns, TNS 0 at SS, func) | top_place_03, 5cd0fad |
| Hold at FF, placed, ideal clocks | 0 ns | lane +0.013 ns; top -0.0009 ns (TNS -0.0024 ns), before hold repair | lane_place_03; top_place_03 |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run, a4840c7 |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity`, a4840c7 |
| Close latency | 10 cycles or less | 6 cycles | bench, every run, a4840c7 |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test`, 32d92d2 |
| Lane cells | about 19,000 | 10,508 at the first synthesis (LANE_DEPTH 14) | lane_place_03, runs/sizes.rst |
| Top's own cells | about 18,000 | 55,251 at the first synthesis | top_place_01, runs/sizes.rst |
| Lane outline | 1:1.7, 58% utilization | 45.3 x 77.0 um core (1.70), 56.4% placed | CI floorplan check, 63f04a6 |
| Top outline | lanes side by side on the south edge, channels 12 um or less | 270 x 290 um die, 10.8 um lane channels, 33.2% of M7 reserved, 55% utilization | top_place_02, top_place_03 |
| SLVT share | 32% or less | lane 0%, top 0.3% (144 of 56,286 cells) | lane_place_03, top_place_03 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 90% and 75%, lane 90% and 85% | `signoff run --only mutants`, a4840c7 |
| Insertion and skew of core_clk and rx_clk, Gray buses, IR drop, DRC, LVS | as in the requirements | not measured: no clock tree or routing yet | |

## Status

The RTL of both levels is complete at full size, and the sign-off testbench
passes on it at both levels in CI, with the mutant bars met. Both levels are
placed at the real clocks on their own floorplans. Nothing is signed off: the
clock trees, routing, GDS and the full `signoff` runs have not been done, and
every check that needs them stands in `signoff/pending`. The lane and the top
are both far from the planned cell counts, in opposite directions, and
`runs/sizes.rst` says why.

Open items:

- Clock trees, routing, GDS, hand-off views and full sign-off at both levels.
- The project's own scripts for flat timing, clock insertion and skew, the
  Gray-bus report and the SLVT share.
- Coverage in CI.
- Three reachable mutant survivors without a test (`doc/verification.rst`).
- CI takes about 30 minutes (a clean clone with an empty HOME, commit 5cd0fad), against an aim of 20.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | every check that CI runs (`.ci/run` calls it) |
| `make bench` | the sign-off testbench's runs on the RTL, with Verilator |
| `make own-tests` | the short-marker test, the overrun run and the four-state test |
| `make lane-test`, `make order-test`, `make top-rtl-test` | each RTL area's unit tests |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make lane-place`, `make top-place` | each level through placement |
| `make ci-flow` | the lane through global placement with its checks |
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
