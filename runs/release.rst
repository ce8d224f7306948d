Release runs
============

Release 1.4: run release_9, tag v1.4 (commit 66ec225)
------------------------------------------------------

Run release_9 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 66ec225 with an empty build folder, beside the locked set,
started at 17:55 UTC and ended at 20:49 UTC with ``make signoff`` exit 0
(2 h 54 min wall clock). As in release_8, the derivative's two revisions
and revision B ran without the release bars, since their pending rows
stand (the die goal; revision B's ``tool:`` row). Memory in use was at most
34,680 MB.

Every sign-off ended as in release_8: revision A, the speed grade and the
low-power variant SIGNOFF PASS with the release bars; revision B SIGNOFF
OPEN with only its undecided equiv register open; the derivative and its
revision B SIGNOFF OPEN with only their die goal open. The record check
passed in all six, so every figure equals the rows of runs/signoff.csv
(runs layout2, grade1, layout2_eco and ceco2), and every final DEF is byte
for byte release_8's, so the five DRC draws of each layout stand. The
pictures that the run drew again differ from the committed ones only in
their file metadata (no pixel differs)::

  SIGNOFF OPEN stonewall_epe_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN stonewall_epe_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN stonewall_epe_compact_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (each of the six)
          error registers: 1 of 15321 registers' next states are undecided: u_epe.u_interpolator.scaled_q[13]   (revision B)
          fail die_area_um2: 34781 (at most 34300)   (the derivative and its revision B)
  figures (revision A): synth_cells=54879 cell_area_um2=10687 power_mw=119.57 setup_slack_ns=0.02681 hold_slack_ns=0.010583
  figures (revision B): synth_cells=56363 cell_area_um2=10702 power_mw=119.59 setup_slack_ns=0.025714 hold_slack_ns=0.010663
  figures (speed grade): synth_cells=55524 cell_area_um2=10769 power_mw=127.65 period_ns=0.833 setup_slack_ns=0.034937 hold_slack_ns=0.012309
  figures (variant): synth_cells=49884 cell_area_um2=10309 power_mw=65.737 setup_slack_ns=0.032986 hold_slack_ns=0.011755
  figures (derivative): synth_cells=50818 die_area_um2=34781 cell_area_um2=10126 power_mw=66.935 setup_slack_ns=0.036723 hold_slack_ns=0.01184
  figures (derivative, revision B): synth_cells=62373 die_area_um2=34781 cell_area_um2=10126 power_mw=66.97 setup_slack_ns=0.002388 hold_slack_ns=0.01184

The own checks ran with ``make -k`` and all passed: reset X 24 of 24 and
scan shift 17 of 17 in each of the six (with their bad-input cases failing
as they must), ``measure: all targets met`` six times with the target
script's tests, every functional input of the derivative captured within
20 um, the macro gate check 20 of 20 on the variant (after the tree and
routed) and the derivative (20 failures on revision A's layout, as it
must), the derivative's spare
tests (all three cases failing as they must, the slack case now with one
AND5x2 spare added so that it reaches its estimate), and the derivative's
revision B's spare patch test (6 of 6), DEF compare tests (24 of 24) and
mask list test. The derivative's spare assignment ran as its listed miss, failing
with the one listed message::

  spare test small_slack: 1 spares added for types the layout lacks
  spare test small_slack: passed, the check failed as it should
  spare_assignment: FAIL 1 cells need a spare AND5x2_ASAP7_75t_R, the layout has 0
  checks-all-compact: the spare assignment fails as listed (a listed miss, README)
  def_compare tests: 24 passed, 0 failed
  mask diff test: PASS

Tag ``v1.4`` is set on 66ec225. Release 1.4 holds revision A, revision B,
the speed grade, the low-power variant, the compact derivative and its
revision B, from the RTL of commit 649bddb.

Run release_8, no release (commit 8ba7dad)
------------------------------------------

Release 1.4 is to add the derivative's revision B, and to carry the tile
pairing mend (commit 649bddb) in every configuration. Run release_8 is
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 8ba7dad
with an empty build folder, beside the locked set, started at 13:17 UTC
and ended at 16:28 UTC with ``make signoff`` exit 2 (3 h 11 min wall
clock). The derivative's two revisions ran without the release bars, since
their die goal stands in signoff/pending, and so did revision B, whose
undecided equiv register stands there under a ``tool:`` row (commit
607b1a8). Memory in use was at most 40,705 MB.

Every sign-off ended as expected: revision A, the speed grade and the
low-power variant SIGNOFF PASS with the release bars; revision B SIGNOFF
OPEN with only that register open; the derivative and its revision B
SIGNOFF OPEN with only their die goal open. The record check passed in all
six, so every figure equals the rows of runs/signoff.csv from runs
layout2, grade1, layout2_eco and ceco2, and every final DEF is byte for
byte the DEF of those runs' builds (so the DRC draws 2 to 5 on those
builds stand for this layout too)::

  SIGNOFF OPEN stonewall_epe_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN stonewall_epe_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN stonewall_epe_compact_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (each of the six)
  figures (revision A): synth_cells=54879 cell_area_um2=10687 power_mw=119.57 setup_slack_ns=0.02681 hold_slack_ns=0.010583
  figures (revision B): synth_cells=56363 cell_area_um2=10702 power_mw=119.59 setup_slack_ns=0.025714 hold_slack_ns=0.010663
  figures (speed grade): synth_cells=55524 cell_area_um2=10769 power_mw=127.65 period_ns=0.833 setup_slack_ns=0.034937 hold_slack_ns=0.012309
  figures (variant): synth_cells=49884 cell_area_um2=10309 power_mw=65.737 setup_slack_ns=0.032986 hold_slack_ns=0.011755
  figures (derivative): synth_cells=50818 die_area_um2=34781 cell_area_um2=10126 power_mw=66.935 setup_slack_ns=0.036723 hold_slack_ns=0.01184
  figures (derivative, revision B): synth_cells=62373 die_area_um2=34781 cell_area_um2=10126 power_mw=66.97 setup_slack_ns=0.002388 hold_slack_ns=0.01184

The own checks ran with ``make -k``. Those of revision A, revision B, the
speed grade, the low-power variant and the derivative's revision B passed,
and the derivative's but for one: reset X 24 of 24 and scan shift 17 of 17
in each of the six (with their bad-input cases failing as they must),
``measure: all targets met`` six times with the target script's tests,
every functional input of the derivative captured within 20 um, the macro
gate check 20 of 20 on the variant and the derivative (20 failures on
revision A's layout, as it must), and the derivative's revision B's spare
patch test (6 of 6), DEF compare tests (24 of 24) and mask list test. The
derivative's spare test failed in its slack case, because the spare
assignment stops on revision B's AND5x1 first, as on layout2's build
(runs/tile_pairing.rst), so make did not reach the spare assignment
itself::

  spare test barred_plan: passed, the check failed as it should
  spare test missing_type: passed, the check failed as it should
  spare test small_slack: FAIL, the check stopped for another reason:
  spare_assignment: FAIL 1 cells need a spare AND5x2_ASAP7_75t_R, the layout has 0
  make: *** [Makefile:105: signoff] Error 1

``make signoff`` therefore ended with exit 2, and no tag was set: release
1.4 needs that check's miss settled (the derivative's spare mix, planned
from revision B's cells of release 1.3, has no AND5 type, and its base
layers are frozen) or accepted, and one clean run.


Release 1.3: run release_7, tag v1.3
------------------------------------

Run release_7 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 2d5df37 with an empty build folder, started at 10:22 UTC and
ended at 13:15 UTC with ``make signoff`` exit 0 (2 h 54 min wall clock;
the order of the work is release_6's, below). The clone stood beside the
locked set, so ``lock`` ran in each configuration. Every sign-off ended as
in release_6: revision A, revision B, the speed grade and the low-power
variant SIGNOFF PASS with the release bars, the derivative SIGNOFF OPEN
with only its pending die goal open (it runs without ``--release`` while
that row stands). The record check passed in all five, and every figure
printed equals release_6's, release 1.2's and compact_record_2's. The own
checks of all five passed: reset X 24 of 24 and scan shift 17 of 17 in
each (with their bad-input cases failing as they must), the target script
with its tests in each (``measure: all targets met`` five times, the
derivative's capture within 20 um for all 133 functional inputs, the
two-bank case caught in both outlines), the macro gate check 20 of 20 on
the variant and the derivative (20 failures on revision A's layout, as it
must), the spare tests and the spare assignment. Memory in use was at most
36,055 MB. The derivative's final DEF is byte for byte compact_record_2's
and release_6's, so the DRC draws below (seeds 1 to 5 on that layout)
stand for release_7's layout. Tag ``v1.3`` is set on 2d5df37.

Lines of the run::

  SIGNOFF OPEN stonewall_epe_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (each of the five)
  OPEN  goals        2 of 3 items passed, 0 s   (derivative)
          fail die_area_um2: 34781 (at most 34300) [open: ...]
  figures (revision A): synth_cells=54916 cell_area_um2=10717 power_mw=119.83 setup_slack_ns=0.040562 hold_slack_ns=0.01163
  figures (revision B): synth_cells=55452 cell_area_um2=10732 power_mw=119.85 setup_slack_ns=0.040547 hold_slack_ns=0.009323
  figures (speed grade): synth_cells=55990 cell_area_um2=10783 power_mw=127.8 period_ns=0.833 setup_slack_ns=0.026471 hold_slack_ns=0.011187
  figures (variant): synth_cells=49513 cell_area_um2=10311 power_mw=66.233 setup_slack_ns=0.034464 hold_slack_ns=0.011441
  figures (derivative): synth_cells=50447 die_area_um2=34781 cell_area_um2=10051 power_mw=66.589 setup_slack_ns=0.032535 hold_slack_ns=0.014196
  xcheck: 24 passed, 0 failed                       (each of the five)
  scan_shift: 17 passed, 0 failed                   (each of the five)
  measure: all targets met                          (each of the five)
  pass  capture_distance       133 functional inputs, every capture within 20 um
  targets test: pass, the extra bank was caught (52 within a point)
  targets test: pass, the extra bank was caught (at most 53)
  macro gates: 20 macro clock pins, 0 failures      (variant tree and final, derivative)
  macro gates: 20 macro clock pins, 20 failures     (revision A's layout, as it must)
  spare_assignment: 45 guard paths, worst eco_net_46: 320.9 ps in revision B, 364.5 ps on spares, 36.6 ps of revision B's 80.3 ps left
  spare_assignment: PASS
  memory in use at most 36055 MB during the builds and sign-off runs
  make signoff exit 0 (2:53:42 wall clock)

The figures table below holds for release_7 as for release_6 (the same
figures were printed); timing, power and drop rest on the macros'
typical-only views (estimates).

Run release_6, no release
-------------------------

Release 1.3 is to add the compact derivative to revision A, revision B, the
speed grade and the low-power variant. Run release_6 is ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 0b213c0 with an empty
build folder, started at 05:41 UTC: the derivative's synthesis, layout and
views first, its whole sign-off (``-j 6``, without the release bars, since
its die goal stands in signoff/pending) while revision A was built to GDS,
revision B made by the ECO on revision A's routed database and the speed
grade and the variant built with their views; then revision A with the
speed grade and revision B with the variant, two side by side (``-j 4``
each) with the release bars, and then the own checks of all five. Every
sign-off ended as planned (below), with at most 32,822 MB in use (two
sign-off runs side by side took up to 37 GB in release_5); the clone stood
beside the locked set, so ``lock`` ran in each configuration. The run then
failed in the own checks after 149 minutes (``make signoff`` exit 2): the
target script's test (tests/targets/run.sh) on the low-power variant added
one bank to its netlist and expected the start utilization to fail in the
own-outline case, but the variant starts at 49.88% in its reference
outline, and one bank (about 2 points) took it into the band of 52 within
a point. The measurement of the variant itself met all its targets. The
case came with the target script's two outline rules in this job and had
been run on the derivative and revision A only. Commit d523361 adds two
banks (about 4 points, outside both rules for every configuration). So
release_6 is no release, and tag ``v1.3`` is not set: the clean ``make
signoff`` of a commit with that fix was then run as release_7 (above).

The own checks that had not run (the variant's targets with the fixed
test, the variant's macro gate check and ``make checks-all-compact``) were
then run with ``make -k`` on release_6's build, with only
tests/targets/run.sh taken from d523361: ``checks exit 0`` at 09:47 UTC. The variant's targets all met, and its
test now caught the two banks in both outlines (53.95%); its macro gate
check passed 20 of 20 on the tree and the final layout and failed on
revision A's layout, as it must; the derivative's reset X (24 of 24), scan
shift (17 of 17), targets (all met, with their test), macro gates (20 of
20), spare tests and spare assignment (PASS) passed. Revision A's,
revision B's and the speed grade's own checks had passed in release_6
itself.

The derivative's rows in runs/signoff.csv were written by run
compact_record_2 (runs/compact.rst, fresh clone of b0b3558; 0b213c0
differs from it only in the ``signoff`` target of the Makefile, the rows
and the two pictures). The other rows are release_2's, grade_1200_record's
and lp_record's, as in release 1.2. The record check passed in all five:
every figure lies within 2% of its row, and every figure printed equals
release 1.2's and compact_record_2's.

Lines of the run::

  SIGNOFF OPEN stonewall_epe_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (each of the five)
  OPEN  goals        2 of 3 items passed (derivative)
          fail die_area_um2: 34781 (at most 34300) [open: ...]
  figures (derivative): synth_cells=50447 die_area_um2=34781 cell_area_um2=10051 wire_length_um=4.0993e+05
    power_mw=66.589 period_ns=0.909 setup_slack_ns=0.032535 hold_slack_ns=0.014196
  ir (derivative)  drop/VDD 0.52971 % (at most 3), drop/VSS 0.68114 % (at most 3),
                   4.77 mV at u_extractor.u_pixel_lines.u_macro
  coverage (derivative) lines 99.064 % (1800 of 1817), branches 98.365 % (722 of 734)
  mutants (derivative)  29 of 30 caught; control 19 of 20 caught
  memory in use at most 32822 MB during the builds and sign-off runs
  targets test: adding a bank to a copy of the netlist
  targets test: running the measurement on the extra bank (own outline), which must fail
  targets test: FAIL, the measurement passed a netlist with an extra bank
  make signoff exit 2 (after 149 minutes)

Figures, with timing, power and drop resting on the macros' typical-only
views (estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Speed grade 1.2 GHz
     - Low-power variant
     - Compact derivative
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks passed, die goal pending
   * - Setup at SS, hold at FF
     - +40.6 ps, +11.6 ps
     - +40.5 ps, +9.3 ps
     - +26.5 ps (0.833 ns), +11.2 ps
     - +34.5 ps, +11.4 ps
     - +32.5 ps, +14.2 ps
   * - Power, sign-off workload
     - 119.8 mW
     - 119.9 mW
     - 127.8 mW
     - 66.2 mW
     - 66.6 mW
   * - Static drop, VDD and VSS
     - 1.55%, 1.46%
     - 1.55%, 1.46%
     - 1.62%, 1.55%
     - 0.43%, 0.72%
     - 0.53%, 0.68%
   * - Die, cell area
     - 36,070 um2, 10,717 um2
     - 36,070 um2, 10,732 um2
     - 36,070 um2, 10,783 um2
     - 36,070 um2, 10,311 um2
     - 34,781 um2, 10,051 um2
   * - Cells at synthesis
     - 54,916
     - 55,452
     - 55,990
     - 49,513
     - 50,447 (934 spares)

The derivative's layout in release_6 is compact_record_2's: the DEF is
byte for byte the same, and the GDS differs only in the date fields of its
library and 269 structure records.

DRC draws on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-seeds CONFIG=signoff/stonewall_epe_compact.toml DRC_SEEDS="1 2
3 4 5" DRC_JOBS=2`` ran on compact_record_2's layout (the same layout, see
above), started at 05:37 UTC beside the release run::

  drc-seeds: seed 1 exit 0: PASS  drc          3 of 3 items passed, 1605 s
  drc-seeds: seed 2 exit 0: PASS  drc          3 of 3 items passed, 1610 s
  drc-seeds: seed 3 exit 0: PASS  drc          3 of 3 items passed, 1712 s
  drc-seeds: seed 4 exit 0: PASS  drc          3 of 3 items passed, 1624 s
  drc-seeds: seed 5 exit 0: PASS  drc          3 of 3 items passed, 1646 s
          note: the deck ran on 75 of the die's 374 windows; --seed draws others

With sign-off's own draw (seed 0) the derivative has passed six draws of 75
windows each; draws may overlap, and windows outside them are unchecked.

Release 1.2 (runs release_4 and release_5)
------------------------------------------

Release 1.2 adds the low-power variant at 1.1 GHz to both revisions and the
speed grade. Each run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone with an empty build folder: revision A to GDS, revision B by the ECO,
the speed grade's and the variant's own synthesis and layout, the hand-off
views of all four, a whole sign-off of each with the release bars, two side
by side (revision A with the speed grade, then revision B with the variant,
``-j 4`` each), and then the own checks of all four.

Run release_4 (commit f901a5d, started 16:27 UTC) ended in SIGNOFF PASS for
all four configurations with the same figures as below, but the machine
stopped while its own checks ran, so it did not end and is no release. Its
build was lost with the machine.

Run release_5 is the same call in a fresh clone of commit b9d6f43, which
differs from f901a5d only in runs/low_power.rst, started at 19:04 UTC. It
ended with ``make signoff exit 0 after 130 minutes``. The variant's rows in
runs/signoff.csv were written by run lp_record (runs/low_power.rst); the
other rows are release_2's and grade_1200_record's. ``lock`` is not
applicable in a clone that stands without the locked set, so each
configuration shows one check fewer than in release_3.

Lines of the run::

  SIGNOFF PASS stonewall_epe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_low_power: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s   (each of the four)
  figures (variant): synth_cells=49513 cell_area_um2=10311 wire_length_um=3.9101e+05
    power_mw=66.233 period_ns=0.909 setup_slack_ns=0.034464 hold_slack_ns=0.011441
  ir (variant)  drop/VDD 0.42886 % (at most 3), drop/VSS 0.717 % (at most 3),
                5.02 mV at u_extractor.u_pixel_lines.u_macro
  coverage (variant) lines 99.064 % (1800 of 1817), branches 98.365 % (722 of 734)
  mutants (variant)  29 of 30 caught; control 19 of 20 caught
  memory in use at most 37013 MB during the sign-off runs
  make signoff exit 0 after 130 minutes

Every figure that the record check compared equals its recorded value in
all four configurations. Figures, with timing, power and drop resting on
the macros' typical-only views (estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Speed grade 1.2 GHz
     - Low-power variant
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Period, setup at SS, hold at FF
     - 909 ps, +40.6 ps, +11.6 ps
     - 909 ps, +40.5 ps, +9.3 ps
     - 833 ps, +26.5 ps, +11.2 ps
     - 909 ps, +34.5 ps, +11.4 ps
   * - Cells at first synthesis, cell area
     - 54,916; 10,717 um2
     - 55,452; 10,732 um2
     - 55,990; 10,783 um2
     - 49,513; 10,311 um2
   * - Power (workload, TT)
     - 119.8 mW
     - 119.9 mW
     - 127.8 mW
     - 66.2 mW
   * - Wire length
     - 404,710 um
     - 406,226 um
     - 410,551 um
     - 391,006 um
   * - Tile time, workload and straddle case
     - 2,180 and 2,089 cycles
     - 2,180 and 2,089 cycles
     - 2,180 and 2,089 cycles
     - 2,180 and 2,089 cycles

Own checks after the four sign-off runs (``make checks targets-check
checks-eco targets-check-eco checks-1200 targets-check-1200 checks-low-power
targets-check-low-power macro-gates-check``), all passed:

* reset X 24 of 24 on each synthesized netlist and its RTL (revision B and
  the variant on their patched RTL);
* scan shift 17 of 17 in each layout: chains 0 to 13 of 1,072 or 1,073
  flops, 84 on chain 14 and 173 on chain 15 (revision B: chains 9 and 14
  one flop longer, their ``scan_out`` inverted);
* the target script: revision A 52.10% at the start, SLVT 4.9%, EPE unit
  density 59.1%, chamfer loop +177.1 ps; revision B 52.19%, SLVT 4.9%,
  density 59.5%; the speed grade and the variant each with die, 326 of 326
  pins, pin order (324 edge pins) and 58 M8 and 76 M9 stripes with 2,204 V8
  vias identical to revision A's final DEF, the speed grade 52.22% at the
  start, SLVT 4.6%, density 54.7%, chamfer loop +140.1 ps, the variant
  49.88% at the start, SLVT 5.1%, density 58.0%, chamfer loop +178.2 ps;
  keep-out clean in all four;
* macro clock gates: 20 of 20 macro clock pins of the variant driven by
  their own gate (``ICGx8DC``) after the tree and in the final layout, and
  revision A's layout failed with 20 of 20, as it must.

The bad-input tests of the reset X, scan shift and target checks failed as
they must. The routed pictures that the run drew are pixel for pixel the
committed ones.

Four more DRC draws of the variant's layout ran on release_5's build after
its sign-off runs, beside its own checks (``make drc-seeds
CONFIG=signoff/stonewall_epe_low_power.toml DRC_JOBS=3``): seeds 2 to 5
each passed with 0 violations on 75 of 374 windows, in 978, 1,006, 973 and
990 s. Run lp_record's build, laid out from the same layout files with
equal recorded figures, had passed the same four draws.

Seed 1, which no earlier run drew, then ran on all four layouts of
release_5's build, side by side with ``DRC_JOBS=2`` while CI ran on the same
machine (``make drc-seeds CONFIG=... DRC_SEEDS=1``)::

  seed 1 revision A            PASS  drc  3 of 3 items passed, 1416 s
  seed 1 revision B            PASS  drc  3 of 3 items passed, 1393 s
  seed 1 speed grade 1.2 GHz   PASS  drc  3 of 3 items passed, 1428 s
  seed 1 low-power variant     PASS  drc  3 of 3 items passed, 1349 s
          note: the deck ran on 75 of the die's 374 windows; --seed draws others

Each layout of release 1.2 has now passed six draws (seeds 0 to 5) of 75
windows. Seeds 2 to 5 of revision A and B ran on release_3's build and
those of the speed grade on grade_1200_record's, layouts built from the
same layout files as release_5's and with equal recorded figures; their
DEFs were not compared with release_5's file by file. Draws may overlap,
and windows outside them stay unchecked.

Release 1.2 is tag ``v1.2`` on commit b9d6f43.

Release 1.1 (run release_3)
---------------------------

Release 1.1 adds the speed grade at 1.2 GHz to both revisions at 1.1 GHz.
Run release_3 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 3e5e83f with an empty build folder, started at 06:02 UTC: revision
A to GDS, revision B by the ECO on revision A's routed database, the speed
grade's own synthesis and layout, the hand-off views of all three, a whole
sign-off of each in turn (``-j 4``) with the release bars, and then the own
checks of all three.

Sign-off writes its record only in a run of its own: ``--record`` and
``--release`` do not combine. Revision A's and B's rows in runs/signoff.csv
are release_2's and were not written again, so release_3's record check
compares both revisions with release 1.0. The speed grade's rows were
written by run grade_1200_record (runs/speed_1200.rst), a fresh clone of
commit e130ae5 with an empty build folder, earlier in the same session.
Between e130ae5 and 3e5e83f only runs/signoff.csv and this file changed.

Lines of the run::

  SIGNOFF PASS stonewall_epe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS stonewall_epe_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  record (A) 18 of 18 items passed: setup_slack_ns 0.040562, recorded as 0.040562 (within 0.0182)
  record (B) 18 of 18 items passed: hold_slack_ns 0.009323, recorded as 0.009323 (within 0.0182)
  record (speed grade) 18 of 18 items passed: setup_slack_ns 0.026471, recorded as 0.026471 (within 0.0167)
  frozen (B) 10 of 10 items passed; placement: frozen.except allows 7 changes;
             listed: 0 frozen.except names that match no change
  goals (B) cells_added 139 (at most 150), cells_moved 0 (at most 300)

Every figure that the record check compared equals its recorded value in
all three configurations, so release_3 repeats release_2's revision A and B
and grade_1200_record's speed grade. Figures, with timing, power and drop
resting on the macros' typical-only views (estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Speed grade 1.2 GHz
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
   * - Period, setup at SS, hold at FF
     - 909 ps, +40.6 ps, +11.6 ps
     - 909 ps, +40.5 ps, +9.3 ps
     - 833 ps, +26.5 ps, +11.2 ps
   * - Cells at first synthesis, placed cells
     - 54,916; 65,782
     - 55,452; 65,914
     - 55,990; 67,268
   * - Power (workload, TT), static drop VDD and VSS
     - 119.8 mW; 1.55%, 1.46%
     - 119.9 mW; 1.55%, 1.46%
     - 127.8 mW; 1.62%, 1.55%
   * - Wire length
     - 404,708 um
     - 406,226 um
     - 410,551 um
   * - DRC (75 of 374 windows), LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Coverage, lines and branches; mutants, all and control
     - 99.06%, 98.34%; 29 of 30, 19 of 20
     - 99.06%, 98.35%; 29 of 30, 19 of 20
     - 99.06%, 98.48%; 29 of 30, 19 of 20
   * - Tile time, workload and straddle case
     - 2,180 and 2,089 cycles
     - 2,180 and 2,089 cycles
     - 2,180 and 2,089 cycles

Own checks after the three sign-off runs (``make checks targets-check
checks-eco targets-check-eco checks-1200 targets-check-1200``): reset X 24 of
24 on each synthesized netlist (revision B on its patched RTL), scan shift 17
of 17 in each layout, and the target script on each: revision A outline
1.3012, 52.10% at the start, SLVT 4.9%, keep-out clean, EPE unit density
59.1%, chamfer loop +177.1 ps; revision B 52.19%, SLVT 4.9%, EPE unit density
59.5%; the speed grade's die, 326 of 326 pins, pin order (324 edge pins) and
58 M8 and 76 M9 stripes with 2,204 V8 vias identical to revision A's final
DEF, 52.22% at the start, SLVT 4.6%, EPE unit density 54.7%. The bad-input
tests of the reset X, scan shift and target checks failed as they must.
``make signoff`` exited 0 after 244 minutes. That is longer than release_2's
74 minutes for two revisions, because the eight DRC draws of revisions A and
B (below) ran on the same machine beside the sign-off runs.

Release 1.1 is tag ``v1.1`` on commit 3e5e83f.

Release 1.0 (runs release_1 and release_2)
------------------------------------------

Release 1.0 was built by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of the repository, with an empty build folder: revision A to GDS, the
revision B ECO on revision A's routed database, the hand-off views of both,
a whole sign-off of each in turn (``-j 4``), and the own checks of both.

Run release_1 (commit 108c162) took 72 minutes. Revision A ended in SIGNOFF
PASS. Revision B passed 28 checks and failed ``ir``::

  drop/VSS error power.sources: ['M9', 31.052, 165.56] lies on no wire of VSS

Revision B's configuration had been written from revision A's before the
bump arrays were generated again for the 4-lane die, so its feed points were
those of the 8-lane die, one of them beyond the new die's top edge. Commit
b6f20d7 gives it the same sources as revision A, which
``scripts/bump_sources.py`` also gives for the ECO's DEF. Run release_2 is
the same make call in a fresh clone of b6f20d7.

Run release_2 took 74 minutes and ended in SIGNOFF PASS for both revisions
(revision A 28 checks, revision B 29 with ``frozen``), and the own checks of
both passed. Its revision A figures equal release_1's. ``runs/signoff.csv``
was recorded by it. Release 1.0 is tag ``v1.0`` on b6f20d7.

Lines of the run::

  SIGNOFF PASS stonewall_epe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS stonewall_epe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  goals cells_added 139 (at most 150), cells_moved 0 (at most 300), die_area_um2 36070 (at most 37500)
  ir drop/VDD 1.5544 % (at most 3), 10.9 mV at u_trap_fifo.u_fifo_ram.u_macro
  ir drop/VSS 1.461 % (at most 3), 10.2 mV at u_trap_fifo.u_fifo_ram.u_macro

Figures
~~~~~~~

Figures of run release_2. Timing, power and drop rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS (worst path)
     - +40.6 ps (``u_epe.u_interpolator.scaled_q[2]`` to ``epe[6]``)
     - +40.5 ps (same path)
   * - Setup at SS after global placement, ideal clocks, WNS and TNS
     - -46.3 ps, -141.0 ps over 5 endpoints
       (``u_extractor.rise_ahead_first[2][0]`` to
       ``u_extractor.g_divide[2].u_divider.remainder_first[11]``)
     - same placement
   * - Hold at FF (worst path)
     - +11.6 ps (``scan_in[14]`` to ``u_registers.s_axil_rvalid``)
     - +9.3 ps (``u_epe.window_pixel[23]`` to a lane's scan input)
   * - Cells at first synthesis, logic cells, registers
     - 54,916; 54,818; 15,317
     - 55,452; 55,346; 15,319
   * - Placed cells, utilization at the end
     - 65,782; 58.6%
     - 65,914; 58.6%
   * - ECO: added, moved, removed, nets rerouted
     -
     - 139, 0, 7, 322
   * - Power (workload, TT), of it macros
     - 119.8 mW, 88.7 mW
     - 119.9 mW, 88.7 mW
   * - Static drop, VDD and VSS
     - 1.55%, 1.46%
     - 1.55%, 1.46%
   * - Wire length
     - 404,710 um
     - 406,226 um
   * - DRC (75 of 374 windows), LVS
     - 0, clean
     - 0, clean
   * - Coverage, lines and branches
     - 99.06%, 98.34%
     - 99.06%, 98.35%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Tile time, workload and straddle case
     - 2,180 and 2,089 cycles
     - 2,180 and 2,089 cycles

The placed setup figures are the layout's own, from its report at global
placement (``3_place_summary.txt`` and ``3_place_setup.rpt``, written by
``flow/report_place.tcl``) with wires estimated from placement. They come
after the floorplan's setup repair and the port buffers, and before the
repair that follows global placement. No other tool measured them.

Own checks after the sign-off runs, on both revisions: reset X 24 of 24
(revision B on its patched RTL and synthesized netlist), scan shift 17 of 17
(revision A: chains 0 to 13 of 1,072 or 1,073 flops, 84 on ``axil_clk``, 173
on ``mask_clk``; revision B: chain 9 and chain 14 one flop longer, their
``scan_out`` inverted), and every target of the target script (outline
1.3012, 52.10% and 52.19% at the start, 4.9% SLVT, keep-out clean, EPE unit
density 59.1% and 59.5%, ``axil_clk`` +11.5 and +11.7 ps from ``core_clk`` at
SS). The bad-input tests of the reset X, scan shift and target checks failed
as they must.

Equivalence
~~~~~~~~~~~

Sign-off's ``equiv`` proved both final netlists equal to their synthesized
netlists in full. Its ``rtl`` check, against the RTL, left 19 compare points
of ``u_epe.u_interpolator.epe`` in each revision to 64 random runs of 20,000
cycles, with no difference, and passed. The project's own equivalence jobs
proved those points too: revision A's placed netlist against its RTL (``make
equivalence``, EQUIVALENT) and revision B's final ECO netlist against the
patched RTL (``make equivalence-eco``, EQUIVALENT in 12 s, run on the build
of commit 2703ff7, whose layout scripts are those of the release). No
multiplier needed a word-level description. The revision B job's bad-input
test changed a read-data gate (NOT-EQUIVALENT) and a guard comparison
(INCONCLUSIVE, which fails the check without naming the fault).

Frozen exceptions of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release_2 judged revision B's ``frozen`` placement item with every gate that
synthesis named (``_*_``) excepted, so a gate elsewhere that moved or
vanished would also have passed. Run frozen_names (commit b6f20d7, release_2's
build) ran ``--only frozen`` on a copy of the configuration without that
pattern::

  FAIL  frozen       9 of 10 items passed, 107 s
          fail placement: 7 changes: _061189_ (removed), _071993_ (removed), _071994_ (removed), _071995_ (removed), _081358_ (removed) and 2 more
  figures: cells_added=139 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=322

The two names that the line leaves out, ``_081359_`` and ``_089497_``, were
read from the cell lists of the start and final layouts that the check
wrote, in which no other cell but fill is missing or moved. The seven are exactly
the cells that the ECO's sweep logged as removed, in release_1 and
release_2 alike, and in revision A's netlist they form one chain into the
``u_registers.s_axil_rdata[2]`` register, the old CONTROL read data. The
configuration now excepts them by name. Run frozen_check, on the same build
with the committed configuration::

  PASS  frozen       10 of 10 items passed, 88 s
          note: placement: frozen.except allows 7 changes

Release_3's whole sign-off of revision B then passed ``frozen`` with the
committed configuration (10 of 10 items, every excepted name matching a
change).

DRC window draws
----------------

On this kit sign-off's ``drc`` runs the deck on 75 of the die's 374 windows
of 10 um, drawn by the run's seed. Every whole run uses the default draw,
seed 0. Four more draws of each layout of release 1.1 ran with ``make
drc-seeds``, which starts ``signoff run CONFIG --only drc --seed N -j J`` for
seeds 2 to 5 side by side, each with its own output folder, and fails unless
every draw passes:

* revision A and revision B on release_3's build, beside its sign-off runs
  (revision A with ``DRC_JOBS=1``, revision B with ``DRC_JOBS=2``);
* the speed grade on the build of run grade_1200_record (commit e130ae5),
  beside that run's sign-off, with ``DRC_JOBS=2``. That build's final DEF is
  the same file as release_3's.

Times are the check's own and grew with the other runs beside them; in
release_2's build, with ``-j 3`` and nothing else running, seeds 2 to 5
took 794 to 967 s and passed for both revisions too.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows checked
     - Revision A
     - Revision B
     - Speed grade 1.2 GHz
   * - 0 (release_3)
     - 75 of 374
     - PASS, 0 violations, 3,308 s
     - PASS, 0 violations, 3,286 s
     - PASS, 0 violations, 3,613 s
   * - 2
     - 75 of 374
     - PASS, 0 violations, 4,722 s
     - PASS, 0 violations, 2,696 s
     - PASS, 0 violations, 2,738 s
   * - 3
     - 75 of 374
     - PASS, 0 violations, 4,667 s
     - PASS, 0 violations, 2,630 s
     - PASS, 0 violations, 2,856 s
   * - 4
     - 75 of 374
     - PASS, 0 violations, 4,626 s
     - PASS, 0 violations, 2,611 s
     - PASS, 0 violations, 2,781 s
   * - 5
     - 75 of 374
     - PASS, 0 violations, 4,718 s
     - PASS, 0 violations, 2,659 s
     - PASS, 0 violations, 2,795 s

Every draw also counted 138,163 to 142,417 markers in the 14 or 15 rules
that stock blocks break too, which sign-off does not judge. The report names
no window, and draws may overlap, so the number of distinct windows that
the five draws cover was not computed. Windows outside these five draws are
unchecked in all three layouts. Seed 1 was drawn later, in release 1.2
(above).

Not checked
-----------

* DRC ran on five draws of 75 of the die's 374 windows in each layout
  (seeds 0, 2, 3, 4 and 5), and windows outside them are unchecked. Release
  1.2 added seed 1 on all four layouts.
* Two mutants survive in both revisions. Mutant 25 holds a lane reset at 1 in
  the feeder's clock-gate enable, which only keeps the gate open. Mutant 109
  holds ``item_gate`` at 1 in the classifier, so it would take the next
  tile's start item during the previous tile's scan; that item cannot arrive
  then, because a tile's first beat waits until the previous summary is
  queued (review row S6). Both rest on reasoning, not on a proof.
* Sign-off's ``rtl`` check rests 19 points on random runs, as above.
