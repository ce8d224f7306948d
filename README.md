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
each macro port clocked only when it is enabled (66.2 mW against 119.8 mW).
The compact derivative, for the chip's next spin, has the low-power
variant's function in a die of its own sized from its cells, with every bus
in bit order and spare cells for changes in the metal layers alone; it is
in release 1.3 (tag `v1.3`) with its die goal open. Its revision B adds the
label guard in the metal and via layers alone, through those spares.
doc/integration.rst says which to take.

## Targets and results

The latest release is 1.3 (tag `v1.3`, commit 2d5df37, run release_7):
one clean run of `make signoff SIGNOFF_FLAGS=--release` on a fresh clone
with an empty build folder, in which every sign-off ended as planned and
the own checks of all five configurations passed (runs/release.rst).
Figures come from that run unless another run is named. Paths and power
that touch the macros rest on their typical-only views, so timing, power
and drop figures are estimates.

The requirements' targets, for the two revisions:

| Target | Limit | Revision A | Revision B | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, same limits | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | release_7 |
| Core clock setup, slow corner, extracted | 0.909 ns with 5% derates and 30 ps uncertainty | +40.6 ps | +40.5 ps | release_7 |
| Hold, fast corner, extracted | met, 8 ps uncertainty | +11.6 ps | +9.3 ps | release_7 |
| Tile time, sustained workload | at most 2,200 cycles | 2,180 cycles (straddle case 2,089) | 2,180 cycles | release_7 |
| Cells at first synthesis | about 55,000 | 54,916 (65,782 placed) | 55,452 (65,914 placed) | release_7 |
| `LANES` | 4 planned, 4 to 8 accepted | 4 | 4 | |
| Starting utilization | 52% | 52.10% (58.6% at the end) | same layout | release_7 |
| Outline | rectangle, 1.3:1, die at most 37,500 um2 | 215.9 x 167.0 um (36,070 um2) | same | release_7 |
| Static IR drop | 3% per rail | 1.55% VDD, 1.46% VSS at 119.8 mW | 1.55%, 1.46% at 119.9 mW | release_7 |
| Signal layers, monitor keep-out | M1 to M7; no cells or wires on M1 to M4 in 15 um | met | met | release_7 |
| DRC and LVS | clean | 0 violations in six draws; LVS clean (connectivity, no device deck) | same | release_7, drc-seeds |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 99.06%, 98.34%; 29 of 30, 19 of 20 | 99.06%, 98.35%; 29 of 30, 19 of 20 | release_7 |
| ECO size | at most 150 cells added, 300 moved | | 139 added, 0 moved, 7 removed | release_7 |
| Placed setup slack, ideal clocks | within about 5% of the period | -46.3 ps (5.1%), TNS -141.0 ps | same layout | release_7 |

The later builds, each with its own limits (runs/speed_1200.rst,
runs/low_power.rst, runs/compact.rst and runs/compact_eco.rst hold their
own targets in full):

| Build | Sign-off | Setup SS | Hold FF | Power | IR drop VDD, VSS | Die | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Speed grade, 1.2 GHz | SIGNOFF PASS (29 checks) | +26.5 ps at 0.833 ns | +11.2 ps | 127.8 mW | 1.62%, 1.55% | release 1.0's | release_7 |
| Low-power variant | SIGNOFF PASS (29 checks) | +34.5 ps | +11.4 ps | 66.2 mW (at most 100) | 0.43%, 0.72% | release 1.0's | release_7 |
| Compact derivative | SIGNOFF OPEN: 28 checks passed, die goal pending | +32.5 ps | +14.2 ps | 66.6 mW (at most 70) | 0.53%, 0.68% | 34,781 um2 (at most 34,300, pending) | release_7 (record compact_record_2) |
| Compact derivative, revision B (label guard in metal alone) | SIGNOFF OPEN: 28 checks passed, die goal pending | +0.8 ps | +14.6 ps | 66.6 mW (at most 70) | 0.53%, 0.68% | the derivative's | compact_eco_record (commit 3d9f3d2) |

The compact derivative's placed setup slack, ideal clocks, is -313.0 ps on
the scan enable's paths before its tree is repaired, and -60.3 ps (6.6% of
the period, TNS -92.0 ps) on the functional paths, with the scan ports held
at 0 (`make compact-placed-slack` on release_7's placed database), on a
path in the classifier (`u_classifier.s1_needed_high[0]` to `s2_needed[16]`).

## Status

Revision B of the compact derivative (runs/compact_eco.rst) puts the
label guard onto the derivative's routed layout in the metal and via
layers alone: 118 spare cells taken into function, no cell added, moved,
removed or resized, 234 nets rerouted on M1 to M5, and only the masks of
M1 to M5 and V1 to V4 changed. Its clean sign-off with `--record` (run
compact_eco_record, commit 3d9f3d2) ended SIGNOFF OPEN with 28 checks
passed and only the derivative's die goal pending, and its own checks
passed (the spare patch script's test after a fix in commit 918a4d0). It
is not in a release yet: release 1.4, the clean `make signoff` of six
configurations, has not run.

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

Closed: the RTL (frozen, see below) and its testbench (12 runs, `BENCH PASS`
on RTL and on the synthesized and routed netlists of both revisions, the
speed grade, the low-power variant and the compact derivative),
coverage and mutants, equivalence of the placed, routed and ECO netlists with
their RTL, clock-domain crossings, timing in both modes at the slow, typical
and fast corners, placement, routing, DRC and LVS, the ECO's frozen checks,
and the project's own scan shift, reset X and target checks for all five,
with the macro clock gate check of the variant and the derivative; for the
derivative's revision B, the frozen checks of a change in metal alone and
its own checks (run compact_eco_record).

The compact derivative (runs/compact.rst) has the low-power variant's
function in its own die of 212.040 x 164.031 um with every bus in bit
order and every functional input captured within 20 um of its pin, 934
spare cells and a clock balance stage after routing: setup +32.5 ps at SS,
hold +14.2 ps at FF, 66.6 mW, 6,275 hold buffers, no global-route overflow,
and six DRC draws clean.

Open for the compact derivative (each with its attempts in
runs/compact.rst):

- The die goal, 34,781 against 34,300 um2, 1.4% over (signoff/pending): no
  register could be stored inverted, because sign-off's rtl check and the
  equivalence job matched none of the trial's 173, and the other attempts
  each conflict with a plan item.
- `core_clk` skew 33.1 ps at SS against 25 ps (21.3 ps at FF).
- The two north distance banks' clock pins arrive 33.4 and 23.2 ps after
  their request registers at SS against about 10 ps (the other macros'
  within 17.0 ps).
- The spare cells are 1.9% of the cells against about 1.2%: the plan's
  island mix at 25 um and a guard cluster of twice revision B's cells do
  not fit in 1.2%.
- No down-sizing pass: three forms were tried, and each gave back no area
  once hold was repaired again, or overflowed global routing.
- The label guard's spare assignment keeps at least 36.6 of revision B's
  80.3 ps on every guard path (estimated with half-perimeter wires).

Open for the derivative's revision B (runs/compact_eco.rst):

- The die goal, as the derivative's (its own row in signoff/pending).
- Its guard paths meet setup at SS by 0.8 ps only: the label bits reach
  the guard cluster 20 um away from SDFHx1 outputs, and no spare buffer is
  free near the window register.
- Sign-off's equiv holds the routed netlist to the patched netlist before
  routing; against the patched RTL's own synthesis one interpolator
  register was left undecided. rtl and gate simulation hold the function
  to the patched RTL.
- The change's own timing reads the guard paths 20 ps worse than sign-off,
  from its extraction; DRC ran on one draw only, and `make drc-seeds` has
  not run on it.

The compact derivative's functional setup at global placement is -60.3
ps, 6.6% of the period, beyond the 5% of the placed-slack target.

Open for the released builds, and listed here because no check fails on
them:

- Timing, power and drop figures rest on the macros' typical-only views and
  are estimates. Sign-off's power report charges each 256x64 macro about
  3.1 mW, above the requirements' 2 mW assumption, and the drop is met with
  that figure.
- Sign-off's DRC deck runs on a sample of the die's windows of 10 um (a
  fifth of them in each run). Five more draws of each of the five layouts
  (seeds 1 to 5, `make drc-seeds`) passed as well. Draws may overlap, and
  windows outside the six draws are unchecked (runs/release.rst). No
  current-density limit was judged, because the kit has none.
- Hold is met at the fast corner by +11.6 ps (revision A), +9.3 ps
  (revision B) and +11.2 ps (speed grade), with no margin kept for a level
  above the block.
- Mutants that survive: a lane reset held at 1 in the feeder's clock-gate enable (`rtl/chamfer_feeder.sv`) and `item_gate` held at 1 in the classifier (`rtl/classifier.sv`), in both revisions, the speed grade and the low-power variant. Each changes only when a clock
  gate opens or a register clear that the interface allows, by reasoning
  and not by a proof.
- Setup after global placement, the layout's own estimate with ideal
  clocks and before the repair that follows placement, is -46.3 ps in run
  release_5, as in release_2 and release_3. That is 0.8 ps beyond 5% of the period
  (45.5 ps), on a path
  through a divider of the extractor
  (`u_extractor.g_divide[2].u_divider.remainder_first[11]`). Repair after
  placement and after the tree closes it, and sign-off's setup slack is
  +40.6 ps.
- Global routing leaves one track of overflow on one gcell edge, in
  revision A on M4 at the top of the south bank row and in the speed grade
  too, and two tracks in the low-power variant; the detailed router clears
  them.
- LVS traces metal and vias to the cell pins; the kit has no device deck.
- In revision B, scan chains 9 and 14 each carry one more flop and their
  scan_out is the inverse of revision A's.
- The speed grade's worst setup path is the port path from `m_res_tready`
  into the result output (+26.5 ps at SS), where the 450 ps budget outside
  the block leaves 353 ps of the 833 ps period inside it. Its 8.0 mW more
  than revision A follow the clock rate (runs/low_power.rst): its workload
  takes 2.3% less energy in 8.4% less time.
- The low-power variant's register clock gates raise the hold buffers from
  6,794 to 11,564 and the skew at SS from 17.4 to 46.1 ps. The EPE unit's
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

signoff/pending holds two rows: the die goal of the compact derivative and
of its revision B.

## RTL freeze

The RTL of revision A is frozen at commit dab8f7b, with `LANES` = 4 and
the skewed distance banks. Revision B's RTL is eco/rtl.patch on top of it,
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
layout compare on bad inputs, the unit testbenches, sign-off's lock, design, bench, coverage and
mutant checks, the flow through global placement with its floorplan check,
equivalence of the placed netlist with the RTL, sign-off's early checks on
the placed DEF, and the reset X and scan shift checks.

`make signoff` builds the compact derivative, its revision B and their
views first and signs off the derivative while it builds revision A to
GDS, makes revision B by the ECO on revision A's routed database, and
builds the speed grade at 1.2 GHz and the low-power variant with their
views; then it signs off four, two side by side, then the derivative's
revision B, and runs the project's own checks on each (five configurations
took 2 h 54 min in run release_7, with up to 36,055 MB in use; six have not
run together yet). Both revisions of the derivative are signed off without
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
