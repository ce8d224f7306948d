Stonewall-EPE implementation
============================

Floorplan size
--------------

The block is a rectangle 1.3 times as wide as it is tall. Its core is sized
so that the synthesized standard cells and the 16 macros fill 52% of it.
Scan flops, taps and the buffers of timing repair come later and add to that
figure. The layout computes the size from the synthesized netlist at every
run (``CORE_UTILIZATION`` and ``CORE_ASPECT_RATIO`` in ``flow/config.mk``),
so you need not change anything when the RTL grows. The floorplan check
(``scripts/check_floorplan.tcl``) recomputes the share from the netlist and
the placed DEF and fails outside 51 to 53%.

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
