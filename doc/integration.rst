Integration notes
=================

These notes are for the chip team that places one Stonewall-EPE per beamlet.
The block is one flat level, ``stonewall_epe``, with 16 SRAM macros inside.
Its ports, registers and stream formats are in doc/interface.rst.

Revisions
---------

The block comes in two revisions with the same ports, outline, pins, macros,
power grid and clock tree, so either drops into the same place:

* Revision A is the block as designed. ``CONTROL.GUARD`` (bit 2 at 0x004)
  reads 0 and ignores writes.
* Revision B adds the label guard: with ``CONTROL.GUARD`` set, a point whose
  window mixes labels takes the nearest sample's distance instead of the
  interpolated one (specification, "EPE of a point"). ``GUARD`` resets to 0,
  so revision B behaves exactly as revision A until software sets it. It is
  sampled at each tile's first beat like every other setting.

Take revision B unless your metrology recipe has been approved only for
revision A. Software can tell the two apart by writing 1 to ``GUARD`` and
reading it back. ``ID`` is the same in both.

Revision B was made as an ECO on revision A's routed layout: two flip-flops
and 143 other cells were added, seven gates that fed only the old read data
and a buffer that fed one of them were removed, and no cell of revision A
moved (run layout2). Each
revision has its own sign-off run and its own hand-off views, which
``make views`` (revision A) and ``make views-eco`` (revision B) write into
build/views/revision_a and build/views/revision_b: GDS, LEF abstract, Liberty
at the slow, typical and fast corners, netlist, SPEF at each corner and the
functional SDC. Use the views of the revision that you place; the timing
models differ slightly.

Speed grade at 1.2 GHz
----------------------

Revision A also comes in a faster speed grade, laid out again for
``core_clk`` at 1.2 GHz and ``axil_clk`` at 600 MHz. Its RTL is revision A's
(frozen at commit dab8f7b), so its function, registers, cycle counts and
``ID`` are those of revision A, and a tile takes as many core cycles as
there, so tiles that meet the 2,200-cycle bound (specification,
"Throughput") take at most 1.83 us a tile on average at 1.2 GHz. ``mask_clk``, the scan shift clock, the port
budgets in picoseconds, the drivers and loads, and the resets are the same
as at 1.1 GHz.

The speed grade has revision A's die (215.95 x 167.03 um), every signal pin
in the same place and order, the same M8 and M9 straps and the same bump
array, so it takes the same place on your chip as either revision. The
macros stand where they stand in revision A. The standard cells were
synthesized for 833 ps and placed anew, so its netlist, scan chain contents
and timing models are its own. ``make grade-1200-views`` writes its GDS, LEF
abstract, Liberty at the slow, typical and fast corners, netlist, SPEF at
each corner and functional SDC into build/views/speed_1200.

Low-power variant at 1.1 GHz
----------------------------

Revision A also comes as a low-power variant at 1.1 GHz. Its function,
registers, cycle counts, ``ID``, ports and port timing are revision A's,
and so are its die, every signal pin's place and order, its M8 and M9 straps
and its bump array, so it takes the same place on your chip. Each macro
port's clock passes its own clock gate, which opens only in the cycles in
which that port is enabled; accesses whose data reach no point are left
out, and synthesis gates the clocks of registers that share an enable. On
the sign-off workload it takes 66.2 mW against revision A's 119.8 mW
(run lp_record, estimates on the macros' typical-only views). Its netlist,
scan chain contents, clock tree and timing models are its own, so take its
views, which ``make low-power-views`` writes into build/views/low_power:
GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist,
SPEF at each corner and functional SDC. It has no label guard; the guard
can go on later as an ECO, as on revision A.

Every unit of the block takes a macro's read word at the clock edge right
after the read, so the block relies on no macro holding its read data over
a clock edge with its enable low, and on nothing but a stopped clock leaving
a port's contents and read data as they are. A memory that replaces these
macros needs to give no more than that.

Compact derivative for the next chip spin
-----------------------------------------

The compact derivative has the low-power variant's function, registers,
cycle counts, ``ID``, ports and port timing, in a die of its own for the
next spin of the chip: 212.040 x 164.031 um (34,781 um2), sized from its
cells by revision A's rule (52% at the start, core 1.3 times as wide as
tall, 2 um margin) in release 1.3 and held since. Its edges carry the same interfaces as revision A's
(pixels west, trapezoids and the register port north, results east,
``core_clk`` and ``core_rst_n`` south through the middle bank channel), but
every bus now lies in bit order along its edge, on the free stretch beside
the macros. compact/pin_table.txt is the pin table in order, written from
the port list, and the LEF abstract holds the places. The bump array (50 um
a rail, centred on the die) is generated for this die and stands in
signoff/stonewall_epe_compact.toml. ``make compact-views`` writes its GDS,
LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF
at each corner, functional SDC, the spare list and the list of inverted
registers into build/views/compact.

Spare cells (934 with their ties, 1.9% of the cells) are placed for a later
change in the metal layers alone. Islands about 25 um apart each hold
two-input NAND and NOR gates, inverters, buffers of two strengths, AOI22,
OAI22, XOR2, AO22 with an inverter as a multiplexer and one scan flop. One
cluster between the EPE unit's window register and the interpolator's first
stage holds twice revision B's added cells by type, each one drive step
above revision B's and at its threshold voltage, and four ``core_clk``
flops; two ``axil_clk`` flops stand beside the control register. Their
inputs are tied and their outputs open. The spare flops are scan flops on
clock leaves and in the scan chains, so a test pattern must load them too.
For a metal-only change, take the nearest spares of each type from the
spare list (name, type, place, clock leaf, scan chain), cut their input
ties and wire them in on the upper layers; ``make compact-spare-assignment``
shows the label guard done that way (compact/label_guard_spares.txt).

No register is stored inverted: the trial that would have stored 173 of
them inverted failed the proofs, so compact/inverted_registers.txt is
empty. If a later list is not empty, a listed register holds the complement
of its value (its reset and scan values too), test patterns must load and
expect the complement, and any ECO synthesis must apply the same list.

Every functional input is captured within 20 um of its pin: the register
port's and the pixel port's handshake state registers stand in small
regions at their handshake pins, and each input's nearest capture register
is drawn towards its pin after global placement.

The derivative misses its die goal of 34,300 um2 by 1.4% (listed as
pending). It is part of release 1.4 (tag ``v1.4``) with that miss; its
figures come from its sign-off with ``--record`` in run layout2 (commit
27423ae: setup +36.7 ps at SS, hold +11.8 ps at FF, 66.9 mW), which run
release_9, release 1.4's, repeated with the same layout. Its macro clock
pins arrive up to 28.5 ps after their request registers at SS (a distance
bank, ``make compact-clock-report`` on layout2's build); a chip-level
timing run should read them from its Liberty views and not assume the
macros clocked with their registers.

Revision B of the compact derivative adds the label guard
(``CONTROL.GUARD``, as in revision B) to the derivative in the metal and
via layers alone: its base layers, V5 to M9, pins, outline, bump array and
clock tree are the derivative's, so a chip whose base masks came from
release 1.4's derivative takes it with new masks for M1 to M5 and V1 to V4 only
(build/views/compact_eco/stonewall_epe_masks.txt lists them, from the two
GDS files layer by layer). It uses 120 spare cells (101 of the guard's 102 gates in the guard
cluster and its inverter of label bit 0 in island 17, one ``axil_clk`` and
one ``core_clk`` spare flop as the guard bit and its tile-start copy, and
gates of islands 16, 17 and 41), takes no cell out of function, and
reroutes only the nets that it touches. Its timing, limits and ports are
the derivative's. On the derivative's layout of run layout2 it meets setup
at SS by 2.4 ps and hold at FF by 11.8 ps (run ceco2, commit 9cdd106). ``make compact-eco-views`` writes its GDS, LEF
abstract, Liberty at the slow, typical and fast corners, netlist, SPEF at
each corner, functional SDC, the spare list with the used spares marked
and the list of changed masks into build/views/compact_eco. The spare
flops that it uses were already in their chains, so the chains keep their
lengths and order; the two flops now hold the guard bits.

A later change in metal alone can still use the spares that the list marks
free: 736 of 856, among them 170 of the guard cluster's 274 gates
(including all its AND3, AO332, OA211, OR3 and NOR2 spares, 40 AO21 and
14 BUFx3), three of its four ``core_clk`` flops, and the islands, 45 of
which are untouched. Seven spares of the guard cluster and the
``axil_clk`` flop beside the control register are left free because the
router can't reach their pins under the derivative's wiring or leaves
violations on them (compact_eco/registers.txt names them); avoid them
too. The worst path through the guard, from label bit 1, keeps 2.4 ps of
setup at SS, so a later change on the label bits' paths has little room.

Which build to take:

.. list-table::
   :header-rows: 1

   * - Your chip runs ``core_clk`` at
     - Take
     - Views
   * - 1.1 GHz, with the label guard
     - Revision B
     - build/views/revision_b
   * - 1.1 GHz, without the label guard
     - Revision A
     - build/views/revision_a
   * - 1.1 GHz, without the label guard, at the least power
     - The low-power variant (revision A's function)
     - build/views/low_power
   * - 1.2 GHz
     - The speed grade (revision A's function)
     - build/views/speed_1200
   * - 1.1 GHz, the next chip spin, in its own smaller die
     - The compact derivative (the low-power variant's function)
     - build/views/compact
   * - 1.1 GHz, the next chip spin, with the label guard, on the
       derivative's base masks
     - Revision B of the compact derivative
     - build/views/compact_eco

Release 1.4 (tag ``v1.4``, commit 66ec225, run release_9) holds every
build above, from the RTL of commit 649bddb. That commit mends four faults
of tile pairing in release 1.3 (tag ``v1.3``, run release_7), whose builds
should not be taken: a pixel tile whose trapezoid tile came after two newer
ones, or six trapezoid tiles that no pixel tile asks for, can stop the
engine for good, the second of two maps of one tile number can be used
first, and an aborted tile can report ``CUT``. Release 1.4's layouts are
those of run layout2 (commit 27423ae) in the same outlines, with the same
pins, straps and bumps; the speed grade's is run grade1's (commit b6c7b9a),
placed at a lower density, and the derivative's revision B is run ceco2's
(commit 9cdd106). Revision A, the speed grade and the low-power variant
are SIGNOFF PASS; revision B is SIGNOFF OPEN with one equiv register under
a ``tool:`` row, and the derivative and its revision B SIGNOFF OPEN with
their die goal pending (runs/release.rst, runs/tile_pairing.rst).

The speed grade has no label guard. Its scan chains have the lengths of
revision A's (1,072 or 1,073 flops on chains 0 to 13, 84 on chain 14, 173
on chain 15, run grade_1200), but they link other flops, so generate its
test patterns from its own netlist.

Pins
----

The pin table is the LEF abstract of each build (``stonewall_epe.lef`` in
its views folder). Each bus lies in one region of its edge, but its bits are
not in bit order along the edge, because the pin placer chose each pin's
track inside that region (the compact derivative has them in order). For example, ``m_res_tdata[12]`` to ``[19]`` lie
on the right edge between y = 120.4 and 123.3 um in mixed order. Take each
pin's place from the LEF, not from its bit index. Release 1.0's outline
keeps this order, and the speed grade and the low-power variant keep it
with that outline. A later outline will put the bits of each bus in order.

Clocks
------

Deliver ``core_clk`` at 1.1 GHz and ``axil_clk`` at 550 MHz (1.2 GHz and
600 MHz for the speed grade), ``axil_clk`` divided from ``core_clk``
outside the block. The two rising edges must reach the block's
pins aligned within 20 ps, because paths between the two domains are timed as
synchronous paths of one core period and the block's constraints carry exactly
20 ps of extra uncertainty between them. ``mask_clk`` (800 MHz) may have any
phase and frequency up to 800 MHz, since it crosses only through the
trapezoid FIFO. The FIFO shows a header to the core two ``mask_clk`` cycles
and up to 2.7 ns after its handshake, so leave at least 4 ``mask_clk``
cycles between a header's handshake and the first pixel beat of its tile at
every frequency. With less, a tile can open before its map is known and its
pixels stall halfway, and with ``mask_clk`` slower than about 118 MHz the
tile can be judged missing.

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

* Send a trapezoid tile's header at least 4 ``mask_clk`` cycles before the
  first pixel beat of the pixel tile with the same number. In steady state
  the trapezoid stream runs about two tiles ahead and ``s_trap_tready`` paces
  it.
* Trapezoid tiles may come in any order of tile number, and any number of
  them without a pixel tile. A pixel tile whose trapezoid tile came after
  newer ones gets its map if that map is finished or being made when the
  pixel tile is judged, or if, drawn or waiting in a seed buffer, it can
  still get a distance buffer; if it is still in the FIFO behind a newer
  one, the pixel tile is processed with ``ABORT``, as it is otherwise.
  A tile that no pixel tile asked for is dropped and counted in ``DROPS``
  when a newer pixel tile is judged. While no pixel tile waits for its map
  and the engine's maps, seed buffers and FIFO are all full, the finished
  map that arrived first is dropped and counted, whether or not its pixel
  tile comes later; that pixel tile is then processed with ``ABORT``. So ``s_trap_tready`` never stays low for want
  of a pixel tile.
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

The block's supply pins are its M9 straps, 1.6 um wide at a pitch of 5.6 um
for each rail, with VDD and VSS alternating. M8 and M9 carry the chip's
power, and signals stay on M1 to M7. The block keeps its static IR drop
within 3% of the supply on each rail when your chip feeds it as follows:

* Each rail has its own bump array with a pitch of 50 um in both directions
  over the whole block.
* The VSS array sits 25 um off the VDD array in both directions.
* Each bump pad is at least 16 um square and joins every M9 strap of its
  own rail beneath it.

The drop was measured by sign-off's power and ir checks with the arrays
below, counted from the die's lower-left corner (die 215.95 x 167.03 um),
for both revisions. With a smaller pad, or with a bump pitch above 50 um,
the drop will be higher than these figures. An earlier 8-lane layout was
also measured with the two arrays swapped, and its drop moved by less than
0.2 points (runs/ir_drop.rst).

.. list-table:: Static drop at the workload's power, typical corner, run layout2 (estimates)
   :header-rows: 1

   * - VDD bumps (um)
     - VSS bumps (um)
     - Revision A
     - Revision B
   * - x = 7.97 + 50 i (i = 0 to 4), y = 33.52 + 50 j (j = 0 to 2)
     - x = 32.97 + 50 i (i = 0 to 3), y = 8.52 + 50 j (j = 0 to 3)
     - 1.55% (10.9 mV) VDD, 1.46% (10.2 mV) VSS
     - 1.55% (10.9 mV) VDD, 1.46% (10.2 mV) VSS

The worst point is at the trapezoid FIFO or at the pixel line buffer on the
west edge, whose power comes from typical-only SRAM views, so the figures
are estimates. Your chip's own grid adds its drop to the block's, so the two
levels together must stay within the 3%. For another alignment or pad size,
``scripts/bump_sources.py`` writes the feed points from the final DEF
(``--shift``, ``--pad``) for the sign-off configuration.

Scan
----

Sixteen chains, each within one clock domain: chains 0 to 13 on
``core_clk``, chain 14 on ``axil_clk`` and chain 15 on ``mask_clk``. The pins
of chains 14 and 15 are on the north edge and the others on the south edge.
The kit's scan flip-flop has only an inverted output, so the flops of a chain
alternate in polarity. In revision A each chain ends in an inverter or a
buffer chosen so that ``scan_out`` follows ``scan_in`` without inversion.
Chains 0 to 13 hold 1,072 or 1,073 flops, chain 14 holds 84 and chain 15
holds 173. Revision B inserts its two new flops into chain 8 (1,074 flops)
and chain 14 (85 flops), whose ``scan_out`` is then the inverse of the
shifted bit, so the tester's patterns differ for those two chains. These
figures come from the scan shift simulation of run layout2.
