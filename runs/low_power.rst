Low-power variant at 1.1 GHz
============================

The low-power variant lays out revision A's function again at 909 ps, in
release 1.0's die with revision A's pins, straps and bump array, for at most
100 mW on the sign-off workload, macro allowances included. Its RTL is
revision A's (frozen at dab8f7b) with low_power/rtl.patch, and its flow is
revision A's with the settings and tree hooks in flow/low_power. Every
power, timing and drop figure below rests on the macros' typical-only views
and is an estimate.

Where the power goes
--------------------

Runs lp_ref_a and lp_ref_1200 rebuilt revision A and the speed grade from
commit 40208ef and ran sign-off's power check on them (``signoff run
--only power``). Both equal their records (119.8 and 127.8 mW).
``scripts/power_breakdown.py`` sorts sign-off's ``power/instances.tsv`` by
part, tracing the clock network in the final netlist.

.. list-table:: Power by part in mW (workload at TT)
   :header-rows: 1

   * - Part
     - Revision A (lp_ref_a)
     - Speed grade (lp_ref_1200)
   * - Macros, their views (clock pins 58.4, data pins 0.2, leakage 2.1)
     - 60.7
     - 65.8
   * - Macro allowances (2 mW a ``fakeram_256x64``, 1 mW a register file)
     - 28.0
     - 28.0
   * - Clock tree buffers (483 cells)
     - 8.1
     - 8.8
   * - Register clock gates (12)
     - 0.0
     - 0.0
   * - Registers (15,317)
     - 19.9
     - 21.8
   * - Other logic
     - 3.1
     - 3.4
   * - Total
     - 119.8
     - 127.8

Each macro view charges 1.345 pJ on each edge of each clock pin, so a clock
pin costs 2.96 mW at 1.1 GHz whatever the port does, and the views'
internal power (58.5 mW) is 20 clock pins that toggle in every cycle. Each
``fakeram_256x64`` takes 3.11 mW of its own and each two-port register file
5.9 mW (the trapezoid FIFO 5.1 mW, its write port on ``mask_clk``).

Of the registers, 10,616 sit on ungated clocks (10,337 on ``core_clk``) and
take 13.9 mW, 70% of the registers' power and, with the tree's 8.1 mW, 63%
of all clock power outside the macros. The 4,701 registers behind the RTL's
twelve clock gates take 5.5 mW.

The speed grade's 8.0 mW more is its clock rate. Its workload ends 8.4%
sooner (19.7 against 21.5 us) and takes 2.3% less energy (2,516 against
2,574 nJ), and the parts that scale with the clock rate grow with it: macro
clock pins +5.2 mW, registers +1.8 mW, tree +0.7 mW, logic +0.3 mW.

Macro access shares on the workload (``+test=workload``), from
``tests/memory_hold/run.sh`` on revision A's RTL (its
access_shares.txt). In revision A every macro clock pin toggles in every
cycle of its clock, a toggle share of 100%.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Cycles
     - Enabled edges (reads, writes)
     - Access share
   * - Distance banks, 8 (``u_distance_buffer``)
     - ``core_clk``
     - 23,635
     - 6,518 to 6,742 (about 4,000, 2,560)
     - 27.6 to 28.5%
   * - Seed banks, 4 (``u_seed_buffer``)
     - ``core_clk``
     - 23,635
     - 6,972 to 7,216 (half each)
     - 29.5 to 30.5%
   * - Pixel and gradient line buffers, read and write ports
     - ``core_clk``
     - 23,635
     - 10,240 each
     - 43.3%
   * - Contour queue, read and write ports
     - ``core_clk``
     - 23,635
     - 4,877 each
     - 20.6%
   * - Trapezoid FIFO read port
     - ``core_clk``
     - 23,635
     - 256
     - 1.1%
   * - Trapezoid FIFO write port
     - ``mask_clk``
     - 17,187
     - 256
     - 1.5%

Plan
----

Each part of the power, its cause and the fix, with the saving that the
breakdown and the access shares predict:

.. list-table::
   :header-rows: 1

   * - Part
     - Cause
     - Fix
     - Expected saving
   * - Macro clock pins, 58.4 mW
     - Every pin toggles in every cycle, while the ports are enabled in 1 to
       43% of them.
     - A macro clock gate on each port, opened by the port's registered
       request (``macro_clock_gate``, ``ICGx8DC``).
     - 41.8 mW: each port keeps its access share of 2.96 mW (2.15 mW on
       ``mask_clk``)
   * - Macro accesses whose data reach no point
     - The transform writes and reads rows outside any point's window, the
       line buffers work for every beat, and a fill that replaces a whole
       seed word still reads it.
     - Leave those accesses out (specification, "Low-power variant").
     - 12,289 edges of the workload's 132,730, 2.69 pJ each: 1.5 mW
   * - Registers on ungated clocks, 13.9 mW
     - Registers with an enable hold their value through a multiplexer and
       clock in every cycle.
     - Synthesis turns shared enables into clock gates, except in the EPE
       unit and the register block (provisions for the label guard).
     - About half of it, 6 to 7 mW, less the gates' own power
   * - Clock tree, 8.1 mW
     - The tree drives every register clock pin.
     - Fewer sinks behind the register gates; no fixed root cell behind the
       gates.
     - Not predicted; judged on the layout
   * - Sizes above what timing needs
     - Repair up-sizes cells for setup.
     - Left as is: the logic is 3 mW in all, so down-sizing can gain a
       fraction of a milliwatt.
     - under 0.5 mW

The plan's figures were worked out from run lp_ref_a's report and the
access shares before the first layout of the variant was judged, but this
record was written after runs lp_1 to lp_4, not before them.

Runs
----

Each run went through the whole flow (about 10 minutes to GDS) and sign-off's
power check on the routed layout. Figures of sign-off's power check, in mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Total
     - Macros (views)
     - Tree
     - Register gates
     - Registers
     - Logic
   * - lp_ref_a
     - revision A
     - 119.8
     - 60.7
     - 8.1
     - 0.0
     - 19.9
     - 3.1
   * - lp_1
     - macro clock gates
     - 77.6
     - 18.9
     - 7.6
     - 0.0
     - 19.9
     - 3.0
   * - lp_2
     - register clock gates (``ICGx1``, sets of 8)
     - 70.1
     - 18.9
     - 8.4
     - 0.7
     - 11.2
     - 2.8
   * - lp_3
     - register gates ``ICGx4``, no fixed tree root
     - 67.7
     - 18.9
     - 6.2
     - 0.6
     - 11.2
     - 2.7
   * - lp_4
     - unused accesses left out
     - 66.2
     - 17.4
     - 6.4
     - 0.6
     - 11.2
     - 2.6

Macro allowances (28.0 mW) and the macro clock gates (0.1 mW) come on top
of the columns.

Run lp_1 put the macro clock gates in. The macros' views fell from 60.7 to
18.9 mW, 41.8 mW as predicted, since each gated clock pin now toggles in
its port's enabled cycles alone.

Run lp_2 let synthesis gate the registers: 996 ``ICGx1`` gates for 8,192
register bits, in sets of 4 to 8, and the hold multiplexers went (cells
56,361 to 48,569 at synthesis). The registers fell from 19.9 to 11.2 mW, but
the tree rose from 7.6 to 8.4 mW. The netlist showed why: 2,182 clock
buffers stood behind the gates, about two for every gate of eight
registers, 227 of them ``BUFx24``, the root cell that the tree settings
named for every clock net. They took 3.2 mW.

Run lp_3 took ``ICGx4`` for the register gates, which drives a set of up to
16 registers alone (512 gates for 7,762 bits, 18 buffers behind them), and
dropped the fixed root cell from the variant's tree settings. The tree fell
to 6.2 mW with 696 buffers.

Run lp_4 left out the accesses whose data reach no point (12,289 edges of
the workload), found by tracing each port's data to its consumers, and
confirmed by a bench build whose outputs were identical, cycle for cycle,
to revision A's in all 12 runs. The macros fell by 1.5 mW, as predicted.
The EPE unit's reads of window words whose interpolation weight is zero
(4,585 more edges, about 0.6 mW) were kept, because the label guard of
revision B compares the labels of all four words, and the variant keeps
room for that ECO.

A whole sign-off of lp_1 passed each of the 25 checks that had ended when
it was stopped (mutants, DRC and the goals had not), and one of lp_2 passed
its 15 up to ``ir``.
Run lp_4's ``--only power,slack,clocks,electrical`` passed: setup +34.5 ps,
hold +11.4 ps.

Record run
----------

Run lp_record is ``signoff run signoff/stonewall_epe_low_power.toml
--record`` in a fresh clone of commit 8094c9a with an empty build folder,
after ``make low-power low-power-views``. It wrote the variant's rows in
runs/signoff.csv.

It ended in SIGNOFF PASS with 27 checks (``lock`` is not applicable in a
clone without the locked set), in 65 minutes beside four DRC draws.
Its figures equal run lp_4's. Lines of the run::

  PASS  bench        17 of 17 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 19 of 47522 compare points rest on 20000 random cycles (u_epe.u_interpolator.epe[0], ...)
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: ... synth_cells=49513 die_area_um2=36070 ... power_mw=66.233 period_ns=0.909 setup_slack_ns=0.034464 hold_slack_ns=0.011441
  SIGNOFF PASS stonewall_epe_low_power: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Items of the same run:

* setup at SS +34.5 ps, ``u_epe.u_interpolator.scaled_q[2]`` to ``epe[7]``
  (the chamfer loop's worst path +178.2 ps,
  ``u_distance.lanes[2].u_lane.loop_magnitude[1]`` to
  ``loop_label[0]``, from the target script); hold at FF +11.4 ps,
  ``u_extractor.u_writer.queue_word[54]`` to a scan input of
  ``u_distance.own_pending[10]``
* drop 0.43% on VDD and 0.72% on VSS, both at the pixel line buffer
* coverage 99.06% of lines and 98.37% of branches, mutants 29 of 30 and 19
  of 20 in control, the same survivors as revision A's
* DRC 0 on 75 of 374 windows. ``make drc-seeds`` on the same layout (seeds
  2 to 5, one folder each) passed every draw with 0 violations.

Own checks on that build: ``make macro-gates-check`` (20 of 20 macro clock
pins on their own gate after the tree and in the final layout; revision A's
layout fails with 20 of 20), ``make low-power-equivalence`` (the netlist
after the tree against the variant's RTL: EQUIVALENT, 23 s),
``make checks-low-power`` (reset X 24 of 24 on the patched RTL and
synthesized netlist, scan shift 17 of 17, every chain as long as revision
A's) and ``make targets-check-low-power``: outline, 326 of 326 pins, pin
order and 58 M8 and 76 M9 stripes with 2,204 V8 vias identical to revision
A's final DEF, 5.1% SLVT, EPE unit density 58.0%, keep-out clean, chamfer
loop +178.2 ps. Its start utilization, 49.88%, failed the rule of 52% within
a point, which sized revision A's die and can't be met in a die that is
given. The target script now judges a layout in a reference outline by at
most 53% at the start.

Release 1.2's run release_5 (fresh clone of b9d6f43, ``--release``) built
the variant again from its committed files and signed it off with 28
checks (``record`` now among them): every recorded figure equal to lp_record's,
its own checks passed, and four more DRC draws (seeds 2 to 5) passed on its
layout (runs/release.rst).

Macro clocks and the label guard's provisions
---------------------------------------------

``make low-power-clock-report`` on lp_record, one corner a session:

Every macro clock pin arrives within 9.4 ps of its request register's clock
pin at SS (from 5.9 ps before to 9.4 ps after) and within 11.3 ps at FF, with
a transition of at most 78.6 ps at SS (``u_seed_buffer.u_slot0_bank1``,
inside the macro view's 227 ps table) and 60.2 ps at FF. Revision A's copied
leaf buffers gave 13.9 and 11.9 ps and 66.0 ps (same script on run
lp_record's build of revision A). Sign-off's clock check at TT passed with a
clock slew of at most 42.5 ps.

Repair left 11,564 hold buffers against revision A's 6,794. The macro
gates are not their cause, since the macro clocks land as close to their
registers as revision A's; the register gates put 7,762 registers one gate
deeper, and the tree's skew at SS rose from 17.4 to 46.1 ps, so more short
paths between gated and free leaves needed delay.

The label guard's provisions: the first-stage bound from the window
register to the interpolator's products has +393.7 ps at SS (revision A
+400.0 ps). The EPE unit's density is 58.0% (at most 60%). The window
register's ten ``core_clk`` leaves carry 36 to 57 sinks with 21.8 to 26.8 fF
at SS (revision A 33 to 44 sinks, 19.0 to 21.0 fF), and sign-off's clock
check passed on each, so each can take one more sink. The control
register's ``axil_clk`` leaf carries 9 sinks and 3.7 fF (revision A 15 sinks,
7.3 fF).

Before and after
----------------

Revision A from run release_2 (its figures equal release_3's and lp_ref_a's)
against the variant's run lp_record. Power at TT on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (release_2)
     - Low-power variant (lp_record)
   * - Power, total
     - 119.8 mW
     - 66.2 mW
   * - Macros: views, allowances
     - 60.7, 28.0 mW
     - 17.4, 28.0 mW
   * - Macro clock gates
     -
     - 0.1 mW
   * - Clock tree buffers
     - 8.1 mW (483)
     - 6.4 mW (759)
   * - Register clock gates
     - 0.0 mW (12)
     - 0.6 mW (524)
   * - Registers
     - 19.9 mW
     - 11.2 mW
   * - Other logic
     - 3.1 mW
     - 2.6 mW
   * - Workload energy
     - 2,574 nJ
     - 1,423 nJ
   * - Setup at SS, WNS and TNS
     - +40.6 ps, 0
     - +34.5 ps, 0
   * - Hold at FF
     - +11.6 ps
     - +11.4 ps
   * - SLVT share
     - 4.9%
     - 5.1%
   * - Cells at synthesis, placed
     - 54,916; 65,782
     - 49,513; 64,988
   * - Cell area, placed
     - 10,717 um2
     - 10,311 um2
   * - Utilization at the start and the end
     - 52.10%, 58.58%
     - 49.88%, 57.40%
   * - Static drop, VDD and VSS
     - 1.55%, 1.46%
     - 0.43%, 0.72%
   * - Wire length
     - 404,710 um
     - 391,006 um
   * - Clock insertion at SS and FF (``core_clk``), skew at SS
     - 322.3 and 173.9 ps, 17.4 ps
     - 359.5 and 187.2 ps, 46.1 ps
   * - Hold buffers
     - 6,794
     - 11,564

.. image:: ../doc/images/routed_low_power.png

The picture (``make low-power-views``) shows the variant's routed layout,
with the macros where revision A has them.

What was not done or not checked
--------------------------------

* The register gates add hold buffers: 11,564 against revision A's 6,794.
  Their power is in the logic column.
* The EPE unit's zero-weight reads (0.6 mW) stay, for the label guard.
* No down-sizing pass was run after repair.
* The variant is not equivalent to revision A by the equivalence check
  (the macros are black boxes and their clock and enable pins are driven
  otherwise); its netlists are proved against its own RTL, and its function
  rests on the locked testbench and the read-data check.
* The removed accesses rest on the specification's point window (rows 4
  to 27, columns 4 to 123). A change of that window must revisit them.
