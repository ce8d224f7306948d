Stonewall-EPE specification
===========================

Stonewall-EPE is the edge placement error engine of one beamlet of an e-beam
inspection processor. It receives the image of a tile as pixels and the
design of the same tile as trapezoids. It finds the subpixel contour in the
image, turns the trapezoids into a signed distance map that also carries the
nearest feature's label, and reads that map at every contour point. Each
point gets an edge placement error (EPE) in sixteenths of a pixel. Outliers,
broken features, bridges and a summary of each tile leave on the result
stream.

The engine is built in two revisions from the same design. Revision B adds a
label guard to the EPE unit, switched on by ``CONTROL.GUARD`` (see "EPE of a
point"). With the guard off, revision B gives the same results as revision A.
Revision A is also laid out a second time for a faster speed grade, with
``core_clk`` at 1.2 GHz. It has the same RTL, and so the same function,
registers and cycle counts.

The ports, stream formats, registers, records and resets are defined in the
interface page (doc/interface.rst). This page defines the algorithms bit for
bit, the units that carry them out, their memories and the tile schedule.
The physical plan is in doc/implementation.rst.

The reference model (``model/epe_model.py``) follows this page exactly. Where
the RTL and the model disagree, this page decides.

Algorithms
----------

P(r, c) is the pixel at row *r* and column *c*, as an unsigned 8-bit number.
All divisions round towards minus infinity (floor) unless stated.

Gradient
~~~~~~~~

For 1 <= *r* <= 30 and 1 <= *c* <= 126::

   Gx = P(r-1,c+1) + 2 P(r,c+1) + P(r+1,c+1) - P(r-1,c-1) - 2 P(r,c-1) - P(r+1,c-1)
   Gy = P(r+1,c-1) + 2 P(r+1,c) + P(r+1,c+1) - P(r-1,c-1) - 2 P(r-1,c) - P(r-1,c+1)
   M  = (|Gx| + |Gy|) >> 3

M fits in 8 bits (at most 255). On the tile border (row 0 or 31, column 0 or
127) M is 0.

The direction *D* is quantized to four values from ax = abs(Gx) and ay = abs(Gy).

.. list-table::
   :header-rows: 1

   * - Condition, first match
     - D
     - Step (dr, dc)
   * - 5 ay < 2 ax
     - 0
     - (0, 1)
   * - 5 ax < 2 ay
     - 2
     - (1, 0)
   * - (Gx < 0) = (Gy < 0)
     - 1
     - (1, 1)
   * - otherwise
     - 3
     - (-1, 1)

Non-maximum suppression and subpixel offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a pixel inside the window (4 <= *r* <= 27, 4 <= *c* <= 123) with step
(dr, dc), let a = M(r - dr, c - dc) and b = M(r + dr, c + dc). The pixel is a
contour point when M >= ``EDGE_THRESHOLD``, M > a and M >= b.

The parabola through a, M and b has its vertex at (b - a) / (2 (2M - a - b))
steps from the pixel. With den = 2M - a - b (always above 0) and
n = b - a (abs(n) <= den)::

   q = floor((16 |n| + den) / (2 den))        0 <= q <= 8
   s = q if n > 0, -q if n < 0, 0 if n = 0
   dy = s * dr,  dx = s * dc                 in sixteenths of a pixel

The point lies at row 16 *r* + dy and column 16 *c* + dx, in sixteenths.

Points are produced in raster order of their pixels.

Rasterization
~~~~~~~~~~~~~

Each trapezoid covers rows ``y0`` to ``y1``. On row *y* with t = y - y0 and
h = y1 - y0, its left and right columns are::

   xl = xl0                                                 if h = 0
   xl = xl0 + sign(xl1 - xl0) * floor((|xl1 - xl0| t + floor(h / 2)) / h)   otherwise

and likewise ``xr`` from ``xr0`` and ``xr1``. Pixels with xl <= c <= xr
(inclusive) are set inside with the trapezoid's label. Trapezoids are drawn in
arrival order, so a later one overwrites an earlier one. Every other pixel is
space, with label 0.

A seed byte holds inside (bit 7), edge (bit 6) and label (bits 5:0).

Edge marking
~~~~~~~~~~~~

After the last trapezoid, each pixel *p* is compared with those of its four
neighbours north, west, east and south that lie inside the tile. A pixel on
the tile border is therefore compared too, but never with the outside of the
tile, so the border itself never makes an edge. *p* is an edge pixel when some neighbour *q* differs from it in
inside, or both are inside with different labels. A space pixel that is an
edge takes the label of its first inside neighbour in the order north, west,
east, south. Inside pixels keep their own label.

Distance transform
~~~~~~~~~~~~~~~~~~

Distances are in chamfer units, 6 a pixel along a row or column and 8
diagonally. Each pixel carries a magnitude *m* (9 bits, 0 to 511) and a label
*l*. An edge pixel starts at m = 3 with its seed label, half a pixel, so that
a contour exactly on the design edge reads 0. Every other pixel starts at
m = 511, l = 0.

The forward pass visits rows 0 to 31, each from column 0 to 127. For each
pixel, neighbours outside the tile are left out::

   up  = smallest of m(NW) + 8, m(N) + 6, m(NE) + 8, ties in that order
   if up < m(p):        (m, l)(p) = up and its label
   if m(W) + 6 < m(p):  (m, l)(p) = (m(W) + 6, l(W))

The backward pass visits rows 31 to 0, each from column 127 to 0, in the same
way with SE, S, SW (ties in that order) and then E. A sum of 512 or more never
wins a comparison, because m(p) is at most 511, so magnitudes saturate at 511
by themselves.

The stored distance is -m for an inside pixel and m for a space pixel, as a
10-bit two's-complement number. A pixel that no seed reaches keeps m = 511
and label 0, so a point in a tile without design reads label 0 and the
largest EPE. A map word of one pixel is distance (bits
15:6) and label (bits 5:0).

EPE of a point
~~~~~~~~~~~~~~

For a point at (Y, X) in sixteenths, y0 = Y >> 4, fy = Y & 15, x0 = X >> 4
and fx = X & 15. The window holds d00 = D(y0, x0), d01 = D(y0, x0 + 1),
d10 = D(y0 + 1, x0) and d11 = D(y0 + 1, x0 + 1) with their labels. The
nearest sample is (y0 + [fy >= 8], x0 + [fx >= 8]), so a fraction of exactly 8
takes the sample at y0 + 1 or x0 + 1. Its label *L* is the point's label::

   S   = (16-fx)(16-fy) d00 + fx (16-fy) d01 + (16-fx) fy d10 + fx fy d11
   EPE = floor((S + 48) / 96)

S / 256 is the interpolated distance in chamfer units, and 16 / 6 turns it into
sixteenths of a pixel, so EPE is S / 96 rounded to the nearest, halves
upwards. EPE lies in -1,363 to 1,363 and is carried as 12 bits.

In revision B, when ``CONTROL.GUARD`` is set for the tile and any of the four
labels differs from *L*, all four distances are replaced by the nearest
sample's distance dn before the sum. The weights add up to 256, so
EPE = floor((256 dn + 48) / 96), which is dn alone in sixteenths of a pixel.
The label is *L* in either case. The tile uses the value of ``CONTROL.GUARD``
sampled at its first pixel beat, like every other setting, so a write takes
effect at the next tile.

Classification
~~~~~~~~~~~~~~

With the tile's ``CAPTURE`` *C* and ``OUTLIER`` *O*, each point gets:

* ``OUTLIER`` when abs(EPE) > O,
* ``BRIDGE`` when EPE > C (a contour in space beyond the capture range),
* ``DEEP`` when EPE < -C (a contour deep inside a feature, which is a break),
* a hit of feature *L* when abs(EPE) <= C.

The histogram bin is min(15, max(0, (EPE >> 2) + 8)).

The edge pixels of a feature are its inside edge pixels (inside = 1, edge = 1,
label *L*) in the window, rows 4 to 27 and columns 4 to 123. At the end of the
tile, for labels 0 to 63 in order, a feature with E edge pixels and H hits is
broken or missing when E >= 1 and 16 H < ``HIT_RATIO`` * E. Counts saturate at
4,095.

An aborted tile has no map. Its points are counted, nothing else.

Units
-----

The block runs ``LANES`` = 4 distance transform lanes. Its planned size is
about 55,000 cells at first synthesis and 66,000 once routed, with 16
macros. The first plan of about 50,000 did not count that every flop is a
scan flop with only an inverted output, so about a fifth of the cells are
inverters.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Unit
     - Module
     - Job
   * - Reset control
     - ``reset_control``
     - Synchronizes the three resets and crosses copies between domains.
   * - Register file
     - ``axil_registers``
     - AXI4-Lite slave on ``axil_clk``.
   * - Status
     - ``core_status``
     - Counters, sticky errors and the tile settings, on ``core_clk``.
   * - Trapezoid input
     - ``trap_input``, ``trap_fifo``
     - Skid buffer on ``mask_clk`` and the 32-word asynchronous FIFO.
   * - Rasterizer
     - ``rasterizer``, ``seed_buffer``
     - Framing of trapezoid tiles, fill, edge marking, edge-pixel counts.
   * - Distance transform
     - ``distance_transform``, ``chamfer_lane``, ``distance_buffer``
     - Forward and backward passes in ``LANES`` row lanes.
   * - Edge extractor
     - ``edge_extractor``, ``contour_queue``
     - Pixel framing, Sobel, suppression, subpixel offset, queue writes.
   * - EPE unit
     - ``epe_unit``, ``epe_interpolator``, ``epe_multiplier``
     - Window fetch, interpolation and scaling, and in revision B the label
       guard.
   * - Tile control
     - ``tile_control``
     - Slot flags, tile numbers, pairing, drop and abort.
   * - Classifier
     - ``classifier``, ``result_output``
     - Flags, hits, histogram, feature scan, records and the result stream.

Memories
~~~~~~~~

Every bank has its request (address, write data, enables) registered in front
of its pins and its read data registered after them. A read issued in cycle
*t* returns its data in cycle *t* + 3 at the unit.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Macros
     - Layout
   * - Pixel line buffer
     - ``fakeregfile_64x64``
     - Word *b* (0 to 31) holds the pixels of beat column *b* of the two
       previous rows.
   * - Gradient line buffer
     - ``fakeregfile_128x64``
     - Word *b* holds M of columns 4\ *b* - 1 to 4\ *b* + 2 of two rows, 8
       bits each. The directions of the middle row travel in flip-flops.
   * - Contour queue
     - ``fakeregfile_128x64``
     - Two 32-bit entries a word, entry 0 in bits 31:0.
   * - Trapezoid FIFO
     - ``fakeregfile_32x46``
     - Bit 45 ``tlast``, bit 44 header, bits 43:0 the beat's bits 43:0.
   * - Seed buffers
     - 4 x ``fakeram_256x64``
     - Slot *s* (0, 1), bank r mod 2, address (r >> 1) * 16 + (c >> 3), byte
       c mod 8.
   * - Distance buffers
     - 8 x ``fakeram_256x64``
     - Slot *s* (0, 1), bank (r + 2 (c >> 2)) mod 4, address
       (r >> 2) * 32 + (c >> 2), pixel c mod 4 in bits 16 (c mod 4) + 15 to
       16 (c mod 4).

The ``fakeram_256x64`` has one port and no write mask. The register files have
one write port and one read port, and the model used here honours the write
mask bit for bit. No unit reads a register file word in the cycle in which it
is written.

Every unit takes a macro's read word at the clock edge right after the
enabled edge that loaded it, and never after a later edge of that port,
enabled or not. The design therefore relies on no macro holding its read
data over a clock edge with its enable low. The project's macro models hold
it, while the kit's behavioural model of ``fakeram_256x64`` makes it
unknown, and both give the same results. The check in tests/memory_hold
replaces the read data after every such edge and shows this for every
testbench run.

Low-power variant
~~~~~~~~~~~~~~~~~

The low-power variant has revision A's function, registers, ports and
timing at the ports. Its RTL is revision A's with the changes below, kept in
low_power/rtl.patch.

* Each macro port's clock passes its own macro clock gate
  (``macro_clock_gate``, an ``ICGx8DC``). The gate opens in the cycles in
  which the port is enabled: its enable is the registered request that drives
  the port's enable pin, and its test enable is ``scan_en``, so every gate is
  open in shift.
* A port whose clock is stopped changes neither its contents nor its read
  data. This holds for any macro, and the variant needs no more than that,
  since each unit still takes a read word at the edge after its read.
* Accesses whose data reaches no point are left out, so that the gates stay
  closed in those cycles: the transform's forward writes of rows 0 to 2 and
  of the last lane's last word, its backward writes outside rows 3 to 28 and
  its own-row reads of rows 0 to 2; the line buffers' reads and writes for
  rows and column groups whose magnitudes reach no point; and the
  rasterizer's fill read of a word whose eight bytes the fill replaces.
* A read-data check (``macro_read_check``, for simulation only) beside each
  macro fails a testbench run when a word is taken without an enabled read of
  its port, after a write edge of a single-port bank, or after a disabled
  edge.
* Synthesis gives registers that share an enable a clock gate in place of
  their hold multiplexers, except in the EPE unit and the register block,
  where the label guard's ECO hangs its flops on existing clock leaves.

Contour queue entries
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Point entry
     - Marker entry
   * - 31
     - valid = 1
     - valid = 1
   * - 30
     - marker = 0
     - marker = 1
   * - 29:25
     - row
     - bits 29:28 kind, 0 start and 1 end
   * - 24:18
     - column
     - 0
   * - 17:13
     - dy, signed
     - 0
   * - 12:8
     - dx, signed
     - bit 8 on an end marker, the framing error
   * - 7:0
     - 0
     - tile number on a start marker

A marker takes a whole word, with an invalid entry 1, and an end marker
carries 0 in bits 7:0. The beat at row *r*, beat column *b* completes the
points of row *r* - 2, columns 4\ *b* - 2 to 4\ *b* + 1. Those points share one
word, in column order. Three or four of them take two words, the first two in
the first word, and hold the pixel input for a cycle.

The EPE unit drops any word other than a start marker while no tile is open.
A start marker inside an open tile ends that tile as with a framing error and
then starts the next one. The extractor never writes either, so this only
guards against a corrupted queue.

Tile schedule
-------------

A tile passes three stages, overlapped over three tiles. While the rasterizer
fills seed slot *s* with tile *n* + 1, the distance transform reads tile *n*'s
seeds and writes its distance slot, and the EPE unit reads tile *n* - 1's
distance slot for tile *n* - 1's contour points, which arrive with its pixels.

Each seed slot and each distance slot has a state (empty, filling, full), a
tile number and a ``CUT`` flag, kept by ``tile_control``. A stage waits only
on these states. The distance transform takes the older full seed slot and
an empty distance slot. The classifier frees a distance slot after the
feature scan of its tile.

The rasterizer clears its slot before filling it, both banks at once (256
cycles). It fills a trapezoid two rows at a time, an even row in bank 0 and
an odd row in bank 1, by read-modify-write of seed words (two cycles a word in
each bank). It then marks edges in one pass over the tile, one word of each
bank a cycle (about 512 cycles). The edge-pixel counts of each seed slot are kept
in the rasterizer and copied, one label a cycle, into the classifier's table
of the distance slot when the distance transform starts on that seed slot.

The distance transform runs ``LANES`` lanes on adjacent rows, each lane one
pixel a cycle, lane *k* a few columns behind lane *k* - 1. With 4 lanes a
pass is 8 rounds of 128 pixels, and the two passes take about 2,080 cycles.
Lane 0 of each round reads the row next to it from the distance bank that the
last lane of the round before wrote. In the forward pass lane *k* takes the
rows with r mod ``LANES`` = *k*. In the backward pass lane *k* takes the rows
with r mod ``LANES`` = ``LANES`` - 1 - *k*.

The transform counts time in frames of four cycles, called steps 0 to 3, and
each lane finishes one map word (four pixels) a frame. With 8 lanes a frame of
the backward pass has a fifth step, in which every lane holds. All lanes
advance together, and no lane ever stalls alone. In frame *f* of the forward
pass, lane *k* writes the word that it finished two frames earlier, word count
*f* - 2 - *k* of its rows. Let *g* be the frame count from the start of the
backward pass. Lane *k* then writes word count *g* - 2 - *k* and reads the
forward result of its row at word count *g* + 2 - *k*, two frames before it
needs the word. A word count runs over the lane's rows of the pass, 32 words a
row, from the left in the forward pass and from the right in the backward
pass. Lane 0's first word of the backward pass is the word that the last lane
finishes in the same frame, so lane 0 takes it from that lane directly
instead of from the bank. The word next to it is written in step 0 and read
in step 2 of one frame, so the order within a frame matters there.

Distance bank layout
~~~~~~~~~~~~~~~~~~~~

The map word at row *r* and word *w* (columns 4\ *w* to 4\ *w* + 3) lies in
bank (r + 2\ *w*) mod 4. The EPE unit's window covers rows *r* and *r* + 1 and,
when its near column is 3 mod 4, words *w* and *w* + 1. Those four words lie
in banks *r* + 2\ *w*, *r* + 1 + 2\ *w*, *r* + 2 + 2\ *w* and *r* + 3 + 2\ *w*
(mod 4), which are all different, so every window is one read in one cycle.
A window inside one word needs the first two of them. The EPE unit names
these banks itself on its own port of ``distance_buffer``.

The transform schedules its accesses by the row bank, r mod 4, as in the
table below, and ``distance_buffer`` moves each of its requests to bank
(r mod 4) xor 2 (w mod 2) and the read data back. The move keeps the
schedule free of conflicts, because in every step the requests of one cycle
land in four different banks:

- Forward writes, step *k* / 4. Lane *k* writes a row with r mod 4 = *k* mod
  4 at word count *f* - 2 - *k*, whose word has the parity of *f* - *k*, so its
  bank is (*k* + 2 (*f* - *k*)) mod 4 = (2\ *f* - *k*) mod 4. The four lanes of
  a step have consecutive *k* and take four different banks.
- Backward writes, step *k* / 4, and the backward reads of the own row, step
  2 + *k* / 4. Lane *k* accesses a row with r mod 4 = 3 - *k* mod 4 at word
  31 - ((*g* ± 2 - *k*) mod 32), whose parity is that of 1 + *g* - *k*, so
  its bank is (3 - *k* + 2 (1 + *g* - *k*)) mod 4 = (1 + *k* + 2\ *g*) mod 4,
  four different banks again.
- The reads of the row above (step 2, forward pass) and of the row below
  (backward pass, step 1 with 4 lanes and step 4 with 8) are alone in their
  step. The forward writes end two frames before the backward writes start,
  and the reads of the row above end before the reads of the own row start,
  so the two passes never meet in one step.

The argument needs all lanes to advance together, as above. The seed banks
and the rasterizer are not affected. The transform's unit test counts the
requests of each cycle per bank after the move and fails on two, and fails
on a read of a word that the pass has not yet written.

Accesses per bank in the worst four cycles, with 4 lanes, by row bank before
the move:

.. list-table::
   :header-rows: 1

   * - Buffer, pass
     - Accesses
   * - Seed bank, forward pass
     - 2 reads in 8 cycles (two lanes on the bank's rows)
   * - Distance bank, forward pass
     - 1 write by the lane, 1 read of the row above by lane 0 (bank 3)
   * - Distance bank, backward pass
     - 1 read and 1 write by the lane, 1 read of the row below by lane 0
       (bank 0)

With more than 4 lanes two lanes share a row bank. Row bank 0 then needs 5
steps in 4 cycles in the backward pass, and the lanes stall.

Throughput
~~~~~~~~~~

The sustained workload is tiles back to back, pixels offered at one beat a
cycle, the trapezoid stream queued ahead as far as ``s_trap_tready`` lets
it, results always taken and ``mask_clk`` at 800 MHz. In it, the mean
interval between the ends of two summaries must be at most 2,200 cycles,
which is 4,096 pixels in 2.0 us at 1.1 GHz, or 2.05 Gpixel/s. The speed
grade at 1.2 GHz keeps the same bound in cycles, so a tile takes at most
1.83 us there on average, or 2.23 Gpixel/s. With the 8-pixel overlap the
host needs between tiles, a tile adds 120 x 24 = 2,880 new image pixels, so
the host sizes its own rate from that figure.

Where the tiles keep one rate, a single interval is longer or shorter than
the mean by the difference between the two tiles' times from first beat to
summary. That time grows with a tile's points once they come faster than
the EPE unit takes them, one a cycle: the summary follows the last point,
and a full contour queue holds the pixels (below). On a sparse design that
the transform paces, a flat tile ends 1,126 cycles after its first beat, a
tile with three rows of 120 points (four in each of their beats) 1,198, and
a tile of diagonal stripes with 1,440 points (two in every beat of rows 4 to
27) 1,736. Striped tiles alternating with flat ones thus give intervals of
up to 2,699 cycles at a mean of 2,089 (``make measure``, runs ``holds`` and
``holds_stripes``). In the
testbench's workload (tiles of 300 to 1,000 seed words with their rendered
images) these times run from 1,125 to 1,220 cycles; the mean interval is
2,094.6 cycles and the longest, the testbench's figure ``tile_cycles``,
2,180.

The distance transform takes about 2,090 cycles a tile with 4 lanes, and
sets the pace of sparse tiles. The rasterizer takes

   812 + sum over the tile's trapezoids of max(8, 2 + *F*)

cycles, the last trapezoid counted as 2 + *F* without the floor. The 812
cycles clear the tile's slot (256) and mark edges (556). For each trapezoid,
*F* is two cycles for each seed word of the longer row of every row pair
that it covers, and the 2 are the empty read slot that follows it; the floor
of 8 is the edge setup. A seed word holds the eight pixels of one row at
columns 8\ *w* to 8\ *w* + 7. A rectangle that covers whole row pairs
therefore costs a cycle a seed word, and one that starts on an odd row or
has an odd number of rows costs two cycles a word on its unpaired rows.
Tiles that the rasterizer paces take on average two cycles a tile more than
the rasterizer, and one more at some bank phases of a tile's start. Tiles
therefore meet the 2,200-cycle bound when the rasterizer's sum, averaged
over them, is at most 2,197 cycles and their contour points fit the EPE
unit's time (below). The sum of a tile of more than 173 trapezoids is above
2,197 cycles, however few their words. Tiles whose mean sum is larger miss
the bound. In ``make measure``, where the tiles of a run are drawn from the
same trapezoids and their images are flat, so that every interval equals
the mean, 96 one-row lines of 16 words (1,536 seed words) take 4,078 cycles
a tile, 192 blocks of 8 rows and one word 2,734, and 192 one-row words
2,346. The testbench's dense case, 64 one-pixel lines of 32 rows (2,048 seed
words), has a rasterizer sum of 2,988 cycles, so by the formula such tiles
take 2,990 cycles a tile back to back; its figure of 3,340 cycles is a
single interval, after a sparser tile. A dense tile also holds the
trapezoid input.

The EPE unit takes one point a cycle, also when the window straddles a map
word. A tile's first points reach it about 190 cycles after its first beat,
and the classifier's scan of 64 labels follows the last point, so a tile of
*N* points keeps the EPE unit and the classifier for about *N* + 256 cycles,
and about 1,800 points a tile fit in the transform's time. The contour
queue holds 128 words. The one or two points that a beat completes take a
word, three or four take two, and a beat that needs two words holds
``s_pix_tready`` low for one cycle. The queue thus holds up to 256 points,
fewer when beats complete single points. While it is full, ``s_pix_tready``
falls until the EPE unit catches up, which delays the tile's pixels and its
summary, but not the mean interval while the total fits.

Unit interfaces
---------------

All signals are on ``core_clk`` unless stated. Pulses last one cycle.
Settings reach the units as ``tile_*`` signals from ``core_status``, sampled at
``tile_start``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - From, to
     - Signals
     - Meaning
   * - ``reset_control`` to all
     - ``core_hold``, ``core_reset``, ``core_trap_reset``, ``mask_hold``,
       ``mask_reset``, ``axil_hold``, ``axil_reset``
     - Active high, each synchronous to its domain. ``*_hold`` drops the
       domain's handshakes, and ``*_reset`` follows one edge later and clears
       the logic. ``core_trap_reset`` is the mask reset seen in the core
       domain. ``mask_hold`` and ``mask_reset`` include the core reset.
   * - ``trap_fifo`` to ``rasterizer``
     - ``fifo_valid``, ``fifo_ready``, ``fifo_word[45:0]``, ``fifo_empty``
     - FIFO words in order. ``fifo_empty`` is the read side's view.
   * - ``rasterizer`` to ``tile_control``
     - ``seed_free``, ``seed_free_slot`` (in), ``raster_begin``,
       ``raster_tile[7:0]``, ``raster_end``, ``raster_cut``,
       ``raster_discard``, ``raster_active``
     - ``raster_begin`` claims the free seed slot for ``raster_tile``.
       ``raster_end`` marks it full. ``raster_discard`` frees it after a mask
       reset. ``raster_active`` is high from reading a header until the end.
   * - ``tile_control`` to ``distance_transform``
     - ``dt_start``, ``dt_seed_slot``, ``dt_dist_slot``, ``dt_done`` (back)
     - One tile, both passes.
   * - ``epe_unit`` to ``tile_control``
     - ``lookup``, ``lookup_tile[7:0]``, ``lookup_found``, ``lookup_abort``,
       ``lookup_slot``, ``lookup_cut`` (back)
     - ``lookup`` is held until ``lookup_found`` or ``lookup_abort``.
   * - ``classifier`` to ``tile_control``
     - ``tile_release``, ``release_slot``
     - Frees a distance slot.
   * - ``tile_control`` to ``classifier``
     - ``count_copy``, ``copy_seed_slot``, ``copy_dist_slot``
     - Starts the copy of 64 edge counts.
   * - ``classifier`` to ``rasterizer``
     - ``count_read_slot``, ``count_read_label[5:0]``,
       ``count_read_value[11:0]`` (back, one cycle later)
     - Read port of the rasterizer's count tables.
   * - ``edge_extractor`` to ``contour_queue`` to ``epe_unit``
     - ``queue_write``, ``queue_word[63:0]``, ``queue_space``; ``queue_valid``,
       ``queue_read``, ``queue_data[63:0]``, ``queue_empty``
     - ``queue_space`` means at least two free words.
   * - ``core_status`` to ``epe_unit``
     - ``tile_guard`` (revision B)
     - ``CONTROL.GUARD`` of the running tile. It selects the nearest sample's
       distance for every point whose window holds more than one label.
   * - ``epe_unit`` to ``classifier``
     - ``item_valid``, ``item_ready``, ``item_kind[1:0]``, and the fields below
     - One item a tile start (kind 1), a point (kind 0) or a tile end
       (kind 2).
   * - ``core_status`` to ``edge_extractor``
     - ``drained``
     - No tile is left in the queue, the EPE unit or the classifier. A tile's
       first beat is taken only while it is high.
   * - ``edge_extractor`` to ``tile_control``
     - ``probe_tile[7:0]``, ``map_ready`` (back, registered)
     - The tile number of the waiting first beat, and whether its map is
       finished, an older map is due to be dropped, or the tile is missing.
       The first beat is taken only while ``map_ready`` is high.
   * - ``edge_extractor`` to ``core_status``
     - ``tile_start``
     - The first beat of a tile is accepted. Settings are sampled.

An item from the EPE unit carries ``item_tile[7:0]``, ``item_slot``,
``item_abort``, ``item_cut`` and ``item_framing`` on a tile start or end, and
``item_row[4:0]``, ``item_col[6:0]``, ``item_dy[4:0]``, ``item_dx[4:0]``,
``item_label[5:0]`` and ``item_epe[11:0]`` on a point.
