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
band in green, other logic and the hold buffers in grey. The routed top, with
its four lanes on the south edge and the twelve SRAMs in facing pairs stacked
on them, is `runs/sgr_top.png` (`make top-picture`, run top_route_04).

## Targets and measured results

SS is 0.63 V and 100 C; FF is the fast corner. Lane figures are from
`signoff run signoff/sgr_lane.toml --record` on the routed lane (run
lane_route_07, commits 59a6706 and be35bb4, `SIGNOFF PASS`). Top figures are from
`signoff run signoff/sgr_top.toml --record` on the routed top and from the
project's own scripts on the final netlists and SPEF of both levels (run
top_route_04, commits 0e234a8 to 6accd07), unless the row says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, lane | 0.889 ns | setup +0.081 ns at SS (recovery of core_reset), +0.202 ns at FF (sign-off, extracted) | lane_route_07, be35bb4 |
| Hold, lane | 0 ns, every corner and mode | +5.1 ps at FF, +20.0 ps at SS; 2,512 hold buffers | lane_route_07, be35bb4 |
| core_clk period, top | 0.889 ns | -65.0 ps at SS with the lane's views (sign-off, 46 endpoints), -117.9 ps flat (`make flat-timing`, 112 endpoints), both on the merge's pop path from one lane's head word to another's `lane_pop`; +178.2 ps at FF | top_route_04 |
| Hold, top | 0 ns, every corner and mode | func -13.7 ps at FF (92 endpoints, configuration counters into their held copies), shift -130.3 ps at SS at the lanes' `rx_data` pins (529 endpoints); 6,275 hold buffers and 937 delay cells after the tree, 1,835 more after global routing | top_route_04 |
| Order interval | 7 cycles or less | 5.000 cycles | bench, every run |
| Inbound interval, rx clocks 8% fast | 7 cycles or less | 6.999 cycles | bench `capacity` |
| Close latency | 10 cycles or less | 6 cycles | bench, every run |
| Lane skew tolerance at LANE_DEPTH 14 | (14 - 4) x 5.12 ns = 51.2 ns | locks and merges 20 us at 51.2 ns with lanes at four ppm offsets | `make short-marker-test` |
| rx_clk in the lane | 350 ps insertion, 80 ps skew | 244.5 ps, 25.3 ps at SS from the top's pin, each of the four lanes (`make clock-report`) | top_route_04 |
| core_clk, flat over top and lanes | 595 ps insertion, 100 ps skew | 564.3 ps insertion, 165.1 ps skew at SS (418.3 ps, 141.5 ps at FF): the skew fails, its late end on the `u_config.apply_clock` branch (`make clock-report`) | top_route_04 |
| Gray buses | 200 ps spread, 700 ps delay at SS and FF | all eight buses pass at SS and FF (`make gray-bus-report`, `build/timing/gray_bus_report.txt`) | top_route_04 |
| Lane cells | about 19,000 | 10,508 synthesized, 9,797 logic cells (LANE_DEPTH 14) | lane_route_04, runs/sizes.rst |
| Top's own cells | about 18,000 (sign-off limit 54,000 logic cells) | 50,346 logic cells, buffers and ties aside (sign-off's size check passes); 54,493 synthesized | top_route_04 |
| Lane outline | 1:1.7, 58% utilization | 50.6 x 84.5 um die (1.67), 60.9% routed (`make lane-layout-check`, 15 of 15 items pass) | lane_route_07 |
| Top outline | lanes side by side on the south edge, channels 12 um or less | 270 x 296 um die, 10.8 um channels; the die is 6 um taller than the plan's 290 um (`make top-layout-check`: 24 of 25 items pass, the outline fails) | top_route_04 |
| SLVT share | 32% or less | lane 0.3% (45 of 13,052 cells); top 2.6%, whole design 1.7% (2,072 of 125,194 cells) | lane_route_04, top_route_04 |
| IR drop | 1.0% for the lane (its share of 3%), 3% in all | lane 0.18%; top: sign-off's ir check passes (1.88% on VDD and 1.41% on VSS against 2%) | lane_route_04, top_route_04 |
| DRC, LVS | no marker beyond a stock block's | lane: 0 markers, LVS passes; top: detailed routing ended with 0 violations, sign-off's routing and LVS checks pass, and the deck finds 22 markers of M7.W.2 (M7 wider than 640 nm) in 162 of 810 windows | lane_route_06, top_route_04 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 80%, lane 93% and 90% | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% and 98.9%, lane 98.5% and 98.6% | sign-off runs |

## Status

The RTL of both levels is complete at full size. The lane is routed to GDS
with its hand-off views and `signoff` passes it (`SIGNOFF PASS sgr_lane`, run
lane_route_06). The top was routed to GDS on those views and signed off in
full in both modes (run top_route_04), with every miss listed in
`signoff/pending`. Its misses led to the RTL changes below, which are in the
top now being rebuilt (run top_route_05, from commit d35e685), and to a lane
rebuilt with a new shift constraint (run lane_route_07). Coverage runs in CI
(`make function-lane`, `make function-top`). RTL freeze is not declared.

Latest top: run top_route_06 (RTL of commit d35e685, lane_route_07's views, M4 to M7 adjusted by 0.1 at global route) is routed to GDS with 0 routing violations. Its sign-off (every check but bench, coverage, mutants, gatesim and rtl) passes drc, lvs, equiv, crossings, macros, structure and ir, and leaves setup -60.9 ps at SS, hold -5.6 ps at FF and -10.0 ps in shift, clock slew and electrical open (runs/top_route_06.rst, signoff/pending). The table below still gives top_route_04's top figures; flat timing and the clock and Gray-bus scripts were not run on top_route_06.

Changes since top_route_04:

- The merge registers its pops (commit 4f2cabd). Through the tree (run
  top_cts_02) the path from the lane heads into the pop register has
  +238.1 ps and the path out of it +159.6 ps at SS, against -65.0 ps for
  the combinational pop at sign-off of top_route_04.
- The ring node reads the held counter copy only while it cannot change,
  clears the shadows on ring reset only once no apply is in flight, and keeps
  a key write that lands as an apply completes (commits e1e0a61 and d35e685,
  design review cases 19 to 21). The held copy's crossing is listed as
  qualified, with every other top-level crossing, and the two keep bits are
  allowed (commit 6061aa3; `signoff --only crossings,structure` on
  top_route_04's netlist passed structure, and crossings but for the held
  copy, before the RTL change).
- The top's M7 straps are pairs of 0.544 um wires (M7.W.2 allows 640 nm),
  and the shadow-key clock leaves are moved to their registers after the
  tree. A clock routing layer setting (M4 to M7) left global routing
  unchanged in top_route_05 and was taken out again.
- The lane repairs rx_data hold in shift against its rx_clk pin, since the
  top times the lane from its clock pin (shift hold -130.3 ps at SS in
  top_route_04).

Open items:

- lane_route_07 passes sign-off (`SIGNOFF PASS sgr_lane`, setup +80.7 ps,
  hold +5.1 ps, runs/lane_route_07.rst). top_route_05 reached global
  routing with -365.1 ps at the start of setup repair and -237.8 ps after it,
  against -177.6 ps and -63.5 ps in top_route_04 (runs/top_route_05.rst). A
  probe shows two nets whose global routes are far longer than placement
  estimated (a placement buffer with fanout 26 whose far load is 518 ps
  away, and a BUFx2 driving 52.5 fF). Their global routes leave the pins'
  row and run 75 um or more north on M3 and back instead of crossing the
  SRAM rows; what blocks the crossing is not yet found, and the top is not
  routed in detail. The figures in the table are from the runs
  named there.
- Gate-level simulation of `powerup` at the top fails for a reason in the
  tool, listed as a `tool:` row in `signoff/pending`: the top simulates each
  lane as its RTL, and a two-state simulation from a random start applies an
  asynchronous clear that is asserted from time 0 only at an edge. The lane's
  pointer reset flag then keeps its start value. The lane's own gate-level
  runs of the same test, with the lane as a netlist, pass from ones and three
  seeds (lane_route_06), and stand in.
- 543 top ports meet logic with no buffer: the rx_data pins face their lane
  pins across the 1.08 um die margin, where there is no row for a buffer.
- A timing ECO on the routed database is not yet a scripted stage. On a copy
  of lane_route_06, an ECO that added 1,057 hold cells and routed 2,100 nets
  again in a new session reached 319,553 violations at 80% of detailed
  routing's first pass and was stopped. A first version of the script, run
  on the lane before, ran away alike (155,790 violations at 30%).
- The top's die is 270 x 296 um against the plan's 270 x 290 um.
- `make signoff` has not been run end to end from a clean checkout.
- CI takes 25 to 45 minutes (clean clones with an empty HOME: 8bd9276 at 8
  flow and 14 sign-off threads in 24 min 40 s, and be35bb4 at 6 and 6
  threads beside two flow runs in 44 min 47 s, each `test: 6 passed, 0
  failed`), against an aim of 20.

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
| `make lane-eco`, `make top-eco` | a timing ECO on the level's routed database (`flow/scripts/eco.tcl`; `ECO_SPEF_DIR=build/signoff/NAME/parasitics` for sign-off's parasitics), then finish and GDS (runs/lane_eco_01.rst) |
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
