Top clock tree trials: where the SRAM clock pins hang
====================================================

The top placed in run top_place_04 (the die of top_place_03, 8 threads,
35 min to detailed placement, worst slack +0.24 ps at SS) was taken through
the clock tree step several times against the views of lane_route_01, to
settle how the twelve SRAM clock pins join the tree. The SRAM pins are taken
off ``core_clk`` before the tree (``cts_prepare.tcl``), since the tree builder
would otherwise put them on its macro tree, and hung on the register tree
afterwards. Each trial was judged from the first line of the repair that
follows the tree, or from a probe session on the tree (clock wires on M5,
slow corner, placement parasitics), and stopped there.

The tree
--------

The tree builder treats the 122 clock gates and the four lanes as macro sinks
and the 1,759 ungated registers as a register tree. The lanes' views carry
their own insertion as clock tree path arcs (149 ps at SS on ``core_clk``),
and the builder delivered ``core_clk`` to the lane pins at 307 to 329 ps,
early by about that much, so that the lanes' flops land with the top's::

    top core_clk regs: 14785 min 435.3 p10 455.9 median 474.5 p90 501.1 max 532.6
    u_lane0/core_clk 310.6   u_lane1/core_clk 306.9
    u_lane2/core_clk 328.5   u_lane3/core_clk 314.3

The top's own registers spread over 97 ps, nearly all of the 100 ps that the
specification allows over top and lanes together. The builder's
``-balance_levels`` is obsolete in this version and changed nothing.

SRAM clock pins
---------------

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clock
     - First repair line (WNS at SS)
   * - 1
     - each SRAM on the leaf net that clocks most of its input registers
     - -237.8 ps: all four in-flight SRAMs chose one leaf, and all eight
       replay banks another, so two leaf nets were stretched across the SRAM
       rows (SRAM clocks 500 to 531 ps)
   * - 2
     - a copy of that leaf buffer beside each SRAM, on the leaf's input net
     - -118.9 ps at ``u_lane3/lane_pop``, SRAM read paths -101.8 ps; repair
       reached -28 ps in 560 passes and was stopped
   * - 3
     - as 2, taking the earliest leaf among the input registers
     - -181 ps: the earliest leaf was far from the in-flight SRAMs, so its
       input net was stretched and the SRAM clocks came at 587 to 611 ps
   * - 4
     - each SRAM on the nearest leaf of the ungated register tree
     - -119.6 ps (``lane_pop``, before repair); SRAM clocks 503 to 553 ps,
       with the registers around them

Trial 4 is kept (``flow/scripts/sram_clocks.tcl``): the SRAM shares its leaf
with the registers beside it, which hold its inputs and take its read data,
and the pin adds a wire of 8 to 30 um to that leaf. The trials also showed
two paths that repair has to close after the tree: the merge's combinational
path from a lane's head word to the lanes' ``lane_pop`` (about 450 ps through
the top, with the lane's own 311 ps to its output and 218 ps of setup at its
pin), and the enables of clock gates, which are clocked early in the tree.
