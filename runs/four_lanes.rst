Four lanes with skewed distance banks
=====================================

The third layout (run layout_3_routed) passed sign-off with ``LANES`` = 8,
because with 4 lanes the sustained workload took 2,412 cycles a tile, over
the 2,200-cycle limit. The cause was the EPE unit, not the transform: a
window that straddled a map word needed two reads of one bank, so the time
from a tile's map to its summary ran from 1,024 to 1,347 cycles. The map is
now laid out with bank (r + 2w) mod 4 (specification, "Distance bank
layout"), every window is one read, and ``LANES`` is 4 again. The RTL of
dab8f7b holds the change and the register port's hold fix. Runs layout_4
and layout_5 were built with ``make final views routed-picture`` on 8
threads, each in about two minutes.

Cells
-----

First synthesis of the RTL at dab8f7b gave 54,932 cells (54,834 logic
cells, 15,317 registers, 8,643 um2 of standard cells), against 56,560 logic
cells at 4 lanes before the change, because the EPE unit no longer holds the
near column of a straddling window. The routed layout of run layout_5 has
65,782 cells without taps and fill.

Hold on the register port's inputs
----------------------------------

Run layout_4 met every timing and layout item of sign-off (``--only
timing,layout``), with 41.2 ps of setup slack at SS, but hold at FF kept
only 0.1 ps::

  hold/func/FF  0.000133 ns (at least 0), scan_in[14] to u_registers.s_axil_rvalid$_SDFFE_PP0P_/SI

The port budget follows the tree, so the input is referred to the earliest
port register's clock (``clkbuf_leaf_3_axil_clk``, 163.7 ps), while
``s_axil_rvalid`` sits on ``clkbuf_leaf_0_axil_clk`` at 186.5 ps. Repair
after the tree had aimed at 10 ps, and the extracted wires took the rest.
The repair margin is now 20 ps (``flow/cts.mk``). Run layout_5 kept 11.6 ps
at FF, more than the 4.9 ps of layout_3_routed, and setup stayed at 40.6 ps.

Global routing left one track of overflow on one M4 gcell edge at
(104.9, 42.2) um, the top edge of the south bank row. The detailed router
finished with no violation, and sign-off's routing check passed.

Before and after
----------------

Sign-off figures of the whole runs. Timing, power and drop rest on the
macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout_3_routed (8 lanes, a3009f7)
     - layout_5_routed (4 lanes, 10bccaa)
   * - Setup WNS at SS, TNS
     - +36.3 ps, 0
     - +40.6 ps, 0
   * - Hold at FF
     - +4.9 ps
     - +11.6 ps
   * - Global-route overflow
     - 0
     - 1 track on one gcell edge
   * - DRC (sign-off's windows)
     - 0 (83 of 414)
     - 0 (75 of 374)
   * - Cells at first synthesis, routed
     - 59,876; 69,315
     - 54,916; 65,782
   * - Die, cell area
     - 37,486 um2; 11,454 um2
     - 36,070 um2; 10,717 um2
   * - Power (workload, TT)
     - 123.0 mW
     - 119.8 mW
   * - Static drop, VDD and VSS
     - 1.67%, 1.51%
     - 1.55%, 1.46%
   * - Wire length
     - 417,495 um
     - 404,710 um
   * - Tile interval (``bench_tile_cycles``)
     - 1,789
     - 2,180

The target script on layout_5 measured an outline ratio of 1.3012, 52.10%
utilization at the start and 58.58% at the end, 4.9% SLVT, a clean
keep-out, ``axil_clk`` +11.5 ps (SS) and +1.2 ps (FF) from ``core_clk``,
59.1% cell density around the EPE unit (room for revision B), and 177.1 ps
of slack at SS on the chamfer loop's worst path (lane 0, ``loop_magnitude``
to ``loop_label``), on the hand-off SPEF.

Not checked
-----------

* Only the run named in the README (the release run) counts as signed off.
  Run layout_5_routed failed on its ``record`` check alone, because
  runs/signoff.csv still held the 8-lane figures.
* Two mutants survived in run layout_5_routed: the inverted
  ``~clear_counts_seen`` of rtl/core_status.sv and a lane reset stuck at 1
  in the feeder's clock-gate enable (rtl/chamfer_feeder.sv), which only
  keeps the gate open.
