Trial placement
===============

This run took the first complete RTL through synthesis, floorplan and global
placement with ``make place place-picture``, on 8 threads. It found one fault
in the scan stitching, which was fixed and run again. Timing figures rest on
the typical-only macro views (with their 10% derate) and on ideal clocks, so
they are estimates.

What ran
--------

Synthesis read the 36 files of the design list with ``LANES`` = 4 at the slow
corner. The layout then ran the floorplan with pins, scan swap, macros, taps
and power grid, and global placement with scan stitching. The placed DEF went
to the floorplan check and to sign-off's early run.

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros included
     - 56,586
   * - Logic cells (no buffers, no ties)
     - 56,487
   * - Registers
     - 15,344
   * - Clock gates
     - 12
   * - Standard-cell area
     - 8,567.5 um2
   * - SLVT share of cells
     - 0.4%
   * - LVT share of cells
     - 6.8%

The layout swapped 15,300 flops for scan flops and left the 44 synchronizer
flops plain. The 16 chains hold 1,074 or 1,075 flops each on ``core_clk``,
84 on ``axil_clk`` and 173 on ``mask_clk``. The placed DEF has 65,548
components, taps and end caps included.

.. list-table:: Floorplan and placement
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 211.41 x 162.27 um, ratio 1.303
   * - Utilization at the start of the layout
     - 52.2% (17,892 of 34,306 um2)
   * - Final overflow of global placement
     - 0.0995
   * - Floorplan check
     - all 31 checks passed

Synthesis took 35 s of CPU, the floorplan steps 25 s and the placement steps
45 s. The whole of ``make place place-picture`` took 1 min 53 s from
synthesis on, and 1 min 25 s from the floorplan on.

The picture is ``doc/images/placed.png``. It shows placement density, since a
single cell is smaller than a pixel at that size.

Scan outputs on a constant net
------------------------------

The first run ended global placement with a worst setup slack of -586 ps at
the slow corner. The worst path in the layout's report was::

    u_extractor.direction_line[8][5]$_DFFE_PP_/QN (SDFHx1)     80.43    80.43
    scan_out_inverter_0/Y (INVx1)   fanout 56  129 fF  2040 ps  764.36   844.79
    u_extractor.u_writer.queue_word[62]$_DFF_P_/D (SDFHx1)      299.79  1144.58
                                                      slack   -541.38

In the netlist the tie cell that holds ``scan_out[0]`` low also feeds 55
constant inputs of the design. The stitching script moved every pin of the
port's net onto the end of chain 0, so those inputs took the scan data and
the chain's last flop drove 56 loads. That changes the function, not only the
timing.

A first fix moved only the port. It left the port on the last flop's own
functional net in the even chains (-41.2 ps). The script now gives each chain
an end cell of its own, an inverter after an odd number of flops and a buffer
after an even one, so that ``scan_out`` follows ``scan_in``. It removes the
tie and buffer that drove the port only where they drive nothing else. The
floorplan check now also fails when a scan output's net drives anything but
the port, and it failed on the first run's DEF with 55 extra pins on chain 0.

.. list-table:: Global placement, slow-corner setup and fast-corner hold
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - Scan outputs on the constant net
     - -586.3
     - -26,111.2
     - -9.3
   * - Port on the last flop's own net
     - -41.2
     - -159.9
     - -8.3
   * - End cell on each chain
     - 27.3
     - 0.0
     - -8.3

In the last run the worst setup path lies in the interpolator, from
``u_epe.u_interpolator.scaled_q[1]`` to ``u_epe.u_interpolator.epe[11]``
through 23 cells, with 810 ps of arrival against 837 ps required. No repair
has run at this stage and the clocks are ideal, so the clock tree, hold
repair and routing will move these figures. Hold is repaired after the clock
tree.

Early sign-off
--------------

Sign-off's early run on the last run's DEF, with both modes
(``constraints/func.sdc`` and ``constraints/shift.sdc``), first failed its
``sdc`` check only because the sign-off configuration gave no port driver,
no load, no budget for the scan ports and none for the functional ports in
shift mode. With these entries added to a trial copy of the configuration it
ended in SIGNOFF PARTIAL, with lock, taps, exceptions, constrained and sdc
passed (22 of 22 sdc items, 5 minutes)::

    [[timing.port]]  name = "scan_*", input_ns = [0.0, 0.300], output_ns = [0.0, 0.300]
    [[timing.port]]  name = "*", modes = ["shift"], input_ns = [0.0, 0.300], output_ns = [0.0, 0.300]
    [[timing.port]]  name = "*", driver = "BUFx4_ASAP7_75t_R", load_ff = 5

Not run or not passed
---------------------

* Routing, clock tree and hold repair were not run, so there is no DRC count
  and no routed congestion figure.
* The equivalence check of the netlist with the RTL reached no verdict (no
  answer, which counts as a failure) in two settings. With registers paired
  by name it stopped at unmatched registers after 2 minutes. Compared from
  the three resets on, it ran out of its 900 s budget with the points
  undecided. Both runs compared the synthesized netlist, so the layout is
  not the cause. The job is not settled.
* The floorplan check does not look for overlapping macros or for cells in
  the bank channels beyond their density, and no macro halo or channel
  blockage is set yet.
