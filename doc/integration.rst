Integration notes
=================

These notes are for the chip team that places one Stonewall-EPE per beamlet.
The block is one flat level, ``stonewall_epe``, with 16 SRAM macros inside.
Its ports, registers and stream formats are in doc/interface.rst.

Clocks
------

Deliver ``core_clk`` at 1.1 GHz and ``axil_clk`` at 550 MHz, divided from
``core_clk`` outside the block. The two rising edges must reach the block's
pins aligned within 20 ps, because paths between the two domains are timed as
synchronous paths of one core period and the block's constraints carry exactly
20 ps of extra uncertainty between them. ``mask_clk`` (800 MHz) may have any
phase and frequency up to 800 MHz, since it crosses only through the
trapezoid FIFO.

In scan shift mode all three clock ports carry the 100 MHz shift clock.

Resets
------

The three resets are active low and asynchronous at the port. Hold each low
for at least 4 cycles of every clock that it resets: ``core_rst_n`` also
resets the trapezoid FIFO's ``mask_clk`` side, and ``mask_rst_n`` also empties
its ``core_clk`` side. The clocks must run while a reset is applied, because
the block synchronizes assertion as well as release.

Host contract
-------------

* Send a trapezoid tile's header before the first pixel beat of the pixel tile
  with the same number. In steady state the trapezoid stream runs about two
  tiles ahead and ``s_trap_tready`` paces it.
* Overlap neighbouring tiles by 8 pixels in both directions. Points come only
  from rows 4 to 27 and columns 4 to 123 of a tile, so an image is covered
  without gaps only with that overlap. A tile then adds 2,880 new image pixels,
  and the host sizes its own pixel rate from that figure.
* Keep the capture range at or below 2 pixels (``CAPTURE`` clamps it to 32
  sixteenths).

Port timing
-----------

The block's constraints assume these conditions outside it. Budgets count
from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
   * - ``s_pix_*``
     - ``core_clk``
     - 320 ps in and out
   * - ``s_trap_*``
     - ``mask_clk``
     - 560 ps in and out
   * - ``m_res_*``
     - ``core_clk``
     - 450 ps in and out
   * - ``s_axil_*``
     - ``axil_clk``
     - 1,000 ps in and out

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output
to see 5 fF. Every functional input is captured by a register and every
functional output comes from a register, so no path runs from one port to
another.

Power
-----

The block's supply pins are its M9 straps. M8 and M9 carry the chip's power,
and signals stay on M1 to M7. The grid is designed to keep the static IR drop
within 3% per rail with each rail fed at points 50 um apart in both directions
on the M9 straps, which stand for the chip's bump array. The README says
whether a run has measured it yet. A chip whose own grid drops
more must share the 3% between the levels, because their drops add.

Scan
----

Sixteen chains, each within one clock domain: chains 0 to 13 on
``core_clk``, chain 14 on ``axil_clk`` and chain 15 on ``mask_clk``. The pins
of chains 14 and 15 are on the north edge and the others on the south edge.
The kit's scan flip-flop has only an inverted output, so the flops of a chain
alternate in polarity. Each chain ends in an inverter or a buffer chosen so
that ``scan_out`` follows ``scan_in`` without inversion. Chains 0 to 13 hold
1,074 or 1,075 flops, chain 14 holds 84 and chain 15 holds 173, by the scan
shift simulation of the trial placement.
