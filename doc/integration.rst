Integration notes
=================

These notes are for the chip that places ``sgr_top``.

Power-up and resets
-------------------

At power-up, hold ``core_rst_n`` and every ``rx_rst_nN`` low together, with
``core_clk`` running, for at least four ``core_clk`` cycles. The lane records a
joint reset in an unscanned flop that is cleared only while ``rx_rst_n`` and the
top's registered ``core_reset`` are both asserted, and ``core_reset`` reaches the
lanes two ``core_clk`` edges after ``core_rst_n`` falls. Without that overlap
the flop keeps its power-up value, and if that value is 1 neither lane buffer
pointer is reset. A lane's ``rx_clk`` may start later than the resets are
released: its read side stays in reset until the clock starts and resets the
write pointer.

After power-up each reset may be applied alone, as :doc:`spec` describes. A
reset of one domain never needs the others.

Clocks
------

``core_clk`` enters on the west edge and reaches every lane's ``core_clk`` pin
early by the lane's own insertion delay, so that every ``core_clk`` flop, top
and lanes together, is within 100 ps of one arrival and no later than 595 ps
after the top pin. Each ``rx_clkN`` goes straight from its south pin to lane N.
``ring_clk`` enters on the west edge. In scan shift every clock runs at 100 MHz
from its own pin with ``scan_en`` at 1.

Streams and ring
----------------

``ord_`` and ``rsd_`` face the TX MAC on the east edge, and ``host_`` faces the
host DMA on the north edge. ``host_tready`` and ``rsd_tready`` drive only the
enables of two-entry output slices, so they may come late in the cycle (about
330 ps after the clock). The register ring node adds four ``ring_clk`` cycles to
the ring.

Views
-----

The hand-off of each level is its GDS, its LEF abstract (the lane's for the
top), Liberty timing models at SS and FF written each in a session of its own
corner, the netlist, SPEF, the SDC of each mode, and the Gray-bus report. The
Makefile builds them from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Where ``make`` writes it
   * - GDS, netlist, SPEF, database
     - ``build/flow/LEVEL/results/asap7/LEVEL/base/6_final.{gds,v,spef,odb}``
   * - Lane LEF abstract and Liberty at SS, TT and FF
     - ``build/flow/sgr_lane/views/`` (``make lane-abstract``)
   * - SDC of each mode
     - ``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc``
   * - Gray-bus report
     - ``build/timing/gray_bus_report.txt`` (``make gray-bus-report``)

The lane's Liberty models are written from the routed lane with its
extracted parasitics, its built tree and constraints without input drivers,
since the model would otherwise count the clock port's driving cell into every
arc. Each clock port carries the lane's own insertion as clock tree path arcs,
which the top's tree builder reads. The supply pins, which the model would
list as signal inputs, are left out.

Short marker spacing
--------------------

The lanes' marker spacing is a parameter (``AM_INTERVAL``) that the sign-off
build leaves at 16,384 blocks. The short-marker test needs 256. Verilator 5.046
does not accept a ``defparam`` through two levels of hierarchy, so that test's
build writes a copy of ``rtl/lane/sgr_lane.sv`` with only the default changed,
and stops if any other line differs.
