Stonewall-EPE implementation
============================

Floorplan size
--------------

The block is a rectangle 1.3 times as wide as it is tall. Its core was
sized so that the synthesized standard cells and the 16 macros fill 52% of
it, which gave release 1.0's die of 215.945 x 167.034 um with a 2 um margin.
Scan flops, taps and the buffers of timing repair come later and add to that
figure. The die, the core and every pin are now held at release 1.0's
(``DIE_AREA``, ``CORE_AREA`` and ``FOOTPRINT_TCL`` in ``flow/config.mk``,
with the pin places in ``flow/grade_1200/pin_places.tcl``), so that a change
of the RTL keeps the block's place on the chip. The floorplan check
(``scripts/check_floorplan.tcl``) recomputes the share from the netlist and
the placed DEF and fails outside 51 to 53%, so a design that grows past that
band needs a new outline.

.. list-table:: Area at the start of the layout, trial placement run
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - 12 x ``fakeram_256x64``
     - 16.72 x 42.0
     - 8,426.9
   * - 2 x ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 561.8
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 102.1
   * - Standard cells of the synthesized netlist
     -
     - 8,567.5
   * - Total
     -
     - 17,892.4

The core area is 17,892.4 / 0.52 = 34,408 um2. Its width is the square root
of 1.3 times that area, 211.5 um, and its height 211.5 / 1.3 = 162.7 um. The
floorplan snaps the core to the row height (0.27 um) and the site width
(0.054 um), which gave 211.41 x 162.27 um (34,306 um2, ratio 1.303, 52.2%).
A margin of 2 um between core and die holds the pins.

The north and south bands are one bank tall (42.0 um). A facing pair of
banks is 2 x 16.72 + 14.0 = 47.44 um wide, so three pairs take 142.3 um and
start (211.4 - 142.3) / 2 = 34.6 um from the west core edge, in both bands.
The south pairs therefore begin well east of the 15 um monitor keep-out. The
centre band is 162.3 - 2 x 42.0 = 78.3 um tall, enough for the two line
buffers stacked on the west edge with a 4 um gap (28.0 + 4.0 + 33.6 = 65.6 um).

Power grid
----------

The grid runs from follow-pin rails on M1 and M2 to straps on M5, M6 and M7
over the cells and on M8 and M9 over the whole core. Its M9 straps are the
block's supply pins. Each layer carries VDD and VSS straps side by side in
every pitch.

.. list-table:: Straps of each rail
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (follow-pin)
   * - M5
     - vertical
     - 0.12
     - 2.16, and 1.08 over the macros
   * - M6
     - horizontal
     - 0.288
     - 4.32
   * - M7
     - vertical
     - 0.544
     - 5.4
   * - M8
     - horizontal
     - 1.6
     - 5.6
   * - M9
     - vertical
     - 1.6
     - 5.6

Two parts make up the drop: the spread of each bump's current on M8 and M9,
and the crowding of each macro's current into the grid. Sign-off gives M8
and M9 the sheet resistance of M7, 0.40 ohm/sq, so a rail whose straps cover
1.6 / 5.6 = 29% of a layer has about 1.4 ohm/sq in each direction. In run
ir_2 the block draws 123 mW, or 3.4 W/mm2 over the core, so each bump of a
50 um array feeds about 12 mA. The macros draw 88.6 mW of that by their
typical-only views, and the FIFO and the line buffers reach 20 to 50 W/mm2.
Their current enters the grid through their M4 pins, so the macro grid has
twice the M5 straps of the cells, and the M7 straps stand every 5.4 um to
keep the M6 path from a macro to the nearest M7 strap short.

The M7 straps at 5.4 um leave 14% less of M7 for signals than at 10.8 um.
The global route of run ir_2 had no overflow and used 12% of what remained
on M7. The chip's feed, and the drop that it gives, are in the integration
notes.

Scan chains
-----------

Flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement (``flow/scan_swap.tcl`` and
``flow/scan_stitch.tcl``). Each chain stays in one clock domain: fourteen
``core_clk`` chains of 1,072 or 1,073 flops, one ``axil_clk`` chain of 84 and
one ``mask_clk`` chain of 173 in run layout2, whose pins are on the north
edge next to their flops. No chain ends on the first stage of a synchronizer. Where one net
still drives many scan enables after stitching, a buffer is added at the
centre of each group of enables, so ``scan_en`` reaches the flops as a tree.
``make scan-shift`` shifts a pattern through every chain of the placed
netlist.

Clock trees
-----------

``core_clk`` and ``axil_clk`` enter on the south and north edges, and each
clock gets a tree of its own from the tree builder, with BUFx4 to BUFx12
buffers, a BUFx24 root, a slew aim of 60 ps and a skew bound of 30 ps
(``flow/cts.mk``). Clock wires are priced on M5, where the trunks run
(``flow/cts.tcl``).

The macros' clock pins are taken off their nets before the tree is built.
Afterwards each one is driven by its own copy of the leaf buffer of its
request register, placed beside it (``flow/post_cts.tcl``). The bank and its
registers therefore see one arrival, and the 25 fF pin does not slow the
edges of the register leaf.

Paths between ``axil_clk`` and ``core_clk`` are timed as synchronous, so the
small ``axil_clk`` tree is delayed at its root by a chain of BUFx4 buffers
until it reaches the insertion delay of ``core_clk``. The chain aims 20 ps
short of the placement estimate, because extracted wires make the core tree
about 25 ps faster while the chain does not change. After the tree the
constraints are read again, so that port budgets follow the propagated
clocks, and timing is repaired at the slow and fast corners with margins of
15 ps for setup and 20 ps for hold (``flow/cts.mk``).

.. list-table:: Clock trees of the routed layout, extracted, run layout2
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion, slow and fast (ps)
     - Skew, slow and fast (ps)
   * - ``core_clk``
     - 15,040
     - 349.9 and 190.8
     - 23.3 and 14.2
   * - ``axil_clk``
     - 86
     - 353.4 and 184.6
     - 1.9 and 0.8
   * - ``mask_clk``
     - 193
     - 142.5 and 75.4
     - 2.4 and 3.0

``make targets-check`` measures these figures on the routed DEF and the
extracted parasitics of the views. It requires ``axil_clk`` to lie within
30 ps of ``core_clk``, the port skew that the block allows.

Speed grade at 1.2 GHz
----------------------

The speed grade is built by ``make grade-1200`` into build/synth_1200 and
build/flow_1200. It runs the same flow scripts as revision A with the
settings in flow/grade_1200. Synthesis and every timing step read the
constraints with ``CORE_CLK_PERIOD`` at 833 ps (``flow/grade_1200/period.mk``).
The core and register clocks, the reset and crossing bounds and the
interpolator's layout bound follow it (``constraints/periods.sdc``). The die,
core and pins are revision A's, although the synthesized area is 0.5% larger
at 833 ps.

The macros, the power grid, the clock tree settings and the repair margins
(15 ps setup, 20 ps hold) are those of revision A. ``make
targets-check-1200`` measures revision A's targets on the speed grade and
compares its die, pins and M8 and M9 straps with revision A's final DEF.
