First synthesis of each level
=============================

The lane buffer depth is the design's sizing parameter. The first synthesis
of each level, with the flow's own settings (``make lane-synth``,
``make top-synth``, LVT, slow corner), gave these counts. They are read from
``synth_stat.txt`` of each run, and the area is the standard cells' alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - ``LANE_DEPTH``
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - ``sgr_lane``
     - lane_place_01
     - 12
     - 9,770
     - not recorded
     - 13
     - not recorded
   * - ``sgr_lane``
     - lane_place_03
     - 14
     - 10,508
     - 3,263
     - 15
     - 1,675
   * - ``sgr_top``, own logic
     - top_place_01
     - 14
     - 55,251
     - 15,559
     - 133
     - 8,560

The top's count leaves out its 4 lanes and 12 SRAMs.

Lane depth
----------

Every depth from 10 to 14 gives a lane far below the 19,000 cells that the plan
expected, since each entry adds about 370 cells (136 flops, a clock gate and
the read multiplexer's share). Depth 14 comes nearest, so ``LANE_DEPTH`` is 14.
It also gives the largest skew tolerance, 51.2 ns.

The lane is smaller than planned because its wide functions map to
logarithmic structures. The 66-position aligner is a 7-level shifter over 132
bits (about 900 multiplexers, where the plan counted a full 66-way selection
for every bit), the descrambler is two levels of XOR for each of 128 bits, and
decode works on the block type byte alone. No logic was added to reach the
planned size.

Top
---

The top's own logic is about three times the 18,000 cells of the plan. Most of
the difference is storage that the plan did not count:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Held in them
   * - host output
     - 4,116
     - 16-beat frame queue, 8-record queue, trailers, output slice
   * - order path
     - 3,839
     - replay one-frame buffer (1,024), write and insert queues, record
       queue with the held entries, ``rsd_`` slice
   * - configuration
     - 2,401
     - ring shadows, working copies of keys, seed and trim, counters and
       their snapshot copies
   * - sequence check
     - 1,713
     - base, 32-bit bitmap and overflow mark of eight sessions, timers
   * - merge
     - 1,527
     - group register, four-block carry, previous group
   * - frame alignment
     - 1,133
     - rotation registers and beat pipeline

The per-unit flops are from the unit mappings made while the RTL was written.
Each queue and wide register is a clock-gated register file without reset on
its data, which took the top from about 104,000 cells to this figure without
removing any function. The 12 SRAMs hold the table and the replay banks, and
the requirements allow no further macro, so the host queues stay in flops.
