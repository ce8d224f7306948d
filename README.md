# Stonewall-EPE

Stonewall-EPE is the edge placement error engine of one beamlet of an e-beam
inspection processor. It takes a tile of 128 x 32 pixels and the trapezoids of
the same tile's design, finds the subpixel contour in the image, builds a signed
distance map of the design, and reports the edge placement error of every
contour point in sixteenths of a pixel, with outliers, broken features, bridges
and a per-tile summary. It is built for ASAP7 at 1.1 GHz with 16 SRAM macros
and 4 distance transform lanes.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of revision A (212 x 163 um core): seed and
distance banks in facing pairs along the north and south edges, the line
buffers on the west edge, the contour queue in the centre and the monitor
keep-out in the south-west corner.

The block ships in two revisions. Revision B adds the label guard
(``CONTROL.GUARD``, off after reset) as an ECO on revision A's routed layout,
with the same outline, pins, macros, power grid and clock tree. A speed
grade lays out revision A's RTL again for ``core_clk`` at 1.2 GHz, in the
same die with the same pins, straps and bump array. The low-power variant
has revision A's function at 1.1 GHz, in the same place on the chip, with
each macro port clocked only when it is enabled (65.7 mW against 119.6 mW).
The compact derivative, for the chip's next spin, has the low-power
variant's function in a die of its own sized from its cells in release 1.3,
with every bus in bit order and spare cells for changes in the metal layers
alone; its die goal is open. Its revision B adds the label guard in the
metal and via layers alone, through those spares.
doc/integration.rst says which to take.

## Targets and results

The RTL that every configuration shares was changed at commit 649bddb to
mend four faults of tile pairing (two hangs, the wrong map for a repeated
tile number, and `CUT` on an aborted tile; runs/tile_pairing.rst). Run
layout2 is `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of
commit 27423ae with an empty build folder: it laid out every configuration
again from that RTL, in the released outlines, and signed off each that
built. Figures come from that run unless another run is named. Paths and
power that touch the macros rest on their typical-only views, so timing,
power and drop figures are estimates. Release 1.4 (tag `v1.4`, commit
66ec225, run release_9, `make signoff SIGNOFF_FLAGS=--release` on a fresh
clone with an empty build folder, exit 0) holds this RTL: it gave every
configuration the same final DEF and, by its record check, the same
figures as those runs (runs/release.rst). Release 1.3 (tag `v1.3`, commit
2d5df37, run release_7) has the faults.

The requirements' targets, for the two revisions:

| Target | Limit | Revision A | Revision B | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, same limits | SIGNOFF PASS (28 checks) | SIGNOFF OPEN: 28 checks passed, equiv's one undecided register under a `tool:` row | layout2; layout2_eco (commit 77755b6) |
| Core clock setup, slow corner, extracted | 0.909 ns with 5% derates and 30 ps uncertainty | +26.8 ps | +25.7 ps | layout2 |
| Hold, fast corner, extracted | met, 8 ps uncertainty | +10.6 ps | +10.7 ps | layout2 |
| Tile time, sustained workload | mean interval at most 2,200 cycles | mean 2,094.6 cycles, longest single interval 2,180 (the testbench's `tile_cycles`), on the testbench's workload (tiles of 300 to 1,000 seed words); missed by tiles whose rasterizer sum, 812 cycles plus each trapezoid's, exceeds 2,197 on average (specification, "Throughput"): 4,078 cycles a tile for 96 one-row lines of 16 words, 2,990 by the formula for the testbench's dense case back to back (its 3,340 is one interval after a sparser tile); a single interval exceeds the mean after a tile with fewer points (up to 2,699 at a mean of 2,089 for striped tiles of 1,440 points after flat ones, `make measure`) | same | layout2; `make bench`; `make measure` |
| Cells at first synthesis | about 55,000 | 54,879 (65,748 placed) | 56,363 | layout2 |
| `LANES` | 4 planned, 4 to 8 accepted | 4 | 4 | |
| Starting utilization | 52% | 52.12% in release 1.0's outline (58.5% at the end) | same layout | layout2 |
| Outline | rectangle, 1.3:1, die at most 37,500 um2 | 215.9 x 167.0 um (36,070 um2), release 1.0's | same | layout2 |
| Static IR drop | 3% per rail | 1.55% VDD, 1.46% VSS at 119.6 mW | 1.55%, 1.46% at 119.6 mW | layout2 |
| Signal layers, monitor keep-out | M1 to M7; no cells or wires on M1 to M4 in 15 um | met | met | layout2 |
| DRC and LVS | clean | 0 violations in five draws; LVS clean (connectivity, no device deck) | same | layout2, drc-seeds |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 98.96%, 98.00%; 29 of 30, 18 of 20 | 98.97%, 98.00%; 29 of 30, 18 of 20 | layout2 |
| ECO size | at most 150 cells added, 300 moved | | 145 added, 0 moved, 8 removed | layout2 |
| Placed setup slack, ideal clocks | within about 5% of the period | +25.7 ps, TNS 0 | same layout | layout2 |

The later builds, each with its own limits (runs/speed_1200.rst,
runs/low_power.rst, runs/compact.rst and runs/compact_eco.rst hold their
own targets in full):

| Build | Sign-off | Setup SS | Hold FF | Power | IR drop VDD, VSS | Die | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Speed grade, 1.2 GHz | SIGNOFF PASS (28 checks) | +34.9 ps at 0.833 ns | +12.3 ps | 127.6 mW | 1.63%, 1.55% | release 1.0's | grade1 (commit b6c7b9a) |
| Low-power variant | SIGNOFF PASS (28 checks) | +33.0 ps | +11.8 ps | 65.7 mW (at most 100) | 0.43%, 0.71% | release 1.0's | layout2 |
| Compact derivative | SIGNOFF OPEN: 27 checks passed, die goal pending | +36.7 ps | +11.8 ps | 66.9 mW (at most 70) | 0.53%, 0.68% | 34,781 um2, release 1.3's (at most 34,300, pending) | layout2 |
| Compact derivative, revision B (label guard in metal alone) | SIGNOFF OPEN: 28 checks passed, die goal pending | +2.4 ps | +11.8 ps | 67.0 mW (at most 70) | 0.53%, 0.68% | the derivative's | ceco2 (commit 9cdd106) |

The compact derivative's placed setup slack, ideal clocks, is -314.9 ps on
the scan enable's paths before its tree is repaired, and -77.9 ps (8.6% of
the period, TNS -372.9 ps) on the functional paths, with the scan ports
held at 0 (`make compact-placed-slack` on the placed database of commit
27423ae, the same layout as run layout2's), on the delay bound of the core
reset's crossing into `mask_clk` (`u_reset.u_core_sync.stage2` to
`u_reset.u_core_to_mask.stage1`).

## Status

The tile pairing mend (commit 649bddb, runs/tile_pairing.rst) is in the
RTL of every configuration. In run layout2, revision A, the speed grade
and the low-power variant ended SIGNOFF PASS and the compact derivative
SIGNOFF OPEN with only its die goal pending. The speed grade failed its own
EPE density target there and was laid out again at a placement density of
0.60 (commit b6c7b9a), which run grade1 signed off (SIGNOFF PASS, own
checks passed). Revision B ended SIGNOFF FAIL
on two checks: the frozen check's exceptions still named the read-mux gates
of the earlier synthesis, and equiv left one register of the
interpolator's multiplier undecided. Commit 842a57a names the new gates and
puts the undecided register under a `tool:` row in signoff/pending, where
the project's own equivalence check (`make equivalence-eco`, EQUIVALENT on
the same routed netlist) stands in. Its sign-off again on run layout2's
layout with that configuration (run layout2_eco, commit 77755b6) ended
SIGNOFF OPEN with 28 checks passed and only that row open.

Revision B of the compact derivative was put onto the derivative's new
layout again (commit 77755b6): the recipe's generated names were mapped to
the new netlist, and the held routing closes. Its first sign-off there
(run ceco1) failed on setup at SS (-13.7 ps, from the label bits' heavily
loaded register outputs) and on one V1 corner spacing between a held via
and the guard's new branch beside it, which the router's own rules do not
know. Commit 9cdd106 moves the label bits' other loads behind spare
buffers, puts the guard's inverter of bit 0 on the spare beside its load,
and keeps that branch off its driver's pin. Run ceco2 (fresh clone of
9cdd106) ended SIGNOFF OPEN with 28 checks passed and only the die goal
pending: setup +2.4 ps at SS, hold +11.8 ps at FF, 67.0 mW, 120 spares
used, no cell added or moved, masks M1 to M5 and V1 to V4 only.

Release 1.4 (tag `v1.4`, commit 66ec225, run release_9, 2 h 54 min, at
most 34,680 MB) built and signed off all six from a fresh clone:
revision A, the speed grade and the low-power variant SIGNOFF PASS with
the release bars, revision B SIGNOFF OPEN with only its `tool:` row, the
derivative and its revision B SIGNOFF OPEN with only their die goal, the
record check passing in all six. Every own check passed, with the
derivative's spare assignment failing as listed (below). Run release_8
(commit 8ba7dad) had ended with exit 2 on that check's test, and set no
tag.

Release 1.3 (tag `v1.3`, commit 2d5df37, run release_7) signs off
revision A and revision B at 1.1 GHz, the speed grade at 1.2 GHz and the
low-power variant at 1.1 GHz (SIGNOFF PASS with the release bars), and
carries the compact derivative, SIGNOFF OPEN: its only open item is its die
goal under its row in signoff/pending, with its other listed misses below.
The own checks of all five passed in the same run. An earlier run meant as
release 1.3, release_6 (commit 0b213c0), stopped in its own checks on a
fault of the target script's test, fixed in commit d523361
(runs/release.rst). Release 1.2 (tag `v1.2`, commit b9d6f43, run
release_5) signed off the first four. The low-power variant takes 66.2 mW on
the sign-off workload against the goal of 100 mW, in release 1.0's die
with revision A's pins, straps and bumps. Release 1.1 (tag `v1.1`, commit 3e5e83f, run release_3) signed off the first
three, and release 1.0 (tag `v1.0`, commit b6f20d7, run release_2) both
revisions.

Closed on the new layouts of run layout2: the RTL (frozen, see below) and
its testbench (12 runs, `BENCH PASS` on RTL and on the synthesized and
routed netlists of both revisions, the speed grade, the low-power variant
and the compact derivative), the directed tile pairing tests and the
unit test of tile pairing with its 18 mutants, coverage and mutants,
equivalence of the routed netlists with their synthesis (revision B's by
the project's own check, above), clock-domain crossings, timing in both
modes at the slow, typical and fast corners, placement, routing, DRC (one
draw in the run, four more by `make drc-seeds`) and LVS, revision B's
frozen checks, and the project's own
scan shift, reset X and target checks of revision A, revision B and the
speed grade. The low-power variant's and the derivative's own checks,
which the run's stop on the speed grade's density target left out, ran on
layout2's build afterwards and passed (reset X, scan shift, targets, macro
gates, every functional input captured within 20 um), but for the
derivative's spare assignment check (below).

The compact derivative (runs/compact.rst) has the low-power variant's
function in its own die of 212.040 x 164.031 um, held from release 1.3,
with every bus in bit order and every functional input captured within
20 um of its pin, 934 spare cells and a clock balance stage after routing:
setup +36.7 ps at SS, hold +11.8 ps at FF, 66.9 mW (run layout2).

Open for the compact derivative (each with its attempts in
runs/compact.rst):

- The die goal, 34,781 against 34,300 um2, 1.4% over (signoff/pending): no
  register could be stored inverted, because sign-off's rtl check and the
  equivalence job matched none of the trial's 173, and the other attempts
  each conflict with a plan item.
- `core_clk` skew 41.2 ps at SS against 25 ps (29.5 ps at FF), from its
  target check on layout2's build (33.1 and 21.3 ps in release 1.3).
- Macro clock pins arrive up to 28.5 ps after their request registers at
  SS against about 10 ps (distance bank 0 of slot 0; the seed banks 20.4
  to 21.3 ps), from `make compact-clock-report` on run layout2's build (in
  release 1.3, 33.4 and 23.2 ps on the two north distance banks).
- The spare cells are 1.9% of the cells against about 1.2%: the plan's
  island mix at 25 um and a guard cluster of twice revision B's cells do
  not fit in 1.2%.
- No down-sizing pass: three forms were tried, and each gave back no area
  once hold was repaired again, or overflowed global routing.
- In release 1.3 the label guard's spare assignment kept at least 36.6 of
  revision B's 80.3 ps on every guard path (estimated with half-perimeter
  wires); on the new layouts it does not run (below).
- The derivative's spare assignment check, which maps revision B's ECO
  cells onto the derivative's spare types, fails on the new layouts:
  revision B's ECO now uses an AND5x1 (`eco_cone_6`), for which the
  derivative's spares, planned from release 1.3's revision B with its base
  layers now frozen, have no type. Its revision B in metal alone does not
  use that cell (it has its own recipe), but the spare mix no longer
  covers every cell type of revision B. With one AND5x2 spare added at the
  guard cluster, the check left 43.7 ps on the worst guard path of the
  80.3 ps that it takes as revision B's guard slack, release 1.3's figure
  (a trial on run release_8's build, outside the tree). `make signoff`
  runs the check as a listed miss: it must fail with that one message, and
  the target fails if it passes or stops otherwise. Its test's slack case
  adds a spare of each missing type, so that it reaches the slack
  estimate; in run release_8 it stopped on the missing type first.

Open for the derivative's revision B (runs/compact_eco.rst and
runs/tile_pairing.rst):

- The guard paths meet setup at SS by 2.4 ps only (run ceco2): the label
  bits' registers are SDFHx1 cells about 25 um from the guard cluster,
  with no spare buffer left near them. The stage's own timing reads them
  19.2 ps worse than sign-off.
- A via of the change beside a held via on the same pin is judged by
  sign-off's DRC alone; the router's rules have no V1 corner rule.
- The die goal, as the derivative's (its own row in signoff/pending).
- Sign-off's equiv holds the routed netlist to the patched netlist before
  routing; rtl and gate simulation hold the function to the patched RTL.
- The ten line ends that the trim leaves on nets with wiring above M5 are
  clean in this layout, but no check guards them.

The compact derivative's functional setup at global placement is -77.9
ps, 8.6% of the period, beyond the 5% of the placed-slack target.

Open for the released builds, and listed here because no check fails on
them:

- Timing, power and drop figures rest on the macros' typical-only views and
  are estimates. Sign-off's power report charges each 256x64 macro about
  3.1 mW, above the requirements' 2 mW assumption, and the drop is met with
  that figure.
- Sign-off's DRC deck runs on a sample of the die's windows of 10 um (a
  fifth of them in each run). On the new layouts, every configuration
  passed five draws (seeds 2 to 5 with `make drc-seeds`,
  runs/tile_pairing.rst). Draws may overlap, and windows outside them are
  unchecked. No current-density limit was judged, because the kit has none.
- Hold is met at the fast corner by +10.6 ps (revision A), +10.7 ps
  (revision B) and +12.3 ps (speed grade), with no margin kept for a
  level above the block.
- Mutants that survive sign-off's run on the locked testbench: a lane
  reset held at 1 in the feeder's clock-gate enable (`rtl/chamfer_feeder.sv`)
  and `item_gate` held at 1 in the classifier (`rtl/classifier.sv`), each
  changing only when a clock gate opens or a register clear that the
  interface allows, by reasoning and not by a proof; and the clear
  condition of tile_control's `pending` flag inverted, which no testbench
  entry reaches (no entry fills every store while a tile opens) and which
  the unit test of tile_control kills (`make tile-control-mutants`).
- The tile time target is missed by tiles with more rasterizer work than
  the bound allows. The rasterizer takes 812 cycles a tile plus, for each
  trapezoid, two cycles for each seed word of the longer row of every row
  pair that it covers and two more, at least 8; tiles meet a mean of 2,200
  cycles only while that sum stays within 2,197 cycles on average (a tile
  of more than 173 trapezoids is above it) and their points fit the EPE
  unit's time (specification, "Throughput"). In `make measure`, 96 one-row
  lines of 16 words take 4,078 cycles a tile; the testbench's dense case
  takes 2,990 cycles a tile back to back by the formula, and its figure of
  3,340 is one interval after a sparser tile. The testbench's sustained
  workload has tiles of 300 to 1,000 seed words only.
- A single interval between two summaries is longer than the mean by the
  difference between the two tiles' times from first beat to summary, which
  grow with their points, so it exceeds 2,200 cycles after a tile with fewer
  points even where the mean meets the bound: striped tiles of 1,440 points
  (two in every beat of 24 rows) after flat ones end 610 cycles later after
  their first beat and give intervals of up to 2,699 cycles at a mean of
  2,089 (`make measure`, run `holds_stripes`). The sign-off goal on the testbench's
  `tile_cycles` takes the workload's longest interval, 2,180.
- A host must leave 4 `mask_clk` cycles between a header's handshake and
  the first pixel beat of its tile (measured need 3 at every period from
  1.25 to 30 ns); the design does not enforce it.
- With every store full and no pixel tile waiting, the engine drops the
  first finished map, so a host that runs more than five tiles ahead and
  then pauses its pixels loses that tile's map (the pixel tile gets
  `ABORT`).
- Global routing leaves one track of overflow on one gcell edge in
  revision A and in the speed grade; the detailed router clears it.
- LVS traces metal and vias to the cell pins; the kit has no device deck.
- In revision B, scan chains 8 and 14 each carry one more flop and their
  scan_out is the inverse of revision A's.
- The speed grade is placed at a density of 0.60 against revision A's
  0.62, to keep its EPE unit at 56.4% (61.2% at 0.62 in run layout2). Its
  worst setup path (+34.9 ps at SS, run grade1) is in the interpolator.
- The low-power variant's register clock gates raise the hold buffers from
  6,794 to 11,564 and the skew at SS from 17.4 to 46.1 ps on release 1.2's
  layouts. The EPE unit's
  reads of zero-weight window words (about 0.6 mW) are kept for the label
  guard, and no down-sizing pass was run. Its removed macro accesses rest on
  the point window of rows 4 to 27 and columns 4 to 123. It is not
  equivalent to revision A by the equivalence check (the macros are black
  boxes); its netlists are proved against its own RTL, and its function
  rests on the locked testbench and its read-data check.
- The read-data hold check (tests/memory_hold) sees what the 12 testbench
  runs exercise, in two-state simulation. Its comparison of signatures and
  access counts is seen to fail on its own only on logs that its test
  writes, not on a design whose changed outputs the bench accepts.

signoff/pending holds three rows: the die goal of the compact derivative
and of its revision B, and revision B's undecided equiv register
(`tool:`).

## RTL freeze

The RTL of revision A is frozen at commit 649bddb, with `LANES` = 4 and
the skewed distance banks. That commit mended four faults of tile pairing
(tests/tile_pairing) in the RTL that every configuration shares; releases
1.0 to 1.3 were built from the freeze before it, commit dab8f7b. Revision
B's RTL is eco/rtl.patch on top of it,
the speed grade uses revision A's RTL unchanged, and the low-power variant's
RTL is low_power/rtl.patch on top of it (macro clock gates, unused accesses
left out, a read-data check), made for the power report of
runs/low_power.rst. A later change to rtl/ needs a reason from a report, a review or a failing
test, given in its commit message.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout, ImageMagick, Python 3, `patch`, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, which also says
which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the case check, the test of the
read-data hold check's comparison, the low-power variant's source-tree
check, the compact derivative's pin table check, the revision B patches and
those of the derivative's revision B, the tests of the mask list and the
layout compare on bad inputs, the unit testbenches, the directed tile
pairing tests (`make tile-pairing`), the tile time, header-to-pixel and
pixel hold measurements with their bad inputs (`make measure`), sign-off's
lock, design, bench, coverage and mutant checks, the flow through global placement with its floorplan check,
equivalence of the placed netlist with the RTL, sign-off's early checks on
the placed DEF, and the reset X and scan shift checks.

`make signoff` builds the compact derivative and its views first and
signs off the derivative while it builds the derivative's revision B,
revision A to GDS, revision B by the ECO on revision A's routed database,
and the speed grade at 1.2 GHz and the low-power variant with their views;
then it signs off four, two side by side, then the derivative's revision B,
and runs the project's own checks on each, every check even when another
fails. A derivative's revision B that does not build fails the target but
stops none of the others. Run layout2 took 1 h 57 min with up to 35,091 MB
in use; run more than two sign-offs side by side and the machine runs out
of memory (a third was killed in run grade1). Both revisions of the derivative are signed off without
the release bars while their die goal stands in signoff/pending.
`make compact-eco-views` makes the derivative's revision B and writes its
views, spare list with the used spares marked and list of changed masks
into build/views/compact_eco, and `make checks-all-compact-eco` runs its
own checks.
`make compact-views` builds the derivative and writes its views, spare list
and pictures into build/views/compact, and `make checks-all-compact` runs
its own checks. `make views`, `make views-eco` and `make grade-1200-views` write the
GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of each into
build/views/revision_a, revision_b and speed_1200. `make eco` runs the ECO
alone (doc/eco.rst), `make grade-1200` builds the speed grade alone
(doc/implementation.rst), `make low-power` and `make low-power-views` the
low-power variant and its views (build/views/low_power), `make memory-hold`
runs the read-data hold check on every testbench run, and `make drc-seeds CONFIG=...` runs sign-off's
DRC on four more window draws. `make help` lists the other targets.
`build/` holds every generated file and is never committed.

## Documents

- doc/specification.rst: algorithms, units, memories, floorplan and clocking
- doc/interface.rst: ports, streams, registers, records and resets
- doc/implementation.rst: floorplan sizes, clock trees and power grid
- doc/eco.rst: revision B's ECO on the routed layout, and the derivative's
  revision B in metal alone
- doc/design_review.rst: review findings, fixes and covering tests
- doc/integration.rst: notes for the chip team, both revisions
- runs/: the run table and a record of each run that decided something;
  runs/speed_1200.rst for the speed grade, runs/low_power.rst for the
  low-power variant, runs/compact.rst for the compact derivative,
  runs/compact_eco.rst for its revision B
- signoff/: the sign-off configurations of both revisions, the speed grade,
  the low-power variant and the compact derivative, the limits and the
  pending list
