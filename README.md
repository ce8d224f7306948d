# Stonewall-EPE

Stonewall-EPE is the edge placement error engine of one beamlet of an e-beam
inspection processor. It takes a tile of 128 x 32 pixels and the trapezoids of
the same tile's design, finds the subpixel contour in the image, builds a signed
distance map of the design, and reports the edge placement error of every
contour point in sixteenths of a pixel, with outliers, broken features, bridges
and a per-tile summary. It is built for ASAP7 at 1.1 GHz with 16 SRAM macros.

The layout picture appears here once a placed design exists.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner | 0.909 ns, 5% derate, 30 ps uncertainty | not run | |
| Tile time, sustained workload | at most 2,200 cycles | not run | |
| Starting utilization | 52% | not run | |
| Outline | rectangle, 1.3:1 | not run | |
| SLVT share | at most 28% of cells | not run | |
| Static IR drop | 3% per rail | not run | |
| Signal layers | M1 to M7 | not run | |
| Cells | about 50,000, ceiling 100,000 | not run | |

## Status

Nothing is signed off. The specification, interface and review table are
written; the RTL, testbench and flow are being built.

## Using the repository

You need the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Python 3, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst.

The test command, which CI runs, is:

    make ci

`make help` lists the other targets. `build/` holds every generated file and
is never committed.

## Documents

- doc/specification.rst: algorithms, units, memories and tile schedule
- doc/interface.rst: ports, streams, registers, records and resets
- doc/design_review.rst: review findings, fixes and covering tests
- doc/integration.rst: notes for the chip team
- runs/: the run table and a record of each run that decided something
