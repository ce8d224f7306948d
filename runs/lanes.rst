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

Why LANES was 8 for a time
--------------------------

The first run of the sustained workload on the full RTL, with 4 lanes, gave
``FIGURE tile_cycles 2412``, over the 2,200-cycle limit, although the mean
interval was the transform's 2,087 cycles::

  summary 5 ends 2197 cycles after the one before
  summary 6 ends 2412 cycles after the one before
  summary 7 ends 1885 cycles after the one before

The contour queue holds 256 points, far fewer than a tile gives (583 to 884
in the workload), so a tile's pixels finish only after its map is ready.
The time from the map to the summary then follows the EPE unit's work, which
cost one cycle a point and two when the window straddled a map word, because
both words of a row lay in one bank. By a simulation of the queue over the
model's points that time ran from 1,024 to 1,347 cycles::

  tile 65  583 points  106 straddling  1,024 cycles
  tile 70  884 points  257 straddling  1,347 cycles

With 4 lanes the transform left 113 cycles of the 2,200 for that spread, so
``LANES`` was set to 8 (62,252 logic cells), and the third layout signed off
with 8 lanes (run layout_3_routed).

Four lanes with skewed banks
----------------------------

The limit came from the map's bank layout, not from the lane count. The
distance banks now hold word (r, w) in bank (r + 2w) mod 4 (specification,
"Distance bank layout"), so every window is one read, and ``LANES`` is 4
again, as planned. First synthesis at dab8f7b gave 54,932 cells, of them
54,834 logic cells and 15,317 registers.

The bench on the RTL of 3529523 (``tb/run_bench.sh``, 12 runs passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Case ``straddle``
   * - Longest interval between summaries (limit 2,200)
     - 2,180 (``FIGURE tile_cycles``)
     - 2,089
   * - Mean interval over the same tiles
     - 2,094.6
     - 2,089.0
   * - First beat taken to summary end
     - 1,125 to 1,220
     - 1,735 every tile
   * - Wait for the first beat after the previous summary
     - 869 to 1,183
     - 354

The bench may not look inside the design, so the map's completion is not
seen, and the time from a tile's first accepted beat to its summary stands
for the time from map to summary. In the workload every tile waited 869 to
1,183 cycles for its map, so the transform and, for the densest designs, the
rasterizer set the interval (about 2,170 cycles for 1,400 seed words,
specification "Throughput"). The spread of 95 cycles from first beat to
summary follows the tile's point count.

The straddle case (``cases_b``) has five tiles of 1,440 points, 720 of them
with straddling windows, and the bench fails it above 2,200 cycles. With two
reads for each straddling window those tiles would need about 720 cycles
more (argued from the figures; no such design was run).

The planned size
----------------

The plan sized the block at about 50,000 cells. At 4 lanes first synthesis
gives 54,834 logic cells and the routed layout 65,782 cells without taps and
fill (run layout_5_routed). The difference from the plan is in the flops:
every flop is a scan flop with only an inverted output, and about a fifth of
the cells are inverters (10,824 at first synthesis). The specification's
planned size is now about 55,000 cells at first synthesis. No function was
added or removed to reach a size.
