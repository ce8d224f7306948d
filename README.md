# Stonewall-EPE

Stonewall-EPE is the edge placement error engine of one beamlet of an e-beam
inspection processor. It takes a tile of 128 x 32 pixels and the trapezoids of
the same tile's design, finds the subpixel contour in the image, builds a signed
distance map of the design, and reports the edge placement error of every
contour point in sixteenths of a pixel, with outliers, broken features, bridges
and a per-tile summary. It is built for ASAP7 at 1.1 GHz with 16 SRAM macros.

![Routed layout](doc/images/routed.png)

The picture shows the routed block (216 x 166 um core): seed and distance
banks in facing pairs along the north and south edges, the line buffers on the
west edge, the contour queue in the centre and the monitor keep-out in the
south-west corner.

## Targets and results

Figures come from the layout and sign-off runs named in the last column,
recorded in runs/runs.csv. Run layout_3_routed is the layout of commit
a3009f7 with the RTL of 4fd0084. Paths and power that touch the macros rest on their
typical-only views, so timing, power and drop figures are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock setup, slow corner, extracted | 0.909 ns with 5% derates and 30 ps uncertainty | +36.3 ps | layout_3_routed |
| Hold, fast corner, extracted | met, 8 ps uncertainty | +4.9 ps | layout_3_routed |
| Tile time, sustained workload | at most 2,200 cycles | 1,789 cycles | bench, `test=workload` |
| Cells at first synthesis, `LANES` = 4 | about 50,000 | 56,560 logic cells | runs/lanes.rst |
| Chosen `LANES` and its cells | 4 to 8 | 8: 62,252 logic cells at first synthesis, 69,315 cells routed | runs/lanes.rst, layout_3_routed |
| Placed setup slack, slow corner, ideal clocks | within about 5% of the period | +27.3 ps | trial_placement_3 |
| Starting utilization | 52% | 52.09%, 58.38% at the end | layout_3_routed |
| Outline | rectangle, 1.3:1 | 1.3011:1 | layout_3_routed |
| SLVT share | at most 28% of cells | 3.8% | layout_3_routed |
| Static IR drop | 3% per rail | 1.67% VDD, 1.51% VSS at 123.0 mW | layout_3_routed |
| Signal layers | M1 to M7 | no net above M7 | layout_3_routed |
| Monitor keep-out, 15 um | no cells, no wires on M1 to M4 | none inside | layout_3_routed |
| DRC and LVS | clean | 0 DRC violations; LVS traced metal and vias to the cell pins (the kit has no device deck), clean | layout_3_routed |
| Coverage | 90% of lines and branches | 99.1% and 98.5% | layout_3_routed |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | layout_3_routed |

## Status

The block is signed off: the whole run of `make signoff` on the layout of
a3009f7 (run layout_3_routed, records in runs/layout_closure.rst and
runs/signoff.csv) ended in SIGNOFF PASS, and the project's own checks after
it passed. The functional ECO has not been started.

Closed: the RTL and its testbench (12 runs, `BENCH PASS` on RTL and on the
synthesized and routed netlists), coverage and mutants, equivalence of the
placed and routed netlists with the RTL, clock-domain crossings, timing in
both modes at the slow, typical and fast corners, placement, routing, DRC and
LVS, and the project's own scan shift, reset X and target checks.

Open, and listed here because no check fails on them:

- Timing, power and drop figures rest on the macros' typical-only views and
  are estimates.
- Sign-off's DRC deck runs on 83 of the die's 414 windows of 10 um; with a
  second draw (`--seed 2`) 166 windows have passed. No current-density
  limit was judged, because the kit has none.
- Hold is met by 4.9 ps at the fast corner, with no margin kept for a level
  above the block.
- Two mutants survive: an inverted `~clear_counts_seen` in
  `rtl/core_status.sv` and a stuck `probe_newer` in `rtl/tile_control.sv`.
  By reasoning, not by a proof, neither changes what the interface lets a
  test see.
- Gate-level runs start from three random states, so they meet a random
  power-up state of the register file only by chance. At power-up the
  handshakes are judged from the edge at which the logic clears, as
  doc/interface.rst states.

signoff/pending is empty.

Deviation from the plan: `LANES` is 8, not the value whose count lies
nearest 50,000 (4). With 4 lanes the sustained workload took 2,412 cycles a
tile, over the 2,200-cycle limit, because the EPE unit's time per tile varies
with the number of points whose window straddles a map word. The
requirements accept 4 to 8 lanes. runs/lanes.rst has the figures.

## RTL freeze

The RTL is frozen at commit 4fd0084. A later change to rtl/ needs a
reason from a report, a review or a failing test, given in its commit message.

## Using the repository

You need the installed sign-off command `signoff`, which is the project's
sign-off, Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout, ImageMagick, Python 3, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, which also says
which tool runs each step.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, the case check, the unit
testbenches, sign-off's lock, design, bench, coverage and mutant checks, the
flow through global placement with its floorplan check, equivalence of the
placed netlist with the RTL, sign-off's early checks on the placed DEF, and
the reset X and scan shift checks.

`make signoff` builds every stage to GDS and the hand-off views, runs the
whole sign-off and then the project's own checks (about an hour on 15 cores
and up to 36 GB). `make views` writes the GDS, LEF, Liberty at each
corner, netlist, SPEF and SDC into build/views. `make help` lists the other
targets. `build/` holds every generated file and is never committed.

## Documents

- doc/specification.rst: algorithms, units, memories, floorplan and clocking
- doc/interface.rst: ports, streams, registers, records and resets
- doc/implementation.rst: floorplan sizes, clock trees and power grid
- doc/design_review.rst: review findings, fixes and covering tests
- doc/integration.rst: notes for the chip team
- doc/eco.rst: revision B's layout ECO on revision A's routed database
- runs/: the run table and a record of each run that decided something
- signoff/: the sign-off configuration, the limits and the pending list
