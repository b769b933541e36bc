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
TOP_PICTURE_DB=.../5_1_grt.odb`, run top_route_03).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Lane figures are from
`signoff run signoff/sgr_lane.toml --record` on the routed lane (run
lane_route_04, commit 3e5fa47, `SIGNOFF PASS`; run lane_route_05 at commit
8394d10 rebuilt it from an empty work area and gave the same figures). The
top is not yet detail-routed: its figures are the flow's own estimates from
run top_route_03 (commit e0418ec), and its bench, coverage and mutant
figures are from `signoff run --only lock,design,bench,coverage,mutants`
(run top_function).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, lane | 0.889 ns | setup +0.081 ns at SS, +0.203 ns at FF (sign-off, extracted) | lane_route_04, 3e5fa47 |
| Hold, lane | 0 ns, every corner and mode | +3.5 ps at FF, +15.6 ps at SS | lane_route_04, 3e5fa47 |
| core_clk period, top | 0.889 ns | -72.3 ps WNS after the tree (placement estimate, the merge's `lane_pop` path); -241.1 ps on global-route parasitics without repair there (configuration registers' long wires), -76.2 ps with the repair of `SGR_GRT_REPAIR` (`lane_pop` again); flow estimates | top_route_03, e0418ec |
| Hold, top | 0 ns, every corner and mode | after the tree 6,234 hold buffers and 939 hold-fix delay cells, 0 ps at the worst endpoint (placement estimate); on global-route parasitics -11.6 ps after 1,443 more delay cells (-2.8 ps after 1,510 with `SGR_GRT_REPAIR`); not measured after extraction | top_route_03, e0418ec |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity` |
| Close latency | 10 cycles or less | 6 cycles | bench, every run |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test` |
| rx_clk in the lane | 350 ps insertion, 80 ps skew | 210 ps, 25 ps at SS (sign-off, from the lane pin) | lane_route_04 |
| core_clk, flat over top and lanes | 595 ps insertion, 100 ps skew | not measured flat: the top is not routed; the top's registers spread 75.7 ps around a median of 462.6 ps at SS after clock gate balancing (placement estimate) | top_route_03 |
| Gray buses | 200 ps spread, 700 ps delay at SS and FF | not measured on final data: the top is not routed | |
| Lane cells | about 19,000 | 10,508 synthesized, 9,797 logic cells (LANE_DEPTH 14) | lane_route_04, runs/sizes.rst |
| Top's own cells | about 18,000 (sign-off limit 54,000 logic cells) | 54,509 synthesized (top_route_03); 50,346 logic cells in the synthesis of top_route_01 | top_route_03, top_route_01 |
| Lane outline | 1:1.7, 58% utilization | 50.6 x 84.5 um die (1.67), 59.6% routed | `make lane-layout-check`, lane_route_04 |
| Top outline | lanes side by side on the south edge, channels 12 um or less | 270 x 296 um die, 10.8 um channels between lanes and to the SRAM rows; the die is 6 um taller than the plan's 290 um (the floorplan check fails its outline item and passes its other 20) | top_route_03 |
| SLVT share | 32% or less | lane 0.3% (45 of 13,052 cells); top 1.6%, whole design 1.1% (1,323 of 124,611 cells) on the top's global-route database | lane_route_04, top_route_03 |
| IR drop | 1.0% for the lane (its share of 3%), 3% in all | lane 0.18%; top not routed | lane_route_04, top_route_03 |
| DRC, LVS | no marker beyond a stock block's | lane: 0 markers, LVS passes; top not routed (its detailed route was at 2,182 violations after its third pass, runs/top_route_03.rst) | lane_route_04, top_route_03 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 80%, lane 93% and 90% | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% and 98.9%, lane 98.5% and 98.6% | sign-off runs |

## Status

The RTL of both levels is complete at full size. The lane is routed to GDS
with its hand-off views and `signoff` passes it (`SIGNOFF PASS sgr_lane`, run
lane_route_04, and again from an empty work area in run lane_route_05). The
top was built again from an empty work area (run top_route_03): placed with
its rx pins under the lane pins, its clock tree, hold repair and hold fix,
and a global route with no overflow. Its detailed route was stopped in its
fourth pass (22,999, 3,142 and 2,182 violations after the first three), too
slow to end with the top's sign-off before this work was landed, so its GDS, full sign-off, flat timing, the flat clock
report and the Gray-bus report are still to come. The top's bench, coverage
and mutant checks pass (`signoff --only`, run top_function), and coverage
runs in CI (`make function-lane`, `make function-top`). The top is not
signed off, and RTL freeze is not declared.

Open items:

- The top's detailed routing, GDS and full sign-off, then flat timing, clock
  insertion and skew, and the Gray-bus report on final data
  (`signoff/pending`). At this density detailed routing needs about three
  hours on this machine (60 to 70 minutes a pass while its violations are in
  the thousands, mostly M2 end-of-line keep-out in the logic packed between
  the SRAMs, `runs/sgr_top.png`).
- The merge's pop decision, from one lane's head word to every lane's
  `lane_pop`, misses setup at the top (-72.3 ps after the tree, -76.2 ps on
  global-route parasitics with repair, top_route_03). 61 ps of it is a hold
  delay cell that the lane's repair put at its `lane_pop` pin; the lane flow
  now keeps hold cells off that pin (`SGR_HOLD_KEEP_PORTS`), which took the
  pin's setup in the slow view from 241 to 180 ps in a trial lane
  (runs/lane_route_05.rst), but that lane is not yet signed off and no top
  was built on it. Whether the rest of the path needs an RTL change (a
  registered pop, or a head word held a cycle ahead) is to be judged on that
  top; RTL freeze waits for it.
- With the top flow's repair after global routing switched off, global-route
  parasitics read -241 ps on configuration registers' long wires; the top
  configuration now repairs design and setup there (`SGR_GRT_REPAIR`).
- Hold at the top after extraction is not known (-2.8 ps on global-route
  parasitics with repair).
- The top's die is 270 x 296 um against the plan's 270 x 290 um.
- `make signoff` has not been run end to end, and the flow as now configured
  (lane hold cells off `lane_pop`, repair after the top's global route) has
  not been run as a whole.
- CI takes 32 to 38 minutes (clean clones of 08c4630 and ece21e3 at 4
  threads, and of 9d67fb3 at 8 threads in 31 min 52 s, each with an empty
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
| `make lane-place-views`, `make top-abstract-bad` | the placed lane's views, from which the top can be placed while the lane routes; the check that the routed lane's obstructions cover those the top was placed with, seen to fail on `tests/cases/flow/lane_abstract_narrow.lef` |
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
