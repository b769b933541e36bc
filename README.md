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
lane_route_04): rx side in blue, lane buffer entries in orange, the core-side
band in green, other logic and the hold buffers in grey. The top after global
routing, with its four lanes on the south edge and the twelve SRAMs in facing
pairs stacked on them, is `runs/sgr_top.png` (`make top-picture
TOP_PICTURE_DB=.../5_1_grt.odb`, run top_route_02).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Lane figures are from
`signoff run signoff/sgr_lane.toml --record` on the routed lane (run
lane_route_04, commit 3e5fa47, `SIGNOFF PASS`). The top is not yet
detail-routed: its figures are the flow's own estimates from run
top_route_02 (the flow of commits 39ab2e7 to 94be5c5), and its bench,
coverage and mutant figures are from `signoff run --only
lock,design,bench,coverage,mutants` (run top_function).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, lane | 0.889 ns | setup +0.081 ns at SS, +0.203 ns at FF (sign-off, extracted) | lane_route_04, 3e5fa47 |
| Hold, lane | 0 ns, every corner and mode | +3.5 ps at FF, +15.6 ps at SS | lane_route_04, 3e5fa47 |
| core_clk period, top | 0.889 ns | -12.3 ps WNS after the tree (placement estimate), -70.6 ps WNS and -1.97 ns TNS on global-route parasitics, both on the merge's `lane_pop` path (flow estimates) | top_route_02, 94be5c5 |
| Hold, top | 0 ns, every corner and mode | +5.6 ps after the tree and the hold fix (placement estimate); -98.5 ps on global-route parasitics, config counter scan links (flow estimate); not measured after extraction | top_route_02, 94be5c5 |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity` |
| Close latency | 10 cycles or less | 6 cycles | bench, every run |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test` |
| rx_clk in the lane | 350 ps insertion, 80 ps skew | 210 ps, 25 ps at SS (sign-off, from the lane pin) | lane_route_04 |
| core_clk, flat over top and lanes | 595 ps insertion, 100 ps skew | not measured flat: the top is not routed; the top's registers spread 76 ps around a median of 494 ps at SS after clock gate balancing (placement estimate) | top_route_02 |
| Gray buses | 200 ps spread, 700 ps delay at SS and FF | not measured on final data: the top is not routed | |
| Lane cells | about 19,000 | 10,508 synthesized, 9,797 logic cells (LANE_DEPTH 14) | lane_route_04, runs/sizes.rst |
| Top's own cells | about 18,000 (sign-off limit 54,000 logic cells) | 54,493 synthesized, 50,346 logic cells (the synthesis of top_route_01, which top_route_02 reuses) | top_route_02 |
| Lane outline | 1:1.7, 58% utilization | 50.6 x 84.5 um die (1.67), 59.6% routed | `make lane-layout-check`, lane_route_04 |
| Top outline | lanes side by side on the south edge, channels 12 um or less | 270 x 296 um die, 10.8 um channels between lanes and to the SRAM rows; the die is 6 um taller than the plan's 290 um (`make top-check` fails its outline item) | top_route_02 |
| SLVT share | 32% or less | lane 0.3% (45 of 13,052 cells), whole design 0.3% (placed top, `make top-check`) | layout checks |
| IR drop | 1.0% for the lane (its share of 3%), 3% in all | lane 0.18%; top not routed | lane_route_04, top_route_02 |
| DRC, LVS | no marker beyond a stock block's | lane: 0 markers, LVS passes; top not routed | lane_route_04, top_route_02 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 80%, lane 93% and 90% | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% and 98.9%, lane 98.5% and 98.6% | sign-off runs |

## Status

The RTL of both levels is complete at full size. The lane is routed to GDS
with its hand-off views and `signoff` passes it (`SIGNOFF PASS sgr_lane`, 26
checks, run lane_route_04). The top is placed with its rx pins under the
lane pins, has its clock tree and hold repair, and is globally routed with
no overflow (run top_route_02); its detailed routing was still in its second
pass (26,197 violations after the first) when this work was landed, so its
GDS, full sign-off, flat timing, the flat clock report and the Gray-bus
report are still to come. The top's bench, coverage and mutant checks pass
(`signoff --only`, run top_function), and its constraints pass the early
checks on the global-route database (run top_early_grt). The top is not
signed off.

Open items:

- The top's detailed routing, GDS and full sign-off, then flat timing, clock
  insertion and skew, and the Gray-bus report on final data
  (`signoff/pending`). Detailed routing of top_route_02 needs about two hours
  on this machine; more global-route adjustment on M2 and M3 is to be judged
  at global route first.
- The merge's pop decision, from one lane's head word to every lane's
  `lane_pop`, misses setup at the top (-12.3 ps after the tree, -70.6 ps on
  global-route parasitics). The lane's views take about 500 of its 889 ps,
  leaving the top about 350 ps for logic and wires across up to four lanes.
  It needs an RTL change (a registered pop, or a head word held a cycle
  ahead); RTL freeze is therefore not declared.
- Hold at the top after extraction is not known; on global-route parasitics
  config counter scan links missed by up to 98.5 ps, behind tree leaves whose
  long input wires make them slow (80 ps at FF with 11 fF).
- The top's die is 270 x 296 um against the plan's 270 x 290 um.
- `make signoff` has not been run end to end; the top's run in this form
  (the hold fix inside the tree step, no repair after global routing) has not
  been run from an empty work area.
- CI takes 35 to 38 minutes (clean clones of 08c4630 and ece21e3 with an empty
  HOME: `test: 6 passed, 0 failed`), against an aim of 20.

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
