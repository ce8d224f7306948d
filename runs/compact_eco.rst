Compact derivative, revision B: the label guard in metal alone
==============================================================

Revision B of the compact derivative is the derivative's function with
revision B's label guard, made as a change in the metal and via layers
alone on the derivative's routed database of release 1.3. Every cell keeps
its place and master, and the change is carried by the spare cells that
the derivative placed for it. This record holds the plan, written before
the first routing run, and then each run.

Plan
----

Start and function
~~~~~~~~~~~~~~~~~~

The start is the derivative's routed database as ``make compact`` builds
it from committed files. After the trial forms were taken out of its flow
(commit a90c898), a rebuild from the tree step on gave a DEF byte for byte
equal to the one of runs compact_record_2 and release_7.

The function is revision A's frozen RTL with the low-power patch and
revision B's RTL patch applied in that order (``make compact-eco-src``).
The two patches share only the top module and no hunk overlaps, so no
combined patch is needed. The reference for the equivalence checks is that
RTL synthesized as the derivative was, with its inverted-register list
(empty) and without the spare-cell step (``make compact-eco-synth``, in
build/synth_compact_eco).

The change as a netlist difference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-eco-patch`` writes the difference from the derivative's
routed netlist as records for the layout stage, with a report
(compact_eco/spare_patch.txt, written by scripts/spare_patch.py). It has
two parts.

The guard is synthesized alone from revision B's source and settings, as
revision B's guard was. It has 102 cells, the same netlist as revision B's
guard:

.. list-table::
   :header-rows: 1

   * - Cell type in the guard
     - Count
     - Spare type taken
   * - AO21x1 (LVT)
     - 40
     - AO21x2 (LVT)
   * - XNOR2x2 (LVT)
     - 12
     - XNOR2x2 (LVT)
   * - AO33x2 (LVT)
     - 10
     - AO33x2 (LVT)
   * - AO331x1 (LVT), AND2x2 (LVT)
     - 9 each
     - AO331x2, AND2x4 (LVT)
   * - XOR2x2 (LVT)
     - 5
     - XOR2x2 (LVT)
   * - AND4x1 (LVT)
     - 3
     - AND4x2 (LVT)
   * - INVx1, INVx2, INVx3, INVx6 (LVT, RVT, SLVT)
     - 7
     - INVx2 to INVx8, one step up, same threshold voltage
   * - AO221x1, AO32x1 (two), NAND3x1, OA21x2, OR2x2, OR4x1
     - 8
     - one step up, same threshold voltage

Each guard cell takes a free spare of its type in the guard cluster. The
script places each cell at the centre of its connections, with fixed pins
and already placed neighbours, over a few rounds, and takes the nearest
free spare of the type (3,025 um of half-perimeter wire on the guard's
nets). The guard's inputs read the window register's QN nets (distances,
labels, nearest sample) and the tile guard register's QN. Each output takes
over the functional loads of one distance bit's QN net, or of the buffer
behind it where that buffer also drives the scan chain, and the scan chain
stays on the register.

The registers that the guard adds or changes are built as the difference
from the derivative's netlist (compact_eco/registers.txt), on spares near
the logic that they extend. Each new register is a spare scan flop on an
ungated leaf of its clock and already in its chain, so its whole next
state is built from spare gates:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
     - Gates (spare)
   * - ``u_registers.guard`` (``axil_clk``, spare_registers_00_000, 1.0 um
       from ``u_registers.point_records``, chain 14)
     - 0 on reset; ``s_axil_wdata[2]`` on a CONTROL write with strobe 0;
       held otherwise
     - AOI22 of the write (net ``_044969_``), the data (``net242``), the
       write's complement (``_044971_``) and the bit; NOR2 with the reset
       (``net29``); INV for the bit's true value. Island 41, 18 to 22 um
       away
   * - ``u_registers.s_axil_rdata[2]`` (changed)
     - the old next state, or the guard bit when the read address decodes
       to word 1 (net ``_018642_``) and the read data loads (``_018616_``)
     - NAND2 and INV for the decoded bit, AO22 of that with the load and
       of the old next state (``_018707_``) with itself; the register's D
       moves to it. Island 41
   * - ``u_status.tile_guard`` (``core_clk``, spare_guard_00_275 in the
       guard cluster, chain 9)
     - 0 on reset; the guard bit at tile start; held otherwise
     - INV of the guard bit's QN (a 119 um net from the register block),
       INV of its own QN, and AO221 with C tied as AO22 of the two selects
       of ``u_status.tile_point_records`` (``net4783`` for tile start and
       not reset, ``_020207_`` for neither) with those. Guard cluster and
       island 17

The tile guard register sits with the other tile settings, which the
low-power synthesis holds behind the tile start's select, not behind a
clock gate, so the spare flop on its ungated leaf gets the same hold term
in gates. The SDFH spares have only an inverted output, and each true
value that a reader needs takes an inverter, counted above.

Spares used, of the free spares near each place:

.. list-table::
   :header-rows: 1

   * - Place
     - Used
     - Free before
   * - Guard cluster
     - 104 (102 guard cells, the tile guard flop, the AO221)
     - 278 (274 gates, 4 ``core_clk`` flops)
   * - Islands within 25 um of the register block (island 41 only)
     - 6 (NAND2, NOR2, AOI22, AO22, 2 INV)
     - 12
   * - Registers group beside the control register
     - 1 ``axil_clk`` flop
     - 2
   * - Island 17, beside the guard cluster
     - 2 INV
     - 12

In all 113 spares are used of 856 (78 further cells are tie cells). No
cell is taken out of function: the window register's QN nets keep their
scan loads and gain the guard's inputs, and the read data's old next
state feeds the new AO22. Three tie cells of the guard cluster are left
driving nothing.

Touched nets
~~~~~~~~~~~~

The patch touches 227 nets: 111 new, 51 that only gain pins and 65 that
lose pins (26 of them also gain the guard's inputs). 365 load pins move.
In the start, 34 of the touched nets have shapes on V5 and above: 32 that
lose pins (the window register's QN nets and buffer nets whose loads move
to the guard, and four tie nets of the cluster) and two that only gain a
pin (``_018616_`` and ``_020207_``).

The change is routed in a scratch session read from the patched DEF, in
which every untouched net is held as special wiring, with M5 as the top
layer, and the routed wiring is spliced into the patched DEF
(flow/compact_eco/route_held.tcl, scripts/def_splice.py). A net that only
gains pins keeps its wiring on every layer, and each new pin gets a branch
on M1 to M5 to the nearest pin of the net. A net that loses pins keeps its
wiring except the pieces that only served the removed pins, which lie on
M1 to M5, so its shapes on M6 and above stay as they are. New nets are
routed whole on M1 to M5. A global route of the nets to route comes first,
and the session stops on any overflow. scripts/def_compare.py then holds
the spliced DEF to the start: cells, pins and power nets identical,
untouched nets identical on every layer, touched nets identical from V5
up.

Timing
~~~~~~

The layout constraints' bound from the window register to the first
products (0.605 of the period) is removed in the change's first stage, and
the guard paths are judged against the period, as sign-off judges them.
Release 1.3's estimate with half-perimeter wires left at least 36.6 of
revision B's 80.3 ps on every guard path. The guard's long nets are the
guard bit's QN (119 um to the tile guard's inverter) and the two selects'
new branches (50 and 60 um). ``u_epe.window_nearest[0]`` and ``[1]``
drive 30 and 21 pins after the change, from SDFHx1 outputs; the cluster's
BUFx3 and BUFx8 spares are free for them if the slew or the setup asks
for it. The new ``axil_clk`` to ``core_clk`` path into the tile guard has
no hold buffer; the same path into ``u_status.tile_point_records`` has
one, so its hold at FF is to be read, and mended with a spare buffer or a
longer route if it misses.

Trial before routing (compact_eco_trial)
----------------------------------------

The locked bench with revision B's bench patch passed all 12 runs on the
patched RTL in the simulator (``make compact-eco-bench``), the guard on in
``registers`` and ``axil_reset`` and off in the other ten, with 2,180
cycles a tile in the workload. The equivalence job proved the reference
synthesis equal to the patched RTL (``make equivalence-compact-eco``, 15 s).

Sign-off's equiv and rtl then ran on the patched, unrouted design
(``signoff run ... --only equiv,rtl -D layout=.../6_patched.def``), with
the reference synthesis as the synthesized netlist:

::

    ERROR equiv        5 of 6 items passed, 91 s
            error registers: 1 of 15384 registers' next states are undecided: u_epe.u_interpolator.scaled_q[13]
    PASS  rtl          7 of 7 items passed, 470 s
            note: not a full proof: 19 of 47573 compare points rest on 20000 random cycles (u_epe.u_interpolator.epe[0], ...

Every register was paired, the two new ones under their spare names
(``spare_registers_00_000`` with ``u_registers.guard``,
``spare_guard_00_275`` with ``u_status.tile_guard``), so the used spares
keep their names and the frozen table needs no exception for them. rtl
passed with the same 19 points on random cycles as the derivative's own
sign-off. The one undecided register lies two stages behind the guard: the
patched RTL's synthesis builds the interpolator's adders differently from
the derivative's, and the proof of that bit ran out of its conflict limit.
For a change in metal alone the synthesized netlist is the derivative's
synthesis with the change, so the configuration names the patched netlist
before routing as ``files.synth``; equiv then holds the routed netlist to
it, and rtl, gate simulation and the bench hold the function to the
patched RTL. The equivalence job on the patched database, with the
derivative's synthesis as hints, found no relation between the registers
within its 280 s (inconclusive, not a pass); it is not used.

A placement estimate of the patched database (all nets estimated from
placement) put the guard's worst path at -6.9 ps at SS, from
``u_epe.window_nearest[0]``, whose SDFHx1 output then drives 29 pins (25
fF, 286 ps of transition). The two BUFx8 spares of the cluster now drive
the guard's loads of both nearest-sample bits (compact_eco/label_guard.map
reads them through the recipe's buffers), and the estimate became +20.1
ps. Hold at FF was +12.5 ps in the same estimate.

With the patched netlist as ``files.synth`` (trial compact_eco_trial2,
``--only gatesim,equiv,frozen,goals`` on the same unrouted DEF, 17 min):
equiv 6 of 6, frozen 15 of 15 (every layer as in the start, since nothing
is routed yet), gate simulation 24 of 24 (the 12 bench runs with revision
B's patch on the patched netlist, from random starts and from all ones),
and the change's bounds met: 0 cells added, removed, resized or moved.

Routing runs
------------

The runs below are ``make compact-eco-held`` on the patched DEF of the
commit named, with 8 threads; each takes one to five minutes.

compact_eco_route_1 (patch of commit edfbba1). The guard's outputs took
over the interpolator's loads on new nets, so 65 nets lost pins. The trim
stopped before any routing: on 32 of them, among them the window
register's QN nets, an M6 span served only the loads that had moved, and
taking it off would change M6. A routing of the same patch with those spans
left dangling passed the compare but gave 263 dead ends, and rerouting
those nets whole changes M6 too, so neither is a fix.

compact_eco_route_2. The guard now drives the net that holds the loads,
whose wiring to them stays, and the register's QN and its scan load move
to a new net beside the register (scripts/spare_patch.py, one holder net
for each output). 28 nets still had an M6 span that led only to the old
driver or scan load at the far end. Their wiring is now kept from V5 up,
and the trim stops at the via stack: its foot on M5 is a cut point, which
the net's new driver reaches by a branch on M1 to M5, so that the span
carries the guard's output to its loads and nothing dangles (28 branches,
708 um of wire in all). The route then closed except at six places where
neighbouring input pins of one spare, or of two abutting spares, can be
reached only by line ends on one M2 track under untouched wiring
(spare_guard_00_051, 091 to 093 and 148, and island 41's AO22, whose A2
and B1 pins met end to end).

compact_eco_route_3 (commit a4a25f4). The five guard spares are left free
(``avoid`` lines in compact_eco/registers.txt, with the reason), and the
read data's OR is an OAI22 of the complements, with two of island 41's
inverters, in place of the AO22. A further island buffer chosen for the
weights (below) had no access point to its input and is left free too.
Result::

    check_spliced: 234 touched nets checked, 0 with opens or floating metal
    check_spliced: 0 rule violations
    check_spliced: 0 faults of wiring (dead ends, rings, loose joints)
    def_compare: components   145735 identical
    def_compare: nets 62799 before, 62915 after: 62681 untouched, identical on every layer
    def_compare: 234 touched nets (49 gained, 69 lost, 116 new): 0 rerouted whole, 69 trimmed, 49 branched, 116 new
    def_compare: wiring above M5 of the touched nets identical: yes
    def_compare: PASS

Timing runs
-----------

The stage times the routed change with the flow's own extraction
(``make compact-eco-timing``, one corner a session), and sign-off with its
own.

compact_eco_timing_1. The worst guard path missed by 24.7 ps at SS, from
``u_epe.window_nearest[1]``: its SDFHx1 output drove its ten weight loads
and the guard's BUFx8 (12.7 fF, 200 ps of transition), so the BUFx8 took
90 ps. Hold at FF was met (+14.7 ps).

compact_eco_timing_2 (commit a4a25f4). Each nearest-sample register now
drives only its scan load and two buffers: the guard's BUFx8 and an island
buffer beside the weight loads, which drives the old net and its wiring
(a ``move`` of the register's QN and a ``^NET`` output in the recipe). The
worst path is then -19.1 ps by the flow's extraction, from the label bit
``u_epe.window_pixel[4]``, whose SDFHx1 output drives about 14 fF to the
three XNOR gates of the cluster, 20 um away, with 218 ps of transition.
Sign-off's slack check on the same layout (run compact_eco_slack,
``--only slack,frozen,goals``) passed, 36 of 36:

::

    PASS  slack        36 of 36 items passed, 310 s
    figures: period_ns=0.909 setup_slack_ns=0.000811 hold_slack_ns=0.01456
    Startpoint: u_epe.window_pixel[4]$_DFF_P_  Endpoint: u_epe.u_interpolator.product_sum_q[54]$_DFF_P_  0.0008 slack (MET)

The stage's STA with sign-off's SS parasitics reads +0.7 ps on that path,
so the 20 ps between the two come from the extraction, not from the
constraints (DR-28). No free buffer lies near the window register to
drive the label bits: island 16's two are taken by the weights or can't
be reached. The guard meets setup with 0.8 ps at SS, which is listed as a
weakness.

Record run (compact_eco_record)
-------------------------------

A fresh clone of commit 3d9f3d2 with an empty build folder ran ``make
compact-eco-views`` (the derivative from synthesis, its views and spare
list, then the change and its views), ``signoff run
signoff/stonewall_epe_compact_eco.toml --out build/signoff/compact_eco -j 8
--record`` and ``make -k checks-all-compact-eco``, from 19:52 to 20:34
UTC. The derivative's DEF came out byte for byte compact_record_2's, and
the change's DEF equal to the one of the runs above. Sign-off wrote the
change's rows in runs/signoff.csv:

::

    PASS  frozen       15 of 15 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 19 of 47573 compare points rest on 20000 random cycles (u_epe.u_interpolator.epe[0], ...
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 75 of the die's 374 windows; --seed draws others
    PASS  ir           2 of 2 items passed   (drop/VDD 0.52971 %, drop/VSS 0.68114 %)
    OPEN  goals        6 of 7 items passed
            fail die_area_um2: 34781 (at most 34300) [open: ...]
    SIGNOFF OPEN stonewall_epe_compact_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=234
      power_mw=66.625 setup_slack_ns=0.000811 hold_slack_ns=0.01456 router_violations=0

The own checks: reset X 24 of 24 on the patched RTL and its synthesis,
scan shift 17 of 17 through every chain of the change's layout (the two
used spare flops in chains 9 and 14), ``measure: all targets met`` in the
derivative's outline with its pin table, the compare and mask tests on
their bad inputs, and the mask list (M1 to M5 and V1 to V4 only). The
spare patch script's test failed: its case of one AO22 too many for island
41 still added the AO22 of an earlier recipe, which the recipe no longer
uses, so the island's only AO22 was free and the case stopped for another
reason. The case now asks for two; it passes on the committed recipe and
fails as it must on the added pair (commit 918a4d0).

.. list-table:: Before and after (timing, power and drop rest on the macros' typical-only views: estimates)
   :header-rows: 1

   * - Figure
     - Revision B (release_2, on revision A)
     - Derivative (compact_record_2)
     - Derivative's revision B (compact_eco_record)
   * - Cells added, moved, removed
     - 139, 0, 7
     - 
     - 0, 0, 0 (118 spares taken into function, none taken out)
   * - Spares used by type
     - 
     - 
     - guard cluster: 40 AO21, 12 XNOR2, 10 AO33, 9 AO331, 9 AND2, 5 XOR2,
       3 AND4, 2 BUFx8, 7 INV, 8 others, 1 AO221, 1 SDFHx2; island 41:
       NAND2, NOR2, AOI22, OAI22, 3 INV; island 17: 2 INV, BUFx2; island
       16: BUFx4; registers group: 1 SDFHx2
   * - Nets touched, rerouted
     - 319 rerouted
     - 
     - 234 touched (116 new, 49 gaining pins, 69 losing pins), 234
       rerouted below M6
   * - Masks changed
     - all layers of the block
     - 
     - M1, M2, M3, M4, M5, V1, V2, V3, V4
   * - Setup at SS, hold at FF
     - +40.5 ps, +9.3 ps
     - +32.5 ps, +14.2 ps
     - +0.8 ps, +14.6 ps
   * - Worst guard path at SS
     - 80.3 ps of slack
     - estimate: at least 36.6 of 80.3 ps left
     - +0.8 ps (label bit ``window_pixel[4]`` to ``product_sum_q[54]``)
   * - Power, drop VDD and VSS
     - 119.9 mW, 1.55%, 1.46%
     - 66.6 mW, 0.53%, 0.68%
     - 66.6 mW, 0.53%, 0.68%
   * - DRC, router violations
     - 0
     - 0 (six draws)
     - 0 (one draw), 0

The guard paths keep far less than release 1.3's estimate, which placed
each guard cell on half-perimeter wires from its loads. The routed change
adds three things that the estimate did not hold: the label and nearest
bits reach the cluster 20 um away from SDFHx1 outputs that drive their old
loads too (200 to 218 ps of transition at SS); each guard output reaches
its loads through the net's old M6 span from its far end (a branch of 24
um on average to the cut point); and the window register's gated clock
arrives about 50 ps after the product registers' at SS, as in the
derivative, which revision B's estimate counted only through its slack.

Layout picture, with the change's spares and new nets marked
(doc/images/change_compact_eco.png, from the record's DEF):

.. image:: ../doc/images/change_compact_eco.png

Port to the derivative's layout of commit 27423ae
-------------------------------------------------

The tile pairing mend (commit 649bddb) changed the RTL of the derivative
too, and run layout2 laid the derivative out again in release 1.3's die
(runs/tile_pairing.rst). The recipe named generated nets and cells of the
old routed netlist, and the new one gives those names to other signals
(``_018707_`` now drives ``s_axil_rdata[4]``'s D), so ``make compact-eco``
stopped at the patch. Commit 77755b6 ports it:

* Every generated name was traced to its driver and loads on the new
  netlist: ``_044969_`` -> ``_045219_``, ``_044971_`` -> ``_045221_``,
  ``net242`` -> ``net223`` (input buffer of ``s_axil_wdata[2]``), ``net29`` ->
  ``net22`` (reset), ``_018642_`` -> ``_018583_``, ``_018707_`` ->
  ``_018650_``, ``_018616_`` -> ``_018555_``, ``_061436_`` -> ``_061893_``,
  ``tree:_020210_`` -> ``tree:net1584`` and ``tree:_020207_`` ->
  ``tree:_020208_``; the scan loads of the nearest bits are now
  ``u_epe.result_label[1]`` and ``u_epe.u_interpolator.product_carry_q[74]``.
  Read data bit 2's D comes through the hold buffer ``hold13379``, which now
  takes the new next state, so the guard's read path also gets its delay
  at FF.
* The old avoid lines gave geometric reasons on the old layout and were
  dropped; each new one comes from a failing held route on this layout.
* Held routing left three corner-spacing violations where the trim had cut
  a net inside its old wire (``_002951_``, ``_003001_``, ``_002946_``): the
  new line ends stood 18 nm from untouched neighbours against the 20 nm
  rule, and the router can move neither. A net with no wiring above M5 that
  the trim would cut so is now routed whole (``scripts/def_splice.py``;
  tests/def_compare ``trim_line_end`` fails on the old script). The branch
  of ``net223`` refused four anchors and closed on the seventh route, so the
  held route may take 10.

The held routing then closed: 220 touched nets (38 trimmed, 31 routed
whole, 35 branched, 116 new), 0 opens, 0 dead ends, 0 violations; 64,100
untouched nets identical on every layer; masks M1 to M5 and V1 to V4 only.
The stage's own timing read the guard paths at -37.3 ps at SS.

Run ceco1, a fresh clone of 77755b6 with ``make compact-views
compact-eco-views`` and sign-off with ``--record``, ended SIGNOFF FAIL
(26 passed; failed: drc, slack; open: goals)::

  fail setup/func/SS: -0.013743 ns (at least 0), u_epe.window_pixel[0]$_DFF_P_/QN to u_epe.u_interpolator.product_sum_q[53]$_DFF_P_/D; 14 of 32329 endpoints miss, by 0.07248 ns in all
  fail rule/V1.S.3: 1 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (185.23, 144.08) in stonewall_epe; stock blocks have none

Hold is +11.8 ps at FF, power 67.0 mW, drop 0.53% and 0.68%, and every
other check passed, the frozen checks of a change in metal alone among
them. The V1 pair is the old via of ``_045219_`` at (185.247, 144.063) and
the via of the guard's new branch of that net at (185.220, 144.099).

Closing the guard paths and the V1 pair (commit 9cdd106)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change below was judged on the stage's own timing (``make
compact-eco-timing``) and, for the last, on sign-off's slack and drc
groups alone, before the clean run.

1. Label bits 0 and 5 drive the guard's heaviest input nets. Their
   interpolator gate and scan load moved to spare buffers of island 17
   (island 16 has none left), so that each register drives only the guard
   and the buffer::

     move _061892_ A2 _002936_ +pixel_0_loads
     move u_epe.window_pixel[28]$_DFF_P_ SI _002936_ +pixel_0_loads
     move _061907_ A2 _002941_ +pixel_5_loads
     move u_epe.window_pixel[21]$_DFF_P_ SI _002941_ +pixel_5_loads
     cell pixel_0_loads BUFx4|BUFx3|BUFx2 guard,island u_epe.window_pixel[0]$_DFF_P_ 30 A=_002936_ Y=+pixel_0_loads
     cell pixel_5_loads BUFx4|BUFx3|BUFx2 guard,island u_epe.window_pixel[5]$_DFF_P_ 30 A=_002941_ Y=+pixel_5_loads

   Held routing stayed clean (222 touched nets) and the stage's worst
   setup went from -37.3 to -32.1 ps (41 failing endpoints to 28, TNS
   -621.0 to -327.7 ps), all from bit 0. Its worst path read 11.5 fF on
   the register's output (188 ps of slew, 170 ps of delay); the load that
   counts is the guard's four inputs and the wire to them.
2. The guard's inverter of bit 0 (``_085_``) sat on a guard cluster
   INVx2 at (167.9, 55.1), 12 um east of its only load and at the far end
   of the bit's wire, since the cluster's inverters of its threshold
   voltage all stand there. A new recipe line, ``guard _085_
   spare_island_17_002``, puts it on the island's INVx1 beside that load
   (scripts/spare_patch.py takes a named spare of the cell's function at
   any drive and threshold voltage; tests/spare_patch fails it on a spare
   of another function, on an avoided spare and on a cell that the guard
   lacks). Bit 0's net lost about 10 um of wire.
3. The branch of ``_045219_`` to ``guard_hold_n`` had anchored on its
   driver's output ``_079267_/Y``, and the router set the branch's V1
   diagonally beside the held V1 on that pin, 20 nm corner to corner
   against V1.S.3's 30 nm. The router's rules have no such corner rule and
   it reads a branch against its own net as no violation, so the held
   route's checks passed it. flow/compact_eco/route_held.mk now lists
   refused anchors (``HELD_REFUSED_ANCHORS = _079267_/Y``, with the
   reason); route_held.tcl moves such a branch to the next wired pin
   before the first route and stops on a listed pin that anchors no branch
   (seen once, on a made-up pin). The branch took ``_079269_/A``.

With all three, held routing closed on its seventh route (222 touched
nets: 32 rerouted whole, 39 trimmed, 33 branched, 118 new; 0 opens, 0
dead ends, 0 violations of the router's rules; wiring above M5
identical), and the stage read -16.8 ps at SS, now from bit 1 (bits 0 to
5: -2.6, -16.8, -12.7, -9.5, -11.3 and +4.2 ps; the nearest sample's bits
+29.0 and +9.2 ps). Sign-off's slack group alone on that build read +2.4
ps, and its drc group passed on the draw where ceco1 had failed.

Run ceco2 is ``make compact-views compact-eco-views`` and ``signoff run
signoff/stonewall_epe_compact_eco.toml -j 8 --record`` in a fresh clone of
9cdd106 (its DEFs are byte for byte those of the trial build)::

  PASS  frozen       15 of 15 items passed, 214 s
  PASS  slack        36 of 36 items passed, 288 s
        pass setup/func/SS: 0.002388 ns (at least 0), u_epe.window_pixel[1]$_DFF_P_/QN to u_epe.u_interpolator.product_sum_q[53]$_DFF_P_/D
        pass hold/func/FF: 0.01184 ns (at least 0), u_classifier.s2_needed[15]$_DFFE_PP_/QN to u_classifier.s1_edges[5]$_DFFE_PP_/SI
  PASS  drc          3 of 3 items passed, 1487 s
  OPEN  goals        6 of 7 items passed, 0 s
        fail goals/die_area_um2: 34781 (at most 34300)
  SIGNOFF OPEN stonewall_epe_compact_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Power is 67.0 mW, drop 0.53% (VDD) and 0.68% (VSS), 0 cells added, moved,
removed or resized, and the changed masks are M1 to M5 and V1 to V4 only
(scripts/mask_diff.py: 1 polygon on M1, 1,246 on M2, 280 on M5). Of the
856 spares, 120 are used and 736 free. The stage read the worst path 19.2
ps worse than sign-off (-16.8 against +2.4 ps). The own checks, ``make -k
checks-all-compact-eco`` on ceco2's build, passed: reset X 24 of 24, scan
shift 17 of 17 (longest chain 1,077 flops), ``measure: all targets met``,
the spare patch test 6 of 6, the DEF compare tests 24 of 24 and the mask
list test.

What was not met or not checked
-------------------------------

* On the derivative's layout of 27423ae, the guard paths meet setup at SS
  by 2.4 ps only (run ceco2); the label bits' registers are SDFHx1 cells
  about 25 um from the guard cluster, and no spare buffer is left near
  them.
* The check that sets the router's vias against held vias on the same pin
  is sign-off's DRC alone: the held route has no V1 corner rule, and the
  refused anchor was found at sign-off.
* The die goal: 34,781 against 34,300 um2, the derivative's die
  (signoff/pending, row of its own).
* The stage's own timing reads the guard paths 19.2 ps worse than
  sign-off on the new layout (-16.8 against +2.4 ps; on release 1.3's,
  -19.1 against +0.8 ps), because the flow's extraction of the spliced
  layout differs from sign-off's; with sign-off's parasitics the two
  agreed within 0.1 ps on release 1.3's layout (not run on the new one).
* equiv holds the routed netlist to the patched netlist before routing. Against
  the patched RTL's own synthesis it left one interpolator register
  undecided (trial compact_eco_trial), and the equivalence job was
  inconclusive on the patched database; rtl and gate simulation hold the
  function to the patched RTL, with 19 compare points on random cycles as
  in the derivative.
* DRC ran on five draws of 75 of the die's 374 windows (run ceco2 and
  seeds 2 to 5 on its build); windows outside them are unchecked.
* The reset X check runs on the patched RTL's synthesis, as revision B's
  does. On the patched netlist itself every functional output is known
  after reset, and only ``scan_out``, at the ends of the unreset chains, is
  unknown (23 of 24, a run outside the make target).
* 28 nets keep 539 um of M6 and M7 that now carry the guard's output from
  the far end of the span; antennas are not judged (the kit's LEF has no
  antenna rules).
* Run release_8 (commit 8ba7dad) built and signed off it with the other
  five from a fresh clone (SIGNOFF OPEN, die goal only; figures equal to
  ceco2's), but ended without a release, since the derivative's spare test
  fails (runs/release.rst); the change is in no release.
