Stonewall-EPE interface
=======================

This page gives everything that can be seen at the ports of ``stonewall_epe``:
the signals, the stream formats, the registers, the records on the result
stream and what each reset does. It is written so that you can verify the
block from it alone. The algorithms that turn pixels and trapezoids into
results are defined in the specification (doc/specification.rst, section
"Algorithms").

Ports
-----

Every functional input is captured by a register and every functional output
comes from a register. Streams follow AXI4-Stream and the register port
follows AXI4-Lite. Resets are active low and may be asserted at any time.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 1.1 GHz (0.909 ns), or 1.2 GHz (0.833 ns) in the speed
       grade at 1.2 GHz.
   * - ``axil_clk``
     - in
     -
     - Register clock, half of ``core_clk`` (550 or 600 MHz), divided from
       ``core_clk`` outside the block.
       Its rising edges coincide with rising edges of ``core_clk`` within 20 ps.
   * - ``mask_clk``
     - in
     -
     - Trapezoid clock, at most 800 MHz, asynchronous to the other two.
       Leave at least 4 of its cycles between a header's handshake and the
       first pixel beat of the same tile (see "Trapezoid stream").
   * - ``core_rst_n``, ``axil_rst_n``, ``mask_rst_n``
     - in
     - none
     - Domain resets, active low. Hold each low for at least 4 cycles of
       every clock that it resets (see "Resets").
   * - ``s_pix_tdata[31:0]``
     - in
     - core
     - Four 8-bit pixels of one row. Byte 0 (bits 7:0) is the leftmost.
   * - ``s_pix_tuser[8:0]``
     - in
     - core
     - Bit 8 marks the first beat of a tile. Bits 7:0 carry the tile number on
       that beat and are ignored on other beats.
   * - ``s_pix_tlast``
     - in
     - core
     - Last beat of a tile (beat 1023).
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - core
     - Handshake.
   * - ``s_trap_tdata[63:0]``
     - in
     - mask
     - A header beat or a trapezoid beat (see "Trapezoid stream").
   * - ``s_trap_tlast``
     - in
     - mask
     - Last beat of a tile. A header with ``tlast`` is an empty tile.
   * - ``s_trap_tvalid``, ``s_trap_tready``
     - in, out
     - mask
     - Handshake.
   * - ``m_res_tdata[63:0]``
     - out
     - core
     - One record a beat (see "Result records").
   * - ``m_res_tlast``
     - out
     - core
     - Last beat of a tile's summary.
   * - ``m_res_tvalid``, ``m_res_tready``
     - out, in
     - core
     - Handshake.
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in/out
     - axil
     - Write address channel. There is no ``awprot``.
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in/out
     - axil
     - Write data channel.
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out/in
     - axil
     - Write response channel.
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in/out
     - axil
     - Read address channel. There is no ``arprot``.
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out/in
     - axil
     - Read data channel.
   * - ``scan_en``, ``scan_mode``
     - in
     - shift
     - Scan shift enable and scan mode. Both are 0 in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift
     - Sixteen scan chains. Chains 0 to 13 are on ``core_clk``, chain 14 on
       ``axil_clk`` and chain 15 on ``mask_clk``. In the RTL the outputs are
       tied low. The chains are stitched in the layout.

Tiles
-----

A tile is 128 columns by 32 rows of 8-bit pixels. Rows are numbered 0 to 31
from the top and columns 0 to 127 from the left. Positions below are given as
(row, column). A tile is identified by an 8-bit tile number, which both input
streams carry. Tile numbers wrap. Tile *m* is older than tile *n* when
(*n* - *m*) mod 256 lies in 1 to 127, and every other tile but *n* itself is
newer.

The engine reports contour points only in the window of rows 4 to 27 and
columns 4 to 123. Outside it, either the gradient window leaves the tile or
the distance map does not reach the largest capture range (2 pixels) plus
one pixel around the point. The host must therefore overlap neighbouring tiles
by 8 pixels in both directions to cover an image without gaps.

Pixel stream
------------

A tile is 1,024 beats in raster order: beat *k* carries row *k* / 32,
columns 4 (*k* mod 32) to 4 (*k* mod 32) + 3. The first beat has
``tuser[8]`` set and the tile number in ``tuser[7:0]``. The last beat has
``tlast`` set. Every other beat has both clear.

The engine takes the first beat of a tile from its two-entry input buffer only
after the summary of the previous tile has been queued for the result stream
and the distance map of the tile's number is finished, or is known to be
missing (see "Tile pairing"). Until then the beat waits in the buffer, and
``s_pix_tready`` falls once the buffer is full. While the first beat waits,
the port takes at most two beats. A tile's pixels therefore never stall
halfway for its map, and every tile ends a fixed time after its map, as long
as the host keeps the gap between header and first pixel beat given in
"Trapezoid stream". The settings registers are sampled at the edge that takes
the first beat, and that set is used for the whole tile.

Within a tile, a beat that completes three or four contour points holds
``s_pix_tready`` low for one cycle, since those points take two words of the
contour queue. A row of 120 points thus holds the input for 24 cycles. The
input also waits while the contour queue is full (see "Throughput" in the
specification).

Framing errors are handled as follows. Each sets ``ERRORS.PIXEL_FRAMING`` and
marks the tile's summary.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tlast`` on beat *k* < 1023
     - The tile ends there. A point at (*r*, *c*) is kept only if the beat
       holding pixel (*r* + 2, *c* + 2) was received, since that completes
       its gradient and suppression windows.
   * - Beat 1023 without ``tlast``
     - The tile ends with beat 1023. Following beats are discarded until a
       beat with ``tuser[8]`` set.
   * - ``tuser[8]`` set on beat *k* > 0
     - The current tile ends before this beat, as for an early ``tlast``, and
       this beat starts the next tile.
   * - A beat with both ``tuser[8]`` and ``tlast``
     - A one-beat tile, ended early as above.
   * - A beat without ``tuser[8]`` while no tile is open (after reset, or
       after a tile without ``tlast``)
     - The beat is discarded. Only ``ERRORS.PIXEL_FRAMING`` is set, since no
       tile is open.

Trapezoid stream
----------------

Each trapezoid tile is one header beat followed by zero or more trapezoid
beats, with ``tlast`` on the last beat. Bit 63 is set on a header and clear on
a trapezoid. A header carries the tile number in bits 7:0, and its other bits
are ignored. A trapezoid beat holds these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 43:39
     - ``y0``, first row
   * - 38:34
     - ``y1``, last row
   * - 33:27
     - ``xl0``, left column on row ``y0``
   * - 26:20
     - ``xr0``, right column on row ``y0``
   * - 19:13
     - ``xl1``, left column on row ``y1``
   * - 12:6
     - ``xr1``, right column on row ``y1``
   * - 5:0
     - ``label``, the feature's label

Bits 62:44 of a trapezoid beat are ignored. A trapezoid whose ``y1`` is
less than its ``y0`` covers nothing. Labels 0 to 63 are all valid feature
labels. Where trapezoids overlap, the later one's label is kept.

The host must complete a trapezoid tile's header at least 4 ``mask_clk``
cycles before the first pixel beat of the pixel tile with the same number is
presented. The FIFO shows a header to the core two ``mask_clk`` cycles and up
to 2.7 ns after its handshake. A first beat that comes sooner can open its
tile before the map is known, so that its pixels stall halfway for it, and
with ``mask_clk`` slower than about 118 MHz it can find the FIFO still empty
and have its tile judged missing. In steady state the trapezoid stream runs
about two tiles ahead of the pixel stream, and ``s_trap_tready`` paces it.
Trapezoid tiles may come in any order of tile number, and any number of
them may come without a pixel tile (see "Tile pairing").

Framing is checked on the core side of the trapezoid FIFO. Each error sets
``ERRORS.TRAP_FRAMING``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A trapezoid beat while no tile is open (after reset, or after
       ``tlast``)
     - The beat is discarded.
   * - A header while a tile is open
     - The open tile is closed as cut. It is still processed, with what it
       had drawn, and its summary has the ``CUT`` bit set. The header opens
       the next tile, or is an empty tile itself if it carries ``tlast``.

Tile pairing
------------

Pixel tiles and trapezoid tiles are paired by tile number. When the engine
starts to judge pixel tile *n*, it looks for the trapezoid tile *n*:

* Held trapezoid tiles are considered in arrival order.
* A finished distance map of an older tile is dropped (``ERRORS.TRAP_DROPPED``
  is set and ``DROPS`` counts it). The search goes on.
* If the map of tile *n* is finished, it is used. Of two finished maps of
  tile *n*, the one that arrived first is used.
* If tile *n* is being transformed, the engine waits. It also waits while
  tile *n* is still being rasterized or waits in a seed buffer, unless both
  distance buffers hold maps of newer tiles, finished or being made. Only
  their own pixel tiles free them, so tile *n* is then missing. An older
  tile in progress does not hold tile *n* back, because its map would only
  be dropped.
* Otherwise, if the trapezoid FIFO is empty and no tile is being rasterized,
  or if a newer tile is already held, tile *n* is missing. The pixel tile is
  then processed with the ``ABORT`` bit in its summary: points are counted,
  but no point or feature record is produced, the flagged, broken and hit
  counts are 0 and the histogram is empty. ``FRAMING`` is still reported,
  and ``CUT`` is 0.
  ``ERRORS.TILE_ABORTED`` is set and ``ABORTS`` counts it.

A trapezoid tile without a pixel tile is dropped when a pixel tile of a
newer number is judged. While no pixel tile waits for its map, the engine
also drops the finished map that arrived first whenever both maps are
finished, both seed buffers are full and the trapezoid FIFO is full, so that
``s_trap_tready`` never stays low for want of a pixel tile. Each drop sets
``ERRORS.TRAP_DROPPED`` and is counted in ``DROPS``. A trapezoid tile that
comes after newer ones is used if its map is finished or being made when its
pixel tile is judged, or if, drawn or waiting in a seed buffer, it can still
get a distance buffer; a tile still in the FIFO behind a newer one is
missing.

Result records
--------------

Each tile produces its point records, in raster order of the points, then its
feature records, in label order, then a summary of five beats. ``tlast`` is
set only on the last summary beat. Bits 63:60 give the record type and bits
59:52 the tile number. Fields marked signed are two's complement. Unused bits
are 0.

.. list-table:: Point record (type 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 51:47
     - row of the pixel that gave the point
   * - 46:40
     - column of that pixel
   * - 39:35
     - ``dy``, signed, the point's row offset in sixteenths of a pixel (-8 to 8)
   * - 34:30
     - ``dx``, signed, the column offset in sixteenths
   * - 29:24
     - label of the nearest sample
   * - 23:12
     - EPE, signed, in sixteenths of a pixel
   * - 2
     - ``DEEP``: EPE below minus the capture range (a break inside a feature)
   * - 1
     - ``BRIDGE``: EPE above the capture range (a contour in space)
   * - 0
     - ``OUTLIER``: the magnitude of the EPE is above ``OUTLIER``

A point record is sent for each point with at least one of the three flags,
when ``CONTROL.POINT_RECORDS`` is set.

.. list-table:: Feature record (type 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 51:46
     - label
   * - 45:34
     - edge pixels of the feature in the window
   * - 33:22
     - hits of the feature

A feature record is sent for each broken or missing feature (see
"Classification" in the specification) when ``CONTROL.FEATURE_RECORDS`` is
set.

.. list-table:: Summary header (type 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 51
     - ``ABORT``: no trapezoid tile of this number was found
   * - 50
     - ``FRAMING``: the pixel tile had a framing error
   * - 49
     - ``CUT``: the trapezoid tile was cut by a framing error
   * - 47:36
     - points found in the tile
   * - 35:24
     - points with at least one flag, whether or not records are enabled
   * - 23:12
     - broken or missing features, whether or not records are enabled
   * - 11:0
     - hits, summed over all labels

.. list-table:: Histogram beats (type 4), four of them after the header
   :header-rows: 1

   * - Bits
     - Field
   * - 49:48
     - beat index *k*, 0 to 3
   * - 47:0
     - bins 4\ *k* to 4\ *k* + 3, 12 bits each, bin 4\ *k* in bits 11:0

Counts saturate at 4,095. Bin *i* counts points whose EPE *e* gives
min(15, max(0, floor(*e* / 4) + 8)) = *i*, so bin 8 holds EPEs of 0 to 3
sixteenths and bins 0 and 15 collect the tails.

Registers
---------

All registers are 32 bits wide at word addresses. Byte strobes apply to the
writable fields. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45504541
     - Block identity ("EPEA"), the same in revisions A and B.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - Bit 0 ``POINT_RECORDS``, bit 1 ``FEATURE_RECORDS``, bit 2 ``GUARD``
       (see below). Bit 8 ``CLEAR_COUNTS`` is write only: writing 1 clears
       ``TILES``, ``ABORTS``, ``DROPS`` and ``FRAMING``. It reads 0.
   * - 0x008
     - ``EDGE_THRESHOLD``
     - RW
     - 16
     - Bits 7:0, the least gradient magnitude of a contour point.
   * - 0x00C
     - ``CAPTURE``
     - RW
     - 24
     - Bits 5:0, the capture range in sixteenths of a pixel. The written bits
       5:0 are taken, and a value above 32 is stored as 32.
   * - 0x010
     - ``OUTLIER``
     - RW
     - 8
     - Bits 11:0, the outlier threshold in sixteenths of a pixel.
   * - 0x014
     - ``HIT_RATIO``
     - RW
     - 8
     - Bits 4:0, the least share of hits of a feature, in sixteenths of its
       edge pixels. The written bits 4:0 are taken, and a value above 16 is
       stored as 16.
   * - 0x018
     - ``STATUS``
     - RO
     - 0x10
     - Bit 0 a pixel tile is open, bit 1 the EPE unit or classifier holds a
       tile, bit 2 the distance transform is running, bit 3 the rasterizer
       holds a tile, bit 4 the trapezoid FIFO is empty.
   * - 0x01C
     - ``ERRORS``
     - RW1C
     - 0
     - Sticky. Bit 0 ``PIXEL_FRAMING``, bit 1 ``TRAP_FRAMING``, bit 2
       ``TILE_ABORTED``, bit 3 ``TRAP_DROPPED``. Writing 1 clears a bit.
   * - 0x020
     - ``TILES``
     - RO
     - 0
     - Summaries queued, wrapping at 2\ :sup:`32`.
   * - 0x024
     - ``ABORTS``
     - RO
     - 0
     - Tiles processed with ``ABORT``.
   * - 0x028
     - ``DROPS``
     - RO
     - 0
     - Trapezoid tiles dropped.
   * - 0x02C
     - ``FRAMING``
     - RO
     - 0
     - Summaries with ``FRAMING`` or ``CUT``.
   * - 0x030
     - ``LAST_TILE``
     - RO
     - 0
     - Bits 7:0 the tile number and bits 19:8 the point count of the last
       summary.

``CONTROL.GUARD`` switches on the label guard of revision B (see "EPE of a
point" in the specification). In revision B it is read and written with byte
strobe 0 like bits 0 and 1, and resets to 0, so the reset value of
``CONTROL`` is 0x3 in both revisions. In revision A it reads 0 and ignores
writes. Writing 1 and reading it back therefore tells you which revision you
have. Like every other setting, a tile uses the value sampled at its first
pixel beat.

The low two address bits are ignored. ``SLVERR`` is returned, and reads
give 0, for word addresses above 0x030.
A write to a read-only register completes with ``OKAY`` and has no effect.

The counters, ``ERRORS``, ``STATUS`` and ``LAST_TILE`` are held in the core
clock domain. A read returns their value at the rising ``axil_clk`` edge that
accepts its address. A write to ``ERRORS`` or ``CONTROL.CLEAR_COUNTS`` acts exactly
once in the core domain, at the core edge one core cycle after the
``axil_clk`` edge that raises ``BVALID``. The two clocks' rising edges are aligned, so that edge is
always the next core edge.

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write are both presented in the same cycle
     - The read is taken first and returns the value from before the write.
   * - A write of a setting while a tile is running
     - The tile keeps the settings sampled at its first beat. The next tile
       uses the new value.
   * - An event and a clear of the same ``ERRORS`` bit in the same core
       cycle
     - The bit stays set.
   * - An event and ``CLEAR_COUNTS`` in the same core cycle
     - The counter reads 1 afterwards.
   * - ``AWVALID`` and ``WVALID`` in different cycles
     - The write waits for both. ``AWREADY`` and ``WREADY`` rise together.

Resets
------

Each reset port is synchronized into its own clock domain by two flip-flops,
for assertion and release alike, so that every effect of a reset begins at a
clock edge. Let edge 0 be the first rising edge of the domain's clock after
the reset port falls. The domain's handshake outputs are low from edge 2
until the reset ends, and its logic is cleared from edge 3. A transfer can
therefore complete up to edge 2 and still be lost. After the reset port
rises, the handshakes can rise from the fourth edge on. A reset of another
domain that reaches a port passes through two more flip-flops in the port's
clock domain first.

At power-up every flip-flop, those of the synchronizers included, starts in an
unknown state. If you hold a reset port low from power-up, edge 0 is the first
rising edge of the domain's clock. The synchronizer's second stage is set at
edge 1 whatever its start, so the handshake outputs are low from edge 2 until
the reset ends, as after any other assertion. Before edge 2 they can be high
without a request, and the master must ignore every handshake up to edge 2.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Reset port held low
     - Low from
     - Handshakes to ignore
   * - ``s_pix_tready``, ``m_res_tvalid``
     - ``core_rst_n``
     - edge 2 of ``core_clk``
     - edges 0 to 2
   * - ``s_trap_tready``
     - ``mask_rst_n``
     - edge 2 of ``mask_clk``
     - edges 0 to 2
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - ``axil_rst_n``
     - edge 2 of ``axil_clk``
     - edges 0 to 2

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``core_rst_n``
     - All core state clears and every tile in flight is dropped without a
       summary. ``s_pix_tready`` and ``m_res_tvalid`` are low. The trapezoid
       FIFO is emptied on both sides and ``s_trap_tready`` stays low until
       both sides are out of reset. After release, the engine waits for a
       pixel beat with ``tuser[8]`` and a trapezoid header. Registers keep
       their values, and the counters and ``ERRORS`` clear.
   * - ``mask_rst_n``
     - The trapezoid input clears and ``s_trap_tready`` is low. The core side
       empties the FIFO and drops the tile that the rasterizer holds. Tiles
       that the rasterizer has finished are kept, in a seed buffer, in the
       transform or as a map. Pixel tiles whose trapezoid tile was lost are
       processed with ``ABORT``.
   * - ``axil_rst_n``
     - The settings return to their reset values. The counters, ``ERRORS``
       and ``LAST_TILE`` are core state and keep theirs. Every AXI4-Lite
       ready and valid is low. A running tile keeps the settings it sampled. The
       next tile samples the reset values. In revision B this means that
       ``CONTROL.GUARD`` reads 0, a running tile keeps its guard setting and
       the next tile runs without the guard.
