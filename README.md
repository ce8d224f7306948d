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
in release 1.3 (tag `v1.3`) with its die goal open.
doc/integration.rst says which to take.

## Targets and results

The latest release is 1.3 (tag `v1.3`, commit 2d5df37, run release_7).
The figures of all five columns come from one clean run of `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of commit 2d5df37 with an empty
build folder (run release_7, record in runs/release.rst; the derivative
signed off without the release bars, since its die goal is pending) unless
another run is named. Every sign-off of that run ended as planned and the
own checks of all five passed (`make signoff` exit 0). Its
record check compared them with runs/signoff.csv, written by run release_2
(release 1.0, tag `v1.0`, commit b6f20d7) for both revisions, by run
grade_1200_record (commit e130ae5) for the speed grade, by run lp_record
(commit 8094c9a) for the low-power variant and by run compact_record_2
(commit b0b3558) for the compact derivative, and every figure equalled its
record; the four released configurations' figures are release 1.2's. The
derivative's rows marked "target script" come from the project's own
checks on compact_record_2's build and of release_7 itself, whose
derivative layout is compact_record_2's (the same DEF). How the
speed grade was closed is in runs/speed_1200.rst, the low-power variant in
runs/low_power.rst, the derivative in runs/compact.rst. Paths and power
that touch the macros rest on their typical-only views, so timing, power
and drop figures are estimates.

| Target | Limit | Revision A | Revision B | Speed grade 1.2 GHz | Low-power variant | Run | Compact derivative (release_7; record compact_record_2) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, same limits | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) | release_7 | SIGNOFF OPEN: 28 checks passed, the die goal pending |
| Core clock setup, slow corner, extracted | 0.909 ns (speed grade 0.833 ns) with 5% derates and 30 ps uncertainty | +40.6 ps | +40.5 ps | +26.5 ps at 0.833 ns | +34.5 ps | release_7 | +32.5 ps |
| Hold, fast corner, extracted | met, 8 ps uncertainty | +11.6 ps | +9.3 ps | +11.2 ps | +11.4 ps | release_7 | +14.2 ps |
| Tile time, sustained workload | at most 2,200 cycles | 2,180 cycles (straddle case 2,089) | 2,180 cycles (straddle case 2,089) | 2,180 cycles (straddle case 2,089), 1.82 us a tile at 1.2 GHz | 2,180 cycles (straddle case 2,089) | release_7 | 2,180 cycles (straddle case 2,089) |
| Cells at first synthesis | about 55,000 (planned) | 54,916 cells (54,818 logic cells); 65,782 placed | 55,452 cells; 65,914 placed | 55,990 cells (55,877 logic cells); 67,268 placed | 49,513 cells; 64,988 placed | release_7 | 50,447 cells with 934 spares; 60,954 placed |
| `LANES` | 4 planned, 4 to 8 accepted | 4 | 4 | 4 | 4 |  | 4 |
| Starting utilization | 52% | 52.10%, 58.6% at the end | same layout | 52.22%, 58.8% at the end | 49.88% in release 1.0's die, 57.4% at the end | release_7 | 52.08% in its own die, 58.8% at the end (target script) |
| Outline | rectangle, 1.3:1, die at most 37,500 um2 | 1.3012:1, die 215.9 x 167.0 um (36,070 um2) | same | release 1.0's die, pins, straps and bumps (target script against revision A) | release 1.0's die, pins, straps and bumps (target script against revision A) | release_7 (target script) | 1.3010:1, die 212.040 x 164.031 um (34,781 um2), over its own goal of 34,300 um2 (pending) |
| SLVT share | at most 28% of cells | 4.9% | 4.9% | 4.6% | 5.1% | release_7 | 4.2% (target script) |
| Power, sign-off workload | at most 100 mW, variant only | 119.8 mW | 119.9 mW | 127.8 mW | 66.2 mW | release_7 | 66.6 mW (at most 70) |
| Static IR drop | 3% per rail | 1.55% VDD, 1.46% VSS at 119.8 mW | 1.55% VDD, 1.46% VSS at 119.9 mW | 1.62% VDD, 1.55% VSS at 127.8 mW | 0.43% VDD, 0.72% VSS at 66.2 mW | release_7 | 0.53% VDD, 0.68% VSS at 66.6 mW |
| Signal layers | M1 to M7 | no net above M7 | no net above M7 | no net above M7 | no net above M7 | release_7 | no net above M7 |
| Monitor keep-out, 15 um | no cells, no wires on M1 to M4 | none inside | none inside | none inside | none inside | release_7 | none inside |
| DRC and LVS | clean | 0 DRC violations; LVS traced metal and vias to the cell pins (the kit has no device deck), clean | same | 0 DRC violations, LVS clean | 0 DRC violations in six draws, LVS clean | release_7 | 0 DRC violations in six draws, LVS clean |
| Coverage | 90% of lines and branches | 99.06% and 98.34% | 99.06% and 98.35% | 99.06% and 98.48% | 99.06% and 98.37% | release_7 | 99.06% and 98.37% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release_7 | 29 of 30, 19 of 20 |
| ECO size | at most 150 cells added, 300 moved | | 139 added, 0 moved, 7 removed |  |  | release_7 |  |
| Placed setup slack, slow corner, ideal clocks | within about 5% of the period | -46.3 ps (5.1% of the period), TNS -141.0 ps | | -21.1 ps at 0.833 ns (2.5%), TNS -61.4 ps | -45.2 ps (5.0%), TNS -78.7 ps (global placement) | release_7 (global placement) | -313.0 ps on the scan enable's paths before its tree is repaired (global placement) |
| Derivative: die | its own, at most 34,300 um2 | | | | | | 34,781 um2, 1.4% over (pending) |
| Derivative: `core_clk` skew | at most 25 ps at SS, bounded at FF | 17.4 ps | | | 46.1 ps | | 33.1 ps at SS, 21.3 ps at FF (missed; target script) |
| Derivative: hold buffers | at most revision A's 6,794 | 6,794 | | | 11,564 | | 6,275 |
| Derivative: macro clock pins | within about 10 ps of their request registers | | | | 9.4 ps at SS, 11.3 ps at FF | | up to 33.4 ps at SS, 27.0 ps at FF, at the two north distance banks; the others within 17.0 and 7.6 ps (missed) |
| Derivative: pins | each bus in bit order, captured within about 20 um | | | | | | 324 pins in table order; all 133 functional inputs captured within 20 um |
| Derivative: spare cells | about 1.2% of cells | | | | | | 934 (1.9%, missed); label guard paths keep at least 36.6 of 80.3 ps |
| Derivative: global-route overflow | none | 1 track | | 1 track | 2 tracks | | none |

## Status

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
with the macro clock gate check of the variant and the derivative.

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

signoff/pending holds one row: the compact derivative's die goal.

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
check, the compact derivative's pin table check, the revision B patches, the unit testbenches, sign-off's lock, design, bench, coverage and
mutant checks, the flow through global placement with its floorplan check,
equivalence of the placed netlist with the RTL, sign-off's early checks on
the placed DEF, and the reset X and scan shift checks.

`make signoff` builds the compact derivative and its views first and signs
it off while it builds revision A to GDS, makes revision B by the ECO on
revision A's routed database, and builds the speed grade at 1.2 GHz and the
low-power variant with their views; then it signs off the other four, two
side by side, and runs the project's own checks on each (2 h 54 min in
run release_7, with up to 36,055 MB in use). The
derivative is signed off without the release bars while its die goal
stands in signoff/pending.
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
- doc/eco.rst: revision B's ECO on the routed layout
- doc/design_review.rst: review findings, fixes and covering tests
- doc/integration.rst: notes for the chip team, both revisions
- runs/: the run table and a record of each run that decided something;
  runs/speed_1200.rst for the speed grade, runs/low_power.rst for the
  low-power variant, runs/compact.rst for the compact derivative
- signoff/: the sign-off configurations of both revisions, the speed grade,
  the low-power variant and the compact derivative, the limits and the
  pending list
