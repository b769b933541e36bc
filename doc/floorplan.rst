Floorplan, clocks and power
===========================

Both levels are built with OpenROAD-flow-scripts and the project's own hooks in
``flow/scripts``. The settings of each level are in ``flow/sgr_lane/config.mk``
and ``flow/sgr_top/config.mk``, and the sizes below are derived in
:doc:`sizing`.

Lane
----

The lane is a rectangle about 1:1.7, taller than wide, sized by the flow for
58% utilization once the clock tree and repair are in. Data enters on the
south edge and leaves on the north edge, and the placer, which has no fences,
puts the cells along that flow (``runs/sgr_lane_place.png``, made by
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
5.4 um, and its supply pins on M6.

Top
---

The top's die is 270 um by 290 um.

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
and ``rsd_`` on the east edge, ``rx_*N`` on the south edge below lane N, and
the ring, ``core_clk``, ``core_rst_n`` and scan ports on the west edge.

M7 reservation and grid
~~~~~~~~~~~~~~~~~~~~~~~

The chip keeps a third of the M7 tracks over the block.
``flow/scripts/top_floorplan.tcl`` models this as north-south M7 routing
obstructions, 6.4 um wide every 19.2 um. The grid
(``flow/scripts/top_pdn.tcl``) runs M1 and M2 rails, M5 and M6 straps every
5.4 um, M7 straps of 1.056 um between the reserved stripes (about 13% of M7,
against the 11% budgeted in :doc:`sizing`), and an
M8 and M9 mesh every 19.2 um with its pins on M9. The lanes join the grid from
their M6 pins through M7, and the SRAMs through M4 and M5. The vias between M6
and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, which
the kit's via spacing rules need. The top signals route on M2 to M7.

Clocks
------

``core_clk`` enters on the west edge. The top delivers it to each lane's
``core_clk`` pin early by the lane's own insertion delay (about 120 ps), so that
every ``core_clk`` flop, top and lanes together, is within 100 ps of one arrival
and within 595 ps of the top pin. The SRAM clock pins hang on the register tree
beside the registers that drive their inputs, which keeps that skew under
20 ps and the hold cells to about two for each SRAM input. Each ``rx_clkN``
goes straight from its pin to lane N, where it stays within 350 ps of
insertion and 80 ps of skew. The clock trees are built in a later pass: the
figures here are the targets, and runs/ gives what was measured.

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
