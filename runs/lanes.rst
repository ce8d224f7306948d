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

``LANES`` = 4 lies nearest 50,000 and was taken first. About a quarter of
the cells are inverters (13,558 at 4 lanes), because the flops without scan
twins are kept out and the remaining flip-flops have only an inverted output.

The unit test of the distance transform measured 2,087 cycles a tile with 4
lanes and 1,232 with 8, against the 2,200-cycle budget.

Why LANES is 8
--------------

The first run of the sustained workload on the full RTL, with 4 lanes, gave
``FIGURE tile_cycles 2412``, over the 2,200-cycle limit, although the mean
interval was the transform's 2,087 cycles::

  summary 5 ends 2197 cycles after the one before
  summary 6 ends 2412 cycles after the one before
  summary 7 ends 1885 cycles after the one before

The contour queue holds 256 points, far fewer than a tile gives (583 to 884
in the workload), so a tile's pixels finish only after its map is ready.
The time from the map to the summary then follows the EPE unit's work, which
costs one cycle a point and two when the window straddles a map word. Holding
a tile's first beat until its map is ready (the fix that followed) made that
time regular, but it still runs from 1,024 to 1,347 cycles over the workload's
tiles, by a simulation of the queue over the model's points::

  tile 65  583 points  106 straddling  1,024 cycles
  tile 70  884 points  257 straddling  1,347 cycles

With 4 lanes the transform leaves 113 cycles of the 2,200 for that spread, so
the longest interval was 2,407 cycles after the fix. A two-word cache of map
words in the EPE unit would still leave 1,024 to 1,157 cycles (simulated, not
built), too close to the limit. With 8 lanes the transform takes 1,232 cycles
and the pixel phase and the rasterizer set the pace. The requirements accept
4 to 8 lanes, so ``LANES`` is now 8, at 62,252 logic cells, and the plan's
rule of the count nearest 50,000 is not followed. This is listed as a
deviation in the README.
