Floorplan, clocks and power
===========================

Both levels are built with OpenROAD-flow-scripts and the project's own hooks in
``flow/scripts``. The settings of each level are in ``flow/sgr_lane/config.mk``
and ``flow/sgr_top/config.mk``, and the sizes below are derived in
:doc:`sizing`.

Lane
----

The lane's die is 50.6 um wide and 84.5 um tall (1:1.67), the outline fixed
at RTL freeze. The flow derives it from a core for 42% of the synthesized
area, which ends near the planned 58% once the clock tree and repair are in
(the routed lane fills 60% of its core, lane_route_07). Data enters on the
south edge and leaves on the north edge, and the placer, which has no fences,
puts the cells along that flow (``runs/sgr_lane.png``, made by
``make lane-picture``):

- the rx side (input register, aligner, marker lock, descrambler, decode and
  the lane buffer's write side) fills the west and the lower part;
- the lane buffer entries fill the east side, from the rx side up to the
  north band;
- the core side (read multiplexer, head register, synchronizers and status)
  lies in a band along the north edge.

``flow/scripts/lane_pins.tcl`` finds the ports by name and puts ``rx_clk``,
``rx_rst_n`` and ``rx_data`` on the south edge and every ``core_clk`` port and
the scan ports on the north edge. The lane routes on M2 to M6. Its grid
(``flow/scripts/lane_pdn.tcl``) has M1 and M2 rails, M5 and M6 straps every
5.4 um, and its supply pins on M6. The lane's share of the static drop is
0.5% of a rail, and it dropped 0.18% (:doc:`sizing`).

Top
---

The top's die is 270 um by 296 um, the outline fixed at RTL freeze. The lanes
sit in a row on the south edge, and the two SRAM rows are stacked on them
with plain 10.8 um channels, which leaves the rest of the height for the host
band at the north.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
   * - lanes ``u_lane0`` to ``u_lane3``
     - side by side on the south edge, lane 0 at the west, with channels of
       10.8 um
   * - in-flight table (4 SRAMs)
     - two facing pairs, one above the other, around a 14.04 um channel that
       holds the lookup logic, west of the replay banks
   * - replay banks (8 SRAMs)
     - four facing pairs with 10.8 um channels in the east half, next to the
       ``ord_`` and ``rsd_`` pins
   * - host output
     - a 16.2 um band along the north edge
   * - ring, configuration, time counter and reset synchronizers
     - west of the in-flight table, near the west pins

``flow/scripts/top_macros.tcl`` finds the macros by master and instance name
and places them on the placement sites and rows. In each facing pair the west
SRAM is mirrored, so that the pin edges of both face the channel between
them. ``flow/scripts/top_pins.tcl`` puts ``host_`` on the north edge, ``ord_``
and ``rsd_`` on the east edge, each ``rx_*N`` pin on the south edge straight
under the lane pin that it feeds (same M5 track and size), and the ring,
``core_clk``, ``core_rst_n`` and scan ports on the west edge.
``rsd_tready`` stands opposite the channel between the two east SRAMs (y
189.8 um in top_route_11), since elsewhere on the east edge it faces a
replay bank whose halo reaches to the core edge and leaves its buffer no
row within 10 um (design review case 26). Every
port has a buffer, the flow's own ``buffer_ports`` on all of them
(``BUFFER_PORTS_ARGS`` empty).

Port buffer band
~~~~~~~~~~~~~~~~

Sign-off counts a port that switches without a buffer as an electrical miss,
inputs included. The 532 ``rx_data`` and ``rx_rst_n`` pins face their lane
pins across the 1.08 um die margin, and with the lanes flush with the south
core edge there was no row between them: the placer put those buffers beside
the lanes, and the rx nets that ran sideways under them overflowed global
routing (runs/top_route_01.rst). The lanes therefore stand on a band of
``SGR_PORT_BAND_ROWS`` = 4 rows (1.08 um) along the south core edge:

- ``flow/scripts/top_macros.tcl`` places each lane on the first row clear of
  the band and the macro row halo (``MACRO_ROWS_HALO_Y`` = 2 um), at
  y = 4.32 um. The outline is fixed, and the core had 3.46 um to spare above
  the host band in top_route_09, so four rows are the most that fit with the
  halo; the lanes stay side by side with their 10.8 um channels.
- ``flow/scripts/port_band.tcl`` (``PRE_DETAIL_PLACE_TCL``) moves each rx
  port buffer to the band under its lane pin, taking the four rows in turn
  so that neighbours 0.216 um apart do not collide, and pulls every other
  input port's buffer to its pin. It stops with FLW-950 or FLW-951 if a
  buffer is missing or cannot be placed. Detailed placement then legalizes
  them where they stand: in the placed top of top_route_10, 532 rx buffers
  stood in the band with a worst offset of 0.16 um from their pin.
- The lane pitch of 61.4 um is not a multiple of the 5.4 um M5 strap pitch,
  so some of the top's M5 straps would share a column with a lane's M5 pin in
  the band. ``flow/scripts/top_pdn.tcl`` puts a temporary M5 obstruction over
  the band under each lane, so that pdngen cuts its straps short of it, and
  ``flow/scripts/top_pdn_band.tcl`` (``POST_PDN_TCL``) removes the
  obstructions after the grid is built. The band's rails are fed from the
  straps in the channels between lanes.

``make top-layout-check`` holds this: a buffer within reach under every rx
pin (``port_buffers``), no M5 strap over the band (``band_straps``) and a
via stack to every band rail (``band_supply``).

M7 reservation and grid
~~~~~~~~~~~~~~~~~~~~~~~

The chip keeps a third of the M7 tracks over the block.
``flow/scripts/top_floorplan.tcl`` models this as north-south M7 routing
obstructions, 6.4 um wide every 19.2 um. The grid
(``flow/scripts/top_pdn.tcl``) runs M1 and M2 rails, M5 and M6 straps every
5.4 um (cut over the port buffer band), M7 straps of 1.056 um between the reserved stripes (about 13% of M7,
against the 11% budgeted in :doc:`sizing`), and an
M8 and M9 mesh every 19.2 um with its pins on M9. The lanes join the grid from
their M6 pins through M7, and the SRAMs through M4 and M5. The vias between M6
and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, which
the kit's via spacing rules need. Every row beside a macro is fed by a
strap over it: where the regular M5 pitch leaves a macro side's rows without
a VDD and VSS pair near the halo edge, ``top_pdn.tcl`` adds one pair beside
that side (19 pairs). In top_route_09 the rows beside replay bank 0 drew
through M1 and M2 alone, since their nearest VDD strap lay in the bank's
halo with no rail under it, and that spot gave the top's worst drop
(runs/top_route_09.rst). The top signals route on M2 to M7. The
top's share of the static drop is 2.5% of a rail.

Clocks
------

``core_clk`` enters on the west edge. The lane's timing views carry its own
tree as clock tree path arcs (about 150 ps at SS on ``core_clk``), and the
top's tree builder takes them as each lane's insertion, so it delivers
``core_clk`` to the lane pins early by that much and the lanes' flops land
with the top's. Every ``core_clk`` flop, top and lanes together, must be
within 100 ps of skew and 595 ps of the top pin; ``make clock-report``
measures it flat. Each ``rx_clkN`` goes straight from its pin to lane N,
where it stays within 350 ps of insertion and 80 ps of skew.

Two hooks shape the trees (``flow/scripts/cts_prepare.tcl`` and
``post_cts.tcl``). Before the tree, clock wires are estimated on M5, since
the platform's clock wire estimate is about three times the resistance of
the M4 to M6 wires that clock nets use, and the SRAM clock pins are taken off
``core_clk``. The tree builder would otherwise put the SRAMs on its macro
tree, clocked well ahead of the registers around them. After the tree, at
the top:

- ``flow/scripts/sram_clocks.tcl`` gives each SRAM clock pin a buffer of its
  own, of the leaf buffer's size, beside the nearest leaf buffer of the
  ungated register tree and driven from that buffer's input. The SRAM is then
  clocked at the leaf level of the registers beside it, which hold its inputs
  and take its read data, without loading their leaf (``runs/top_cts_01.rst``
  and ``runs/top_route_02.rst`` give the trials behind this).
- ``flow/scripts/clock_balance.tcl`` delays each clock gate branch of
  ``core_clk`` whose registers come more than 20 ps before the median
  register arrival, by BUFx4 at the gate's output. The tree builder balances
  gated branches only coarsely, and the registers behind the in-flight
  table's result gate came 50 ps early, which cost the SRAM read path its
  cycle (runs/top_route_02.rst: spread 102 to 76 ps, 20 buffers).

The constraints are then read again with the tree built, and the flow
repairs setup at SS and hold at FF, with a hold margin of 7 ps in the lane
and 10 ps at the top. ``HOLD_SLACK_MARGIN`` is in ps, the kit's time unit:
repair_timing reads it in the Liberty's unit, so the 0.01 and 0.02 of the
runs before lane_route_04 and top_route_02 were hundredths of a ps, not the
10 and 20 ps that their records assumed. At the top,
``flow/scripts/hold_fix.tcl`` then puts a delay cell in front of each pin
that repair_timing leaves below the margin, where the pin's setup slack
allows.

At the lane, ``lane_pop`` is listed in ``SGR_HOLD_KEEP_PORTS``: the hold
delay cells that repair_timing puts in the chain from that pin are taken out
again, and the hold fix puts delay at the endpoints that need it. A delay
cell at the pin delays every path from it, and lane_route_04's cost the top's
merge path 61 ps (runs/lane_route_05.rst).

Global routing
--------------

At the top, ``flow/scripts/grt_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) holds
back more of M2 (0.5) and M3 (0.4) than the platform's 0.25, since the
detailed router's misses of top_route_02 lay on those layers while global
routing used 17% of the capacity. It holds back less of M4 to M7 (0.1),
because over the SRAMs M6 is the only horizontal layer, and at 0.25 the lane
words' way west over the in-flight SRAMs overflowed (runs/top_route_06.rst). It is set ahead of global routing only,
because the placer reads the adjustment too. ``flow/scripts/post_grt.tcl``
then repairs on global-route parasitics: the design repair and setup repair
of the flow, without its hold pass, which ran about two endpoints a minute
at the top, and then the hold fix on global-route parasitics.

Both levels time one mode in the flow. Their flow constraints
(``constraints/sgr_lane.flow.sdc``, ``sgr_top.flow.sdc``) are the functional
ones with shift's minimum delays added on the scan inputs and ``rx_data``, so
that hold repair covers scan shift as well.

Scan
----

``flow/scripts/scan_swap.tcl`` replaces every functional flop except the
synchronizers with its scan twin after floorplan (``DFFHQN`` by ``SDFH``; the
chains invert, because SDFH has only QN). ``flow/scripts/scan_stitch.tcl``
stitches the chains by location after global placement, one clock domain a
chain: three in each lane (two on ``rx_clk``, one on ``core_clk``) and five of
the top's own (four on ``core_clk``, one on ``ring_clk``). No chain ends on a
synchronizer's first stage. The clock gates take ``scan_en`` on their test
enable in the RTL.

Vt plan
-------

Synthesis maps to LVT only, which gives the flops and the clock buffers.
Timing repair may swap cells to SLVT where a path needs it, up to 32% of the
cells.
