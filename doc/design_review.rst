Design review
=============

The plan was reviewed against the requirements before design work began, and
a second set of cases was worked through the plan afterwards. Rows T1 to T7
come from the review of the skewed distance bank layout that made every EPE
window one read, again worked from the requirements and the specification
alone. Rows L1 to L5 come from the review of the low-power variant's plan;
their runs are on the variant (runs/low_power.rst). Rows C1 to C5 come from
the review of the compact derivative's plan; their runs are on the
derivative (runs/compact.rst). Rows E1 to E5 come from the review of the
plan for the derivative's revision B, the label guard in metal alone;
their runs are in runs/compact_eco.rst. Each row gives
the failing case, its severity, the fix that the specification now carries (or
the reason for none), and the test or run that covers it. A test named here
is a run of the top-level testbench (``+test=NAME``) or a case folder in
tests/cases/. Every testbench run and case named here passed on the RTL and on the
synthesized and routed netlists in the whole sign-off of run release_2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A vertical line printed exactly on its design edge reads +8 sixteenths
       when only the inside pixel is seeded at 0.
     - high
     - 6-8 chamfer units, edge seeds on both sides of a boundary at 3 (half a
       pixel), sign from the inside bit, magnitude saturating at 511, scale
       8/3 to sixteenths.
     - case ``edges``: edges printed on, half a pixel and one pixel off,
       against the model
   * - R2
     - A tile with no trapezoids is a zero-beat packet, so pixel tile *k*
       pairs with trapezoid tile *k* + 1 from then on.
     - high
     - Every trapezoid tile starts with a header beat. An empty tile is a
       header with ``tlast``.
     - case ``empty``, with a contour in an empty tile flagged as a bridge
   * - R3
     - A reset of one domain empties the FIFO and every later pixel tile is
       checked against the wrong design.
     - high
     - Both streams carry the tile number. Tiles pair by number, a pixel tile
       without its trapezoid tile is aborted, and an older trapezoid tile is
       dropped.
     - runs ``core_reset``, ``mask_reset``, ``axil_reset``, case ``pairing``
   * - R4
     - A handshake completes at the first edge after a reset is asserted.
     - high
     - Superseded by S5: the reset is synchronized, the handshakes drop at a
       clock edge of their own domain and the logic clears one edge later.
     - reset runs, with assertions that no handshake completes while the
       domain behind the port is in reset
   * - R5
     - The label guard after the interpolator needs 13 to 24 new flops,
       against two allowed.
     - high
     - The guard sits between the window register and the interpolator, whose
       first stage is kept short. One ``core_clk`` and one ``axil_clk`` leaf
       keep room for a sink.
     - revision B's ECO (``make eco``): two flops on existing leaves,
       139 cells added and none moved, whole sign-off of revision B in run
       release_2
   * - R6
     - A read-modify-write takes two cycles of a single-port bank, so the
       fill budget was counted twice over.
     - medium
     - The rasterizer fills two rows at once, one a bank, and the dense tile's
       length is stated.
     - case ``dense``, whose tile length is printed next to the workload's
   * - R7
     - A perfect contact in rows 0 to 3 can never reach its hit ratio.
     - medium
     - Edge pixels count only inside the point window, and the tile border is
       never an edge.
     - case ``border``
   * - R8
     - An 8-pixel line opened over two rows scores more hits than a perfect
       line.
     - medium
     - A point inside a feature deeper than the capture range is flagged
       ``DEEP``. Hit counts still flag missing features.
     - case ``open``
   * - R9
     - A one-cycle core event is missed by ``axil_clk``, and a write strobe
       acts at two core edges.
     - medium
     - Counters and sticky flags are core registers read by the register
       file. Each register request acts on its rising edge in the core,
       exactly once.
     - run ``phases``: single events at both core phases, single clears
   * - R10
     - With the two clocks exactly aligned in the SDC, 12 ps of pin
       misalignment turns a passing hold path into a failure.
     - medium
     - 20 ps more uncertainty between ``core_clk`` and ``axil_clk``, and the
       integration notes ask for alignment within 20 ps.
     - sign-off ``slack`` in ``func``, run layout_3_routed (met)
   * - R11
     - Scan pins on the south edge are 113 um from the ``axil_clk`` and
       ``mask_clk`` flops.
     - medium
     - Chains 14 and 15 have their pins on the north edge.
     - floorplan check (pin sides) in CI, scan shift simulation of chains
       14 and 15
   * - R12
     - Tiles overlap, so a tile adds fewer new image pixels than it carries.
     - medium
     - None in the design. The throughput target counts tile pixels as sent,
       and the integration notes state the overlap.
     - run ``workload``: ``FIGURE tile_cycles``
   * - R13
     - A 64-bit trapezoid beat and ``tlast`` do not fit the 46-bit FIFO word.
     - medium
     - The FIFO word is ``tlast``, a header flag and 44 bits of fields.
     - case ``extremes``
   * - R14
     - The macros alone take about half of the static IR-drop budget at the
       stated feed.
     - note
     - The grid was first designed for the logic's share and missed (8.96%).
       M7 to M9 straps are now denser, the macro grid's M5 straps twice as
       dense, and each bump feeds through a 16 um pad.
     - sign-off ``power`` and ``ir`` on the routed design, runs ir_2 and
       layout_3 (runs/ir_drop.rst)
   * - S1
     - With a 4-pixel overlap a point near the tile border finds no design
       edge beyond the border, and reads -25 pixels where -3 is right.
     - high
     - Points come only from rows 4 to 27 and columns 4 to 123, the capture
       range is limited to 2 pixels, and edge pixels count only in that
       window. The host overlaps tiles by 8 pixels.
     - case ``overlap``, case ``border``
   * - S2
     - After a reset mid-tile, a trapezoid is taken as a header and the wrong
       design is used without an abort.
     - high
     - A header is marked by bit 63 and a pixel tile's first beat by
       ``tuser[8]``. After a reset, beats are discarded until one is marked.
     - reset runs, case ``framing``
   * - S3
     - A lost trapezoid tile can't be told from a late one, and the engine
       hangs waiting for it.
     - high
     - Tile *n* is missing when no slot or rasterizer holds it and either the
       FIFO is empty with the rasterizer idle, or a newer tile is held. A
       mask reset drops the rasterizer's unfinished tile.
     - case ``pairing``, both ``mask_reset`` runs
   * - S4
     - A closed clock gate keeps a unit from seeing the synchronous reset.
     - high
     - Every functional clock gate is enabled while its domain's reset is
       high, and the reset lasts at least one full cycle.
     - run ``core_reset`` with seed 2, whose pixel source pauses mid-tile
       for 200 cycles before the reset
   * - S5
     - An asynchronously asserted reset drops a handshake inside the source's
       setup window, and settings flops reset at different edges.
     - high
     - Reset assertion is synchronized too. The handshakes drop at edge 2 of
       the port's clock and the logic clears at edge 3. A reset from another
       domain passes two more flops of the port's clock first.
     - reset runs
   * - S6
     - "Tile start" is ambiguous when the extractor and classifier work on
       different tiles, so one tile can mix two sets of settings.
     - medium
     - A tile's first beat waits until the previous summary is queued, and
       every setting is sampled at that edge.
     - run ``registers``: settings written while a tile runs
   * - T1
     - Skewed banks: where the passes meet, the specification gave the
       backward lane's write and its read of the forward result the same
       word in one frame, so the order of the last forward write (row 31,
       word 31, frame 260 with 4 lanes) and the first backward read was not
       defined.
     - medium
     - The specification now states the read-ahead (word count *g* + 2 - *k*
       read, *g* - 2 - *k* written), lane 0's first backward word taken from
       the last lane directly, and the write in step 0 before the read in
       step 2 of one frame.
     - unit test of the transform (reads before writes, 4 and 8 lanes)
   * - T2
     - Skewed banks: a lane that stalls alone changes its frame phase, and
       two lanes then meet on one bank (lane 0 one frame late in frame 35
       meets lane 2 on bank 0).
     - low
     - All lanes advance together and any stall holds every lane for whole
       frames, as the specification now states.
     - unit test of the transform (requests per bank after the move)
   * - T3
     - The rows of lane *k* were given as r mod 4, which does not hold for
       lanes 4 to 7.
     - low
     - Rows r mod ``LANES`` = *k* forward and ``LANES`` - 1 - *k* backward.
     - unit test of the transform with 8 lanes
   * - T4
     - The bank table named row banks as if they were the macros (row 3,
       word 1 lies in bank 1, not bank 3).
     - low
     - The table is by row bank before the move, and says so.
     - none needed (text)
   * - T5
     - "Slot" named both a map buffer and a cycle of a frame, and frames
       were not defined.
     - low
     - Frames and steps are defined; slot means a map buffer only.
     - none needed (text)
   * - T6
     - Had the EPE unit used the transform's row-bank port, the window at
       row 4, column 7 would put two requests on row bank 0.
     - low
     - The EPE unit names the banks itself on its own port, as now stated.
     - unit test of the EPE unit (one straddling tile, one cycle a point);
       workload and case runs
   * - T7
     - The throughput text predated the change: about 2,000 points a tile
       is more than the EPE unit and classifier fit (*N* + 256 cycles), and a
       dense tile keeps the rasterizer longer than the transform.
     - low
     - The throughput section measures the bound as the mean interval
       between summaries, gives the EPE unit's figure and the rasterizer's
       time for a tile's trapezoids, with the condition under which tiles
       meet a mean of 2,200 cycles (a listed miss beyond it), and says how
       far a single interval moves with the points of its two tiles.
     - run ``workload`` (longest and mean interval, first-beat-to-summary
       times); ``make measure`` (mean interval against the rasterizer's
       formula; runs ``holds`` and ``holds_stripes``, single intervals
       after tiles with fewer points)
   * - L1
     - Revision A's tree steps take every macro clock pin off its net and
       hang it on a copied leaf buffer, which would bypass the macro clock
       gates and leave every macro clocked in every cycle.
     - high
     - The variant's tree steps take each gate's clock input off instead,
       and hang the gate where its request register's leaf buffer stands,
       on that buffer's parent net. The macro pin stays on the gate.
     - ``make macro-gates-check``: all 20 macro clock pins driven by their
       own gate after the tree and in the final layout, failing on revision
       A's layout; ``make low-power-equivalence`` on the netlist after the
       tree
   * - L2
     - An ICGx1 on a 25 fF macro pin gives about 385 ps of transition at SS
       and clocks the macro 60 to 80 ps after its request registers at FF.
     - high
     - The macro clock gate is an ``ICGx8DC`` placed where a leaf buffer
       stands.
     - ``make low-power-clock-report``: each macro clock pin's transition
       and its arrival against its request register at SS and FF, and the
       hold buffer count
   * - L3
     - On a single-port bank every enabled edge loads the read data, so a
       read removed from a read-modify-write returns the word as it was
       before the write.
     - high
     - A read is removed only where no enabled edge of its port falls
       between it and the use of its data. The specification states what
       a stopped clock does to a port.
     - ``macro_read_check`` in the variant's RTL, in every bench run of its
       sign-off; ``make low-power-read-check-test`` fails on a copy that
       drops the EPE unit's reads
   * - L4
     - The macros are black boxes to the equivalence check, and the variant
       changes what drives their clock and enable pins, so it can't be
       shown equal to revision A's RTL that way.
     - medium
     - The variant's netlists are checked against its own RTL, and its
       function is judged by the locked testbench with the read-data check.
     - sign-off's ``rtl`` and ``equiv`` checks and the bench on the
       variant's RTL and netlists
   * - L5
     - Power trimming can use up the label guard's provisions: the
       interpolator's first-stage bound, the EPE unit's density and a spare
       sink on one ``core_clk`` and one ``axil_clk`` leaf.
     - medium
     - The EPE unit and the register block get no register clock gates, and
       the layout constraints keep the bound and the density target.
     - ``make low-power-clock-report`` (bound slack, the two leaves' sinks
       and load) and ``make targets-check-low-power`` (EPE unit density)
   * - C1
     - Pins in bit order at a pitch set by the whole edge put about 130 north
       pins above the banks, 44 um or more from the registers that capture
       them.
     - high
     - Each group sits on the free stretch of its edge beside the macros, at a
       pitch from that span; the pin table is written from the port list. The
       register port's registers and each reset synchronizer are held in
       regions at their pins, the handshake state registers in small regions
       at their handshake pins, and after global placement each input's
       nearest capture register is drawn within 14 um of its pin.
     - ``make compact-pin-table-check`` and the target script's
       ``pin_table_order`` and ``capture_distance`` items, each seen to fail
       on its bad input (tests/targets/run.sh); run compact_record_2: all
       133 functional inputs captured within 20 um
   * - C2
     - Revision A left one track of global-route overflow at the middle
       south channel's mouth, and the centre band shrinks from 79.0 to about
       75 um while the cells fill 52%.
     - high
     - Soft placement blockages over the six channel mouths.
     - trial global route with no overflow and the M4 demand at each mouth
       (``scripts/mouth_capacity.py``), and no overflow at global routing in
       the record run (compact_record_2, placement density 0.60 and a 5 um
       soft strip at the contour queue's pin edge)
   * - C3
     - Storing registers inverted takes the only delay off hold-critical
       paths, so hold buffers take the area back.
     - high
     - A register is chosen only where its paths at FF in the variant's
       layout have more hold slack than the repair margin and the inverter's
       delay (``scripts/invert_registers.py select``).
     - the chosen set (173 of 3,752 candidates) and its area in
       runs/compact.rst
   * - C4
     - The die goal rests on a proof that matches inverted registers.
     - high
     - A trial netlist with the chosen set was proved before the die was
       fixed. Sign-off's rtl check and the equivalence job matched none of
       them, so every register keeps its polarity and the list is empty;
       the die goal stays missed and is listed.
     - trial run compact_trial (sign-off rtl and equiv, equivalence job,
       reset X and scan shift)
   * - C5
     - The label guard's spares, at revision B's types and drives up to
       20 um away, can't meet the guard's 80.3 ps of setup slack in metal
       alone.
     - medium
     - One cluster between the window register and the interpolator's
       first stage, each spare one drive step up at its threshold voltage.
     - ``make compact-spare-assignment`` (each guard path's estimate at SS
       against revision B's slack; fails on the new layouts, which have no
       AND5 spare for revision B's AND5x1, a listed miss) and ``make
       compact-spare-test``
   * - E1
     - A resynthesized first stage does not fit the guard cluster, and the
       spare-cell step would put tied spares with the used spares' names
       into the reference netlist.
     - high
     - The guard is synthesized alone and mapped one for one onto the
       cluster; the registers' logic is a difference on spares
       (compact_eco/registers.txt), and the patched RTL's reference
       synthesis runs without the spare-cell step.
     - the patch's cells by type against the free spares near each place
       (compact_eco/spare_patch.txt); sign-off's equiv and rtl on the
       patched, unrouted design (trial compact_eco_trial: rtl passed,
       15,383 of 15,384 registers proved by equiv against the reference
       synthesis, one interpolator bit undecided)
   * - E2
     - The tile-start copy of the guard bit on an ungated spare flop loses
       its enable and loads every cycle.
     - high
     - Each new register's whole next state is built from spare gates:
       reset, load on tile start with the selects of
       ``u_status.tile_point_records``, hold otherwise.
     - the bench with revision B's patch on the patched and routed
       netlists (gate simulation in compact_eco_trial2 and the record run),
       with the ``registers`` and ``axil_reset`` runs that change settings
       between tiles and reset the register port alone; sign-off's equiv
       and rtl
   * - E3
     - Routing held below M6 can't be done the way revision B routed, and
       touched nets already run on M6.
     - high
     - A scratch session from the DEF holds every other wire as special
       wiring and routes only the new branches on M1 to M5; nets that lose
       pins keep their wiring from V5 up and are reached at the cut by
       their new driver; the result is spliced into the patched DEF.
     - sign-off's frozen check with base layers, clock tree and V5 to M9
       held; scripts/def_compare.py (untouched nets identical, touched nets
       identical from V5 up); the mask list (M1 to M5 and V1 to V4 only)
   * - E4
     - The first-stage bound fails every guard path if it is kept.
     - medium
     - The change's first stage removes the bound
       (flow/compact_eco/apply.tcl).
     - no bound from the window register in 6_patched.sdc; with the same
       parasitics the stage's setup at SS reads +0.7 ps against sign-off's
       +0.8 ps
   * - E5
     - The register block's resynthesized read cone does not fit the
       islands near it.
     - medium
     - The read data bit's change is the guard bit under the word's
       decode, ORed into the old next state, on island 41 (within 25 um).
     - the register block's cells by type against the spares within 25 um
       (compact_eco/spare_patch.txt); the bench's read-back of
       ``CONTROL.GUARD`` on the routed netlist; sign-off's equiv
