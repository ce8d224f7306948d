First synthesis and the choice of LANES
=======================================

The requirements plan 4 distance-transform lanes and accept 4 to 8, and the
plan sets ``LANES`` to the value whose logic-cell count lies nearest 50,000.
The whole RTL was synthesized at the slow corner with the project's synthesis
script (tools/synth.tcl) at commit 9de5892, once with ``LANES`` = 4 and once
with ``LANES`` = 8. The distance transform accepts only 4 and 8 and stops
elaboration for 5 to 7, so those were not synthesized; their counts would lie
between the two below.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Logic cells (no buffers, no ties)
     - Registers
     - Standard-cell area
   * - 4
     - 56,663
     - 56,560
     - 15,344
     - 8,569.5 um2
   * - 8
     - 62,368
     - 62,252
     - 16,776
     - 9,406.1 um2

``LANES`` = 4 lies nearest 50,000 and is kept. About a quarter of the cells
are inverters (13,558 at 4 lanes), because the flops without scan twins are
kept out and the remaining flip-flops have only an inverted output.

The unit test of the distance transform measured 2,087 cycles a tile with 4
lanes and 1,232 with 8, against the 2,200-cycle budget.
