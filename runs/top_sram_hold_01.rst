SRAM input hold on the placed top, before the clock tree
========================================================

The plan's review counted about two hold cells for each of the 1,656 SRAM
inputs, because the fakeram needs 50 ps of hold at every corner. Before the
clock tree is built, ``make top-sram-hold`` reads the placed top (run
top_place_03) at FF with the functional constraints and ideal clocks, and
takes the hold slack of every SRAM input::

    sram_hold: 1656 SRAM inputs, 8.0 ps worst hold slack at FF with ideal clocks
    sram_hold: 0 inputs miss hold, about 0 hold buffers of 12.0 ps

With ideal clocks no SRAM input needs a hold cell, so the registers and the
logic that drive the SRAMs already give the 50 ps. The margin is small (8 ps
at the worst input), so the count after the clock tree follows from the skew
between each SRAM clock pin and its launching registers: every picosecond by
which an SRAM clock pin lands later than those registers comes off the 8 ps.
The plan keeps that skew under 20 ps by hanging the SRAM clock pins on the
register tree, which would need up to one 12 ps buffer on the worst inputs.

The clock tree and its hold repair were not run, so the real hold-cell count
and the skew to the SRAM clock pins are still open.
