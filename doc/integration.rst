Integration notes
=================

These notes are for the chip that places ``sgr_top``. The block is a hard
macro of 270 x 296 um with four ``sgr_lane`` partitions and 12
``fakeram_256x128`` SRAMs inside. You place it as one piece and connect its
pins, supplies and clocks as below. Behaviour at the pins is in
:doc:`interface` and :doc:`spec`.

Outline and pins
----------------

The die is 270 um wide and 296 um tall (79,920 um2). The lane partitions sit
in a row along the south edge, and their rx pins face the south edge of the
block. The outline was fixed at RTL freeze and is held by sign-off
(``die_area_um2``) and by ``make top-layout-check``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - south
     - ``rx_clkN``, ``rx_rst_nN`` and ``rx_dataN[131:0]`` of each lane, each
       pin straight under the lane pin that it feeds and of the same size
     - M5
   * - east
     - ``ord_*`` and ``rsd_*``, facing the TX MAC
     - M4
   * - north
     - ``host_*``, facing the host DMA
     - M5
   * - west
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``ring_clk``,
       ``ring_rst_n``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - M4
   * - top of the stack
     - ``VDD`` and ``VSS``
     - M9

``flow/scripts/top_pins.tcl`` places the rx pins by their lane pins and
constrains the other groups to their edges, and the pin placer spreads each
group along its edge. The pin positions of a given build are in its LEF and
DEF. The lane's own abstract has its rx pins on the south edge and every
other signal pin on the north edge, all on M5, with its supply pins on M6
(``flow/scripts/lane_pins.tcl``).

Routing layers and the reserved M7 tracks
-----------------------------------------

The block routes its signals on M2 to M7 and uses M8 and M9 for power only.
A third of the M7 tracks over the block stay free for the chip's host buses.
``flow/scripts/top_floorplan.tcl`` keeps them as north-south stripes, 6.4 um
wide every 19.2 um over the full height, the first from x = 6.4 um, 14
stripes in all. No wire or via of the block lies on M7 inside a stripe, and
the chip may route there. Over the rest of the block M7 holds the block's
signals and its power straps, and M8 and M9 its mesh.

Supplies and static drop
------------------------

``VDD`` and ``VSS`` are pins on M9, where the block's M8 and M9 mesh runs
every 19.2 um, and the chip's grid must connect to every M9 pin shape. The
block takes at most 3% of the rail as static drop from those pins to any
cell, shared between its levels because their drops add: 2.5% in the top and
0.5% inside each lane. The analysis assumes ideal supplies at the M9 pins,
so the chip's own drop to them comes on top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``sgr_top``
     - 2.5%
     - 1.222% (8.55 mV) on one rail, 0.717% (5.02 mV) on the other
     - top_route_17
   * - ``sgr_lane``
     - 0.5%
     - 0.179% (1.25 mV)
     - lane_route_07, again in top_route_17

Each SRAM is counted at 2.5 mW, so the top's figures are estimates (below).

Clocks
------

``core_clk`` enters on the west edge and reaches every ``core_clk`` register,
top and lanes together, within 595 ps of the pin with no more than 100 ps of
skew. ``make clock-report`` measured 518.5 ps of insertion and 85.2 ps of
skew at SS on the flat top_route_17. The
top's tree delivers ``core_clk`` to each lane's pin early by the lane's own
insertion, about 150 ps at SS, which the lane's timing model carries as clock
tree path arcs. A lane's registers therefore land with the top's. When you
balance the chip's clocks, treat ``core_clk`` as arriving at the block's
registers about 519 ps (SS) after its pin.

Each ``rx_clkN`` goes straight from its south pin to lane N, where it reaches
the lane's registers within 350 ps of the lane pin and 80 ps of skew (246.6 ps
and 24.4 ps at SS in each lane, top_route_17). ``ring_clk`` enters on the
west edge. All clocks are asynchronous to each other. In scan shift every
clock runs at 100 MHz from its own pin with ``scan_en`` at 1.

Port budgets
------------

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with 4 fF. The budgets below are the external delays of
``constraints/sgr_top.func.sdc`` and ``sgr_top.shift.sdc``, which the
sign-off limits repeat. Except for ``rx_data``, they count from the clock's
arrival at a register of the block near the mean arrival, not from the clock
pin, so the chip's registers that face the block must be clocked in step
with it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (max, min)
     - Output delay (max, min)
     - Clock
   * - ``rx_dataN``
     - func
     - 2.3 ns, 0.4 ns, from the ``rx_clkN`` pin
     -
     - ``rx_clkN``
   * - ``ord_*``, ``rsd_tready``
     - func
     - 400 ps, 0
     -
     - ``core_clk``
   * - ``rsd_*`` outputs, ``ord_tready``
     - func
     -
     - 400 ps, 0
     - ``core_clk``
   * - ``host_tready``
     - func
     - 490 ps, 0
     -
     - ``core_clk``
   * - ``host_*`` outputs
     - func
     -
     - 490 ps, 0
     - ``core_clk``
   * - ``ring_in_*``
     - func
     - 3.2 ns, 0
     -
     - ``ring_clk``
   * - ``ring_out_*``
     - func
     -
     - 3.2 ns, 0
     - ``ring_clk``
   * - every port
     - shift
     - 3.0 ns, 0
     - 3.0 ns, 0
     - the clock of its chain
   * - ``core_rst_n``, ``ring_rst_n``, ``rx_rst_nN``
     - func
     - 700 ps to their first registers, no hold check
     -
     -

``host_tready`` and ``rsd_tready`` drive only the enables of two-entry output
slices, so they may arrive as late as their budgets allow. The register ring
node adds four ``ring_clk`` cycles to the ring.

Inside the block, the lane's own ports carry budgets that follow from these
(``signoff/sgr_lane.toml``): ``core_reset`` and ``lane_pop`` 350 ps in,
``lane_word``, ``lane_valid`` and ``lane_status`` 540 ps out, and 3.5 ns on
every port in shift.

Resets and power-up
-------------------

Each reset pin is asserted low and asynchronously and released
synchronously inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
   * - ``core_rst_n``
     - synchronized once on ``core_clk``, then passed through a trunk and a
       leaf register, so every ``core_clk`` register, lanes included, leaves
       reset on the fourth ``core_clk`` edge after the pin rises. The
       registered ``core_reset`` reaches the lanes two edges after the pin
       falls.
   * - ``rx_rst_nN``
     - synchronized in lane N on its ``rx_clk``, released on the second edge
   * - ``ring_rst_n``
     - synchronized on ``ring_clk``, released on the second edge

At power-up, hold ``core_rst_n``, ``ring_rst_n`` and every ``rx_rst_nN`` low
together, with ``core_clk`` and ``ring_clk`` running, for at least four
``ring_clk`` cycles (32 ns), which also covers the four ``core_clk`` cycles
that the lanes need. Both overlaps matter:

- The lane records a joint reset in an unscanned flop that is cleared only
  while ``rx_rst_n`` and the top's registered ``core_reset`` are both
  asserted. Without that overlap the flop keeps its power-up value, and if
  that value is 1 neither lane buffer pointer is reset. A lane's ``rx_clk``
  may start later than the resets are released: its read side stays in reset
  until the clock starts and resets the write pointer.
- The handshake toggles between the ring and the core clear only on a joint
  reset, which the core decides: ``core_reset`` while the ring's reset, which
  ends on the second ``ring_clk`` edge after ``ring_rst_n`` rises, is still
  in force. The core clears its acknowledgements and has the ring node clear
  its requests, and takes no request until both have cleared. A reset of one
  side alone therefore never looks like an apply, sweep or snapshot request,
  and the two sides of a handshake never clear apart.

The resets may then be released in any order. After ``core_rst_n`` rises,
the in-flight table is swept for 256 cycles and ``ord_tready`` stays 0 until
the sweep ends. After power-up each reset may be applied alone, as
:doc:`spec` describes. A reset of one domain never needs the others.

Scan
----

There are 17 chains, each from ``scan_in[i]`` to ``scan_out[i]`` on the west
edge, with ``scan_en`` at 1 and every clock at 100 MHz. Every link is an
``SDFH`` flop that drives its ``QN``, so a chain with an odd number of links
gives out its input inverted. The lengths are those of top_route_09's final
netlists (``make scan-shift``, which passed on all 17).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Links
     - Output
   * - 0 to 3
     - ``core_clk``
     - 3,695 each
     - inverted
   * - 4
     - ``ring_clk``
     - 765
     - inverted
   * - ``5 + 3N``
     - ``rx_clkN``
     - 1,525
     - inverted
   * - ``6 + 3N``
     - ``rx_clkN``
     - 1,524
     - as shifted in
   * - ``7 + 3N``
     - ``core_clk``
     - 176
     - as shifted in

Chains 0 to 4 are the top's own. Chains ``5 + 3N`` to ``7 + 3N`` are the
three chains of lane N. The synchronizers and the lane's joint-reset flop
are not scanned.

Estimates from the SRAM model
-----------------------------

The kit's ``fakeram_256x128`` has a typical timing view only and states no
power. The constraints derate its cell delays by 10% early and late, and
sign-off counts each SRAM at 2.5 mW. These figures rest on that model and are estimates:

- every setup and hold path that starts or ends at an SRAM pin, which
  includes the in-flight table's read, compare and write-back, the close
  latency path and the replay banks' read and write data;
- the SRAM clock pins against the registers around them in
  ``make clock-report`` (33.2 ps early to 33.6 ps late at SS, top_route_17);
- the top's power and its static drop.

DRC and LVS take each SRAM as its LEF pins and check nothing inside it.

What is not signed off
----------------------

Both levels are signed off: ``SIGNOFF PASS sgr_lane: 27 passed`` and
``SIGNOFF PASS sgr_top: 29 passed`` in top_route_17's ``make signoff``.
The project's own checks (``make flat-timing``, ``make clock-report``,
``make scan-shift``, ``make gray-bus-report`` and the layout checks) pass on
that layout; ``signoff/pending`` holds no row.

Every top port that switches has its buffer at its pin, no pin is over the
slew or load limits, core_clk's port registers lie within the port skew
limit, and the static drop is 1.22% against the top's 2.5%. The clock report
also shows the SRAM clock pins outside the 20 ps of the plan (33.2 ps early
to 33.6 ps late at SS), which it reports and does not judge. The README
lists the open items with their runs.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/``
with a manifest of the files, from the routed databases of the build at
hand: for the top, the database after its ECO passes. ``make handoff`` was
last run on top_route_11's build; it was not run on top_route_17's, so no
views of the signed layout have been written or read back yet. The views
are:

- GDS of the lane and of the top;
- the LEF abstracts;
- Liberty timing models at SS, FF and TT;
- the final netlists;
- SPEF for each corner;
- the SDC of each level for the functional and the shift mode.

The Gray-bus figures are not in that folder: ``make gray-bus-report`` writes
them into ``build/timing/`` and ``make gray-bus-doc`` turns them into
:doc:`gray_bus`, which names the run that they come from.

The lane's Liberty models are written from the routed lane with its
extracted parasitics, its built tree and constraints without input drivers,
since the model would otherwise count the clock port's driving cell into every
arc. Each clock port carries the lane's own insertion as clock tree path arcs,
which the top's tree builder reads. The supply pins, which the model would
list as signal inputs, are left out. Sign-off extracts both corners with one
set of RC rules, so its SS and FF parasitics are the same and the corners
differ in their cell libraries.

Short marker spacing
--------------------

The lanes' marker spacing is a parameter (``AM_INTERVAL``) that the sign-off
build leaves at 16,384 blocks. The short-marker test needs 256. Verilator 5.046
does not accept a ``defparam`` through two levels of hierarchy, so that test's
build writes a copy of ``rtl/lane/sgr_lane.sv`` with only the default changed,
and stops if any other line differs.
