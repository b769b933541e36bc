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
lane_route_02): rx side in blue, lane buffer entries in orange, the core-side
band in green, other logic and the hold buffers in grey. The top after its
clock tree, with its four lanes on the south edge and the twelve SRAMs in
facing pairs stacked on them, is `runs/sgr_top.png` (`make top-picture
TOP_PICTURE_DB=.../4_cts.odb`, run top_route_01).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Lane figures are from
`signoff run signoff/sgr_lane.toml` on the routed lane (run lane_route_02,
sign-off run at commit dd932a9); top figures are from the flow's own reports,
since the top is not yet detail-routed. Bench, coverage and mutant figures
are from CI's `signoff run --only lock,design,bench,mutants,coverage`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, lane | 0.889 ns | setup +0.127 ns at SS, +0.238 ns at FF (sign-off, extracted) | lane_route_02, dd932a9 |
| Hold, lane | 0 ns, every corner and mode | -2.1 ps at FF in func (47 scan links), -30.7 ps at SS in shift (1 scan input) | lane_route_02, dd932a9 |
| core_clk period, top | 0.889 ns | -35 ps WNS, -1.36 ns TNS at SS after the tree (flow estimate) | top_route_01, 4bd1123 |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity` |
| Close latency | 10 cycles or less | 6 cycles | bench, every run |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test` |
| rx_clk in the lane | 350 ps insertion, 80 ps skew | 209 ps, 27 ps at SS (sign-off, from the lane pin) | lane_route_02 |
| core_clk, flat over top and lanes | 595 ps insertion, 100 ps skew | not measured: the top is not routed; placement estimate 435 to 533 ps at the top's registers (runs/top_cts_01.rst) | |
| Gray buses | 200 ps spread, 700 ps delay at SS and FF | not measured on final data: the top is not routed | |
| Lane cells | about 19,000 | 10,467 synthesized, 9,797 logic cells (LANE_DEPTH 14) | lane_route_02, runs/sizes.rst |
| Top's own cells | about 18,000 (sign-off limit 54,000 logic cells) | 54,493 synthesized, 50,346 logic cells | top_route_01, `signoff --only size` |
| Lane outline | 1:1.7, 58% utilization | 50.6 x 84.5 um die (1.67), 56.0% routed | `make lane-layout-check`, lane_route_02 |
| Top outline | lanes side by side on the south edge, channels 12 um or less | 270 x 296 um die, 10.8 um channels between lanes and to the SRAM rows | top_route_01 |
| SLVT share | 32% or less | lane 0.3% (39 of 11,715 cells) | `make lane-layout-check`, lane_route_02 |
| IR drop, lane | 1.0% (its share of 3%) | 0.24% | lane_route_02 |
| DRC, LVS, lane | no marker beyond a stock block's | 0 markers; LVS passes | lane_route_02 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 80%, lane 93% and 90% | CI, da260ed |
| Coverage | 90% of lines and branches | top 99.4% and 99.0%, lane 98.5% and 98.6% | CI, da260ed |

## Status

The RTL of both levels is complete at full size. The lane is routed to GDS
with its hand-off views, and `signoff` passes 24 of its checks, with hold
misses of 2 ps and 31 ps on scan paths listed in `signoff/pending`. The top
is placed and has its clock tree, but its global routing stopped with
overflow (run top_route_01); its routing, GDS and sign-off are still to come,
and the project's flat timing, clock and Gray-bus scripts need its routed
netlist. Nothing is signed off.

Open items:

- The top's global routing (run top_route_01) stopped with overflow under the
  lanes: every `rx_data` net runs from its pin to a port buffer (and, in the
  first attempt, delay cells) placed beside its lane and back under the lane,
  through the 1.08 um die margin. The next run is to give those buffers rows
  between the lanes and the south edge, or none, with each top `rx_data` pin
  under the lane pin that it feeds.
- The top's routing, GDS and full sign-off, then flat timing, clock insertion
  and skew, and the Gray-bus report on final data.
- The lane's hold misses on scan links, for a hold ECO on the routed database
  or a wider margin.
- The merge's combinational path from a lane's head word to every lane's
  `lane_pop` crosses the top twice and missed by 119 ps after the tree in the
  trials of runs/top_cts_01.rst, before repair.
- RTL freeze is not yet declared: the top's routing may still call for an
  RTL change.
- CI takes 35 minutes (a clean clone of 02ed287 with an empty HOME, eight
  threads, `test: 6 passed, 0 failed`), against an aim of 20.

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
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make gray-bus-report` | the project's own checks on the final netlists (`doc/verification.rst`) |
| `make lane-layout-check`, `make top-layout-check` | the routed levels against the floorplan targets |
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
