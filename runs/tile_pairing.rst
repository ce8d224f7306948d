Tile pairing mend: new layouts of every configuration
=====================================================

Directed top-level simulations found four faults of tile pairing in the RTL
that every configuration shares. Commit 649bddb mends them in
``rtl/tile_control.sv`` (with ``fifo_full`` from the trapezoid FIFO's read
side and ``first_waiting`` from the edge extractor), so the RTL freeze moved
and every configuration needs a new layout and a whole sign-off with its
limits unchanged.

The faults and their tests
--------------------------

``make tile-pairing`` (tests/tile_pairing) drives the block at its ports.
Five of its six tests failed on the RTL before 649bddb and all six pass on
it:

.. list-table::
   :header-rows: 1

   * - Test
     - Before 649bddb
     - Cause
   * - ``older_held``: trapezoid tiles 81 and 82 transformed, then 80, then
       pixel tiles 80 to 82
     - 2 beats of tile 80 taken, ``s_pix_tready`` low for good
     - tile 80 in a seed slot counted as held, while only the lookups of 81
       and 82 could free a distance slot
   * - ``unasked``: six trapezoid tiles without pixel tiles, then 0x6f
     - header of 0x6f not taken in 60,000 cycles
     - a map was dropped only by a lookup, and the host may not send the
       pixel tile before its header is in
   * - ``repeated``: two finished maps of tile 11
     - the first pixel tile 11 used the second map
     - slot 0 was taken whenever both slots matched
   * - ``abort_cut``, ``abort_cut_early``: an aborted tile after a cut one
     - summary 0x30ca2dc000000000 (``CUT`` 1), ``FRAMING`` counted it
     - ``lookup_cut`` kept the last found map's flag
   * - ``unasked_four``: the control with four unasked tiles
     - passed
     -

The unit test of ``tile_control`` checks each rule and each blocker of the
new drop (the spill) on its own, and fails 47 checks on the RTL before
649bddb. ``make tile-control-mutants`` applies 18 single-line mutants of the
new logic, and the unit test kills all 18. Sign-off's mutant run on the
locked testbench still lists survivor 99 (the ``pending`` flag's clear
condition inverted): no bench entry fills every store while a tile is
opened, and the unit test kills that mutant.

The locked testbench passes 12 of 12 on the new RTL with the same tile
times (``tile_cycles`` 2,180, dense 3,340, straddle 2,089).

Run layout1: the outlines moved
-------------------------------

Run layout1 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
649bddb. Revision A's die is sized from its cells at every run, and the new
cells gave 215.984 x 167.064 um in place of 215.945 x 167.034. The macros
are placed at fractions of the core, and the pin placer placed the pins
again. The contour queue's east pins then met the supply wires, and
detailed routing ended with violations on M4 at x = 150.2 um, y = 67 to
93 um::

  [WARNING DRT-9910] 416 violations are left after 6 rounds; this layout does not close.
  violation type: Corner Spacing  srcs: net:_015322_ net:VDD  bbox = (150.2150, 67.1280) - (150.2290, 67.1520) on Layer M4
  [WARNING RCX-0572] Net _025604_ touches metal of another net.
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The compact derivative's die, also sized from its cells, grew from 212.040
x 164.031 to 212.248 x 164.191 um. Revision A's layout of commit fa5ae8c,
built again with the same tools, routed with 0 violations, so the tools had
not changed. Revision B of the derivative stopped at its netlist patch
(``no net net29 in the netlist``, see below). The run was stopped.

A production block keeps its outline and pins when its RTL changes, since
the chip holds its place. Commit 27423ae therefore gives revision A release
1.0's die, core and pins (the die and pins that the speed grade and the
low-power variant already took from it) and the derivative release 1.3's
die and core; its pins follow from its pin table. With these, revision A,
the speed grade, the low-power variant and the derivative each routed with
0 violations.

Run layout2
-----------

Run layout2 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
27423ae with an empty build folder, started at 07:11 UTC. Sign-off wrote the
rows of runs/signoff.csv for the five configurations that it signed off.
The derivative's revision B did not build (below), and ``make signoff``
therefore failed, as it must, after signing off the other five and running
their own checks.

It ended after 1 h 57 min with ``make signoff`` exit 2, at most 35,091
MB in use. Lines of the run::

  SIGNOFF PASS stonewall_epe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS stonewall_epe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS stonewall_epe_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN stonewall_epe_compact (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL stonewall_epe_eco (not signed off): 27 passed; failed: equiv, frozen; not applicable: antenna, rebuilt, levels, faults, record
    error registers 1 of 15321 registers' next states are undecided: u_epe.u_interpolator.scaled_q[13]
    fail placement: 8 changes: _079185_ (removed), _087404_ (removed), _087405_ (removed), _087406_ (removed), _087407_ (removed) and 3 more
    fail listed: 7 frozen.except names that match no change: _061189_, _071993_, _071994_, _071995_, _081358_ and 2 more
  signoff: the derivative's revision B did not build, so it is not signed off
  FAIL  epe_density            61.2% in 46.0 x 34.6 um around 968 cells of u_epe (at most 60%)   (speed grade)
  measure: all targets met    (revision A, revision B, the variant, the derivative)

(``record`` is not applicable because ``--record`` writes the figures.)
The figures against release 1.3's (run release_7), at SS for setup and FF
for hold:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, release_7 / layout2 (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop VDD, VSS
     - Cells at synthesis
   * - Revision A
     - +40.6 / +26.8
     - +11.6 / +10.6
     - 119.8 / 119.6
     - 1.55%, 1.46% / same
     - 54,916 / 54,879
   * - Revision B
     - +40.5 / +25.7
     - +9.3 / +10.7
     - 119.9 / 119.6
     - same as A
     - 55,452 / 56,363
   * - Speed grade
     - +26.5 / +28.3
     - +11.2 / +10.2
     - 127.8 / 127.6
     - 1.62%, 1.55% / same
     - 55,990 / 55,524
   * - Low-power variant
     - +34.5 / +33.0
     - +11.4 / +11.8
     - 66.2 / 65.7
     - 0.43%, 0.72% / 0.43%, 0.71%
     - 49,513 / 49,884
   * - Compact derivative
     - +32.5 / +36.7
     - +14.2 / +11.8
     - 66.6 / 66.9
     - 0.53%, 0.68% / same
     - 50,447 / 50,818

Coverage is 98.96% of lines and 98.00% of branches on revision A (99.06%
and 98.34% before), and mutants 29 of 30 and 18 of 20 in control (29 and
19 before; the new survivor is 99, above). Revision A's setup at global
placement, ideal clocks, is +25.7 ps (-46.3 ps before), since the
extractor's divider path that set it is gone from the new netlist's worst
paths. Revision B added 145 cells and moved none (139 before).

Revision B's frozen exceptions named the seven read-mux gates of the
earlier synthesis. In the new layout the ECO's sweep removes seven such
gates under new names and one repair buffer, rebuffer3963, that fed only
one of them (its output net3963 reached only _087407_). Commit 842a57a
names the eight. Its equiv left one register of the interpolator's
restructured multiplier undecided. A run of the check alone with patience
= 4 (a configuration kept outside the tree) ended the same::

  SIGNOFF FAIL eco_patience (not signed off): 0 passed; failed: equiv

``make equivalence-eco`` on the same routed netlist (its DEF is byte for
byte layout2's) proved it equivalent to revision B's patched RTL::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The undecided register therefore stands under a ``tool:`` row in
signoff/pending, with that check in its place. The check was tried again
in a later session with sign-off 1.6d on layout2's build, once as
configured and once with patience = 16 (again a configuration outside the
tree): both left the same register undecided, in 78 and 81 s::

  error registers: 1 of 15321 registers' next states are undecided: u_epe.u_interpolator.scaled_q[13]

A third try, with sign-off 1.6d as configured, ran ``signoff run
signoff/stonewall_epe_eco.toml --only equiv`` on run release_8's build,
whose revision B DEF equals layout2_eco's: the same register stayed
undecided, in 66 s::

  OPEN  equiv        5 of 6 items passed, 66 s
          error registers: 1 of 15321 registers' next states are undecided: u_epe.u_interpolator.scaled_q[13]

A fourth try, again with sign-off 1.6d as configured, ran the same command
on run release_9's build (release 1.4, commit 66ec225), whose revision B
DEF is release_8's byte for byte: the same register stayed undecided
(SIGNOFF PARTIAL, equiv open under the ``tool:`` row, 91 s).

The speed grade's EPE unit came out at 61.2% density in the box that holds
the middle 90% of its cells, above the 60% that the target check keeps for
a later change; revision A's is 58.4%, and the speed grade's was 54.7% in
release 1.1. Commit b6c7b9a places the speed grade at a target density of
0.60. Run grade1 is ``make grade-1200-views``, its sign-off with
``--record`` and ``make targets-check-1200 checks-1200`` in a fresh clone of
b6c7b9a::

  SIGNOFF PASS stonewall_epe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass  epe_density            56.4% in 48.1 x 35.1 um around 968 cells of u_epe (at most 60%)
  measure: all targets met
  xcheck: 24 passed, 0 failed
  scan_shift: 17 passed, 0 failed

Setup is +34.9 ps at SS (+28.3 ps at 0.62), hold +12.3 ps at FF, 127.6 mW,
drop 1.63% and 1.55%. An earlier start of this sign-off was killed by the
machine when three sign-off runs and a layout run stood side by side.

The low-power variant's and the derivative's own checks did not run in
layout2, since the recipe stopped at the speed grade's failed target check.
They ran afterwards on layout2's build: reset X 24 of 24 and scan shift 17
of 17 on both, targets met, macro gates 20 of 20 on both, every functional
input of the derivative captured within 20 um. The derivative's spare
assignment check could not place revision B's hold buffer hold12925,
which touches only a port and an input buffer; with the port as its anchor
(commit 75eae4f) it stops because revision B's ECO now uses an AND5x1
(``eco_cone_6``), for which the derivative has no spare type::

  spare_assignment: FAIL 1 cells need a spare AND5x2_ASAP7_75t_R, the layout has 0

``make compact-clock-report`` ran on layout2's build in a later session
(both corners, one a session). The derivative's macro clock pins against
their request registers at SS::

  u_distance_buffer.u_slot0_bank0.u_macro/clk    slow        395.7     367.2     +28.5      73.7
  u_seed_buffer.u_slot1_bank0.u_macro/clk        slow        384.4     363.1     +21.3      73.7
  macro clocks: largest offset from the request register +28.5 ps, largest transition 83.7 ps
  window bound: worst slack 394.5 ps at the slow corner

The other distance banks stand 2.0 to 14.1 ps after their registers, the
seed banks 11.2 to 21.3 ps. At the fast corner the ``core_clk`` sinks
spread over 33.3 ps (180.0 to 213.3 ps, the latest a distance macro).

Revision B of the compact derivative
------------------------------------

Revision B of the derivative is the label guard put onto the derivative's
routed layout in the metal and via layers alone. Its recipe,
compact_eco/registers.txt, names generated nets and cells of the
derivative's routed netlist, and the new netlist gives those names to other
signals (``_018707_`` now drives ``s_axil_rdata[4]``, where the recipe
wants bit 2). In run layout2 the patch stopped on a spare that the recipe's
distance bound no longer reached::

  spare_patch: FAIL compact_eco/registers.txt:22: nearest_0_loads finds no free BUFx4|BUFx3|BUFx2 spare in guard,island within 20 um of _061436_, the nearest of 109 free ones at 22.5 um

Its port to the new layout (commit 77755b6) traced each generated name to
its driver and loads on the new netlist, found the spare exclusions again
from failing held routes on this layout, and changed the trim of the held
wiring: a net without wiring above M5 that the trim would cut inside its
old wire is now routed whole, since three such cuts left line ends 18 nm
from untouched neighbours against the 20 nm corner rule. The held routing
then closed on its seventh route (220 touched nets, 0 opens, 0
violations; 64,100 untouched nets identical; masks M1 to M5 and V1 to V4
only). The details are in runs/compact_eco.rst.

Run ceco1 is ``make compact-views compact-eco-views`` and ``signoff run
signoff/stonewall_epe_compact_eco.toml -j 8 --record`` in a fresh clone of
77755b6::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.013743 ns (at least 0), u_epe.window_pixel[0]$_DFF_P_/QN to u_epe.u_interpolator.product_sum_q[53]$_DFF_P_/D; 14 of 32329 endpoints miss, by 0.07248 ns in all
  FAIL  drc          3 of 4 items passed
        fail rule/V1.S.3: 1 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (185.23, 144.08) in stonewall_epe; stock blocks have none
  SIGNOFF FAIL stonewall_epe_compact_eco (not signed off): 26 passed; failed: drc, slack; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The worst path starts at ``u_epe.window_pixel[0]``, whose output drives
12.1 fF with a 196 ps slew (174 ps of delay), on a clock leaf that arrives
56 ps after the product registers' leaf, and crosses eight guard gates.
The stage's own timing read -37.3 ps for it, sign-off -13.7 ps. The V1
pair is the old via of ``_045219_`` (the CONTROL write strobe) at
(185.247, 144.063) and the via of the guard's new branch of that net at
(185.220, 144.099); the router's own check passed it, since its rules lack
V1.S.3.

Commit 9cdd106 closes both (runs/compact_eco.rst): the loads of label bits
0 and 5 other than the guard moved behind island-17 buffers, the guard's
inverter of bit 0 moved to the island inverter beside its load, and the
branch of ``_045219_`` no longer anchors on its driver's pin. Run ceco2,
the same commands in a fresh clone of 9cdd106::

  PASS  slack        36 of 36 items passed, 288 s
  PASS  drc          3 of 3 items passed, 1487 s
  SIGNOFF OPEN stonewall_epe_compact_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is +2.4 ps at SS (from ``u_epe.window_pixel[1]``), hold +11.8 ps at
FF, 67.0 mW; only the die goal stays open, under its row.

DRC draws
---------

Sign-off's DRC reads a fifth of the die's 10 um windows in a run. ``make
drc-seeds`` ran the other draws (seeds 2 to 5) on layout2's build::

  drc-seeds: seed 2 exit 0: PASS  drc          3 of 3 items passed, 806 s
  drc-seeds: seed 3 exit 0: PASS  drc          3 of 3 items passed, 824 s
  drc-seeds: seed 4 exit 0: PASS  drc          3 of 3 items passed, 795 s
  drc-seeds: seed 5 exit 0: PASS  drc          3 of 3 items passed, 797 s

Revision A's layout has thus passed five draws of 75 of its 374 windows.
Seeds 2 to 5 of revision B's layout (1,330 to 1,371 s each) and of the
compact derivative's (1,276 to 1,334 s each, 8 draws side by side at -j 2)
passed as well. In a later session seeds 2 to 5 passed on the low-power
variant's layout (layout2's build, 1,543 to 1,582 s each at -j 2), on the
speed grade's (grade1's build, 1,309 to 1,342 s) and on the derivative's
revision B (ceco2's build, 2,448 to 2,549 s at -j 1), each four side by
side::

  drc-seeds: seed 2 exit 0: PASS  drc          3 of 3 items passed, 2448 s
  drc-seeds: seed 5 exit 0: PASS  drc          3 of 3 items passed, 2475 s

Every configuration's layout has thus passed five draws of 75 windows
each; draws may overlap, and windows outside them are unchecked.
