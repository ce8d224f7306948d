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
with the same outline, pins, macros, power grid and clock tree.
doc/integration.rst says which to take.

## Targets and results

Release 1.0 is tag `v1.0`, commit b6f20d7. Every figure below comes from
one clean run of `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of
that commit (run release_2, record in runs/release.rst, figures in
runs/signoff.csv) unless another run is named. Paths and power that touch the
macros rest on their typical-only views, so timing, power and drop figures
are estimates.

| Target | Limit | Revision A | Revision B | Run |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, same limits | SIGNOFF PASS | SIGNOFF PASS | release_2 |
| Core clock setup, slow corner, extracted | 0.909 ns with 5% derates and 30 ps uncertainty | +40.6 ps | +40.5 ps | release_2 |
| Hold, fast corner, extracted | met, 8 ps uncertainty | +11.6 ps | +9.3 ps | release_2 |
| Tile time, sustained workload | at most 2,200 cycles | 2,180 cycles (straddle case 2,089) | 2,180 cycles (straddle case 2,089) | release_2 (bench) |
| Cells at first synthesis | about 55,000 (planned) | 54,916 cells (54,818 logic cells); 65,782 placed | 55,452 cells; 65,914 placed | release_2 |
| `LANES` | 4 planned, 4 to 8 accepted | 4 | 4 | |
| Starting utilization | 52% | 52.10%, 58.6% at the end | same layout | release_2 |
| Outline | rectangle, 1.3:1, die at most 37,500 um2 | 1.3012:1, die 215.9 x 167.0 um (36,070 um2) | same | release_2 |
| SLVT share | at most 28% of cells | 4.9% | 4.9% | release_2 |
| Static IR drop | 3% per rail | 1.55% VDD, 1.46% VSS at 119.8 mW | 1.55% VDD, 1.46% VSS at 119.9 mW | release_2 |
| Signal layers | M1 to M7 | no net above M7 | no net above M7 | release_2 |
| Monitor keep-out, 15 um | no cells, no wires on M1 to M4 | none inside | none inside | release_2 |
| DRC and LVS | clean | 0 DRC violations; LVS traced metal and vias to the cell pins (the kit has no device deck), clean | same | release_2 |
| Coverage | 90% of lines and branches | 99.06% and 98.34% | 99.06% and 98.35% | release_2 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release_2 |
| ECO size | at most 150 cells added, 300 moved | | 139 added, 0 moved, 7 removed | release_2 |
| Placed setup slack, slow corner, ideal clocks | within about 5% of the period | -46.3 ps (5.1% of the period), TNS -141.0 ps | | release_2 (global placement) |

## Status

Both revisions are signed off: the clean `make signoff` of run release_2
(commit b6f20d7, 74 minutes) ended in SIGNOFF PASS for revision A and for
revision B, with the same limits, and the project's own checks of both
passed. The first clean run (release_1, commit 108c162) failed revision B's
drop check on a stale bump source in its configuration; runs/release.rst
has both. `v1.0` is tagged on b6f20d7. The figures above are those of
release_2; the README itself was updated after the tag.

Closed: the RTL (frozen, see below) and its testbench (12 runs, `BENCH PASS`
on RTL and on the synthesized and routed netlists of both revisions),
coverage and mutants, equivalence of the placed, routed and ECO netlists with
their RTL, clock-domain crossings, timing in both modes at the slow, typical
and fast corners, placement, routing, DRC and LVS, the ECO's frozen checks,
and the project's own scan shift, reset X and target checks for both
revisions.

Open, and listed here because no check fails on them:

- Timing, power and drop figures rest on the macros' typical-only views and
  are estimates. Sign-off's power report charges each 256x64 macro about
  3.1 mW, above the requirements' 2 mW assumption, and the drop is met with
  that figure.
- Sign-off's DRC deck runs on a sample of the die's windows of 10 um (a
  fifth of them in each run). Four more draws of each revision (seeds 2 to
  5, `make drc-seeds`) passed as well, and windows outside the five draws
  are unchecked (runs/release.rst). No current-density limit was judged,
  because the kit has none.
- Hold is met at the fast corner by +11.6 ps (revision A) and +9.3 ps
  (revision B), with no margin kept for a level above the block.
- Mutants that survive: a lane reset held at 1 in the feeder's clock-gate enable (`rtl/chamfer_feeder.sv`) and `item_gate` held at 1 in the classifier (`rtl/classifier.sv`), in both revisions. Each changes only when a clock
  gate opens or a register clear that the interface allows, by reasoning
  and not by a proof.
- Setup after global placement, the layout's own estimate with ideal
  clocks and before the repair that follows placement, is -46.3 ps in run
  release_2. That is 0.8 ps beyond 5% of the period (45.5 ps), on a path
  through a divider of the extractor
  (`u_extractor.g_divide[2].u_divider.remainder_first[11]`). Repair after
  placement and after the tree closes it, and sign-off's setup slack is
  +40.6 ps.
- Global routing leaves one track of overflow on one M4 edge at the top of
  the south bank row; the detailed router clears it.
- Run release_2 judged revision B's placement with every synthesis-named
  gate excepted. Its configuration now excepts only the seven removed gates
  of the old CONTROL read data, by name. With it, `frozen` alone passed on
  release_2's build (run frozen_check, 0 cells moved), and no whole sign-off
  has run with it yet.
- In revision B, scan chains 9 and 14 each carry one more flop and their
  scan_out is the inverse of revision A's.

signoff/pending is empty.

## RTL freeze

The RTL of revision A is frozen at commit dab8f7b, with `LANES` = 4 and
the skewed distance banks. Revision B's RTL is eco/rtl.patch on top of it.
A later change to rtl/ needs a reason from a report, a review or a failing
test, given in its commit message.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout, ImageMagick, Python 3, `patch`, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, which also says
which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the case check, the revision B
patches, the unit testbenches, sign-off's lock, design, bench, coverage and
mutant checks, the flow through global placement with its floorplan check,
equivalence of the placed netlist with the RTL, sign-off's early checks on
the placed DEF, and the reset X and scan shift checks.

`make signoff` builds revision A to GDS, makes revision B by the ECO on
revision A's routed database, writes the hand-off views of both, runs a
whole sign-off of each in turn and then the project's own checks on each
(about 75 minutes on 15 cores, up to 36 GB). `make views` and
`make views-eco` write the GDS, LEF, Liberty at each corner, netlist, SPEF
and SDC of each revision into build/views/revision_a and revision_b. `make
eco` runs the ECO alone (doc/eco.rst). `make help` lists the other targets.
`build/` holds every generated file and is never committed.

## Documents

- doc/specification.rst: algorithms, units, memories, floorplan and clocking
- doc/interface.rst: ports, streams, registers, records and resets
- doc/implementation.rst: floorplan sizes, clock trees and power grid
- doc/eco.rst: revision B's ECO on the routed layout
- doc/design_review.rst: review findings, fixes and covering tests
- doc/integration.rst: notes for the chip team, both revisions
- runs/: the run table and a record of each run that decided something
- signoff/: the sign-off configurations of both revisions, the limits and
  the pending list
