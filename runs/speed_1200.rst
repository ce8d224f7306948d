Speed grade at 1.2 GHz
======================

The speed grade lays out revision A's RTL (frozen at dab8f7b, ``LANES`` = 4)
again for ``core_clk`` at 833 ps and ``axil_clk`` at 1,666 ps, in release
1.0's die with revision A's pins, straps and bump array. Every figure below
rests on the macros' typical-only views for paths, power and drop that touch
them, so timing, power and drop figures are estimates.

Revision A at 833 ps
--------------------

Revision A's routed database of run release_2 was timed at 833 ps with
sign-off's slow-corner parasitics of that run (``scripts/path_groups.tcl``,
run a_at_833). It misses by 35.4 ps, with a TNS of -448.5 ps over 31
endpoints:

.. list-table::
   :header-rows: 1

   * - Group
     - Failing endpoints
     - Worst slack (ps)
     - TNS (ps)
     - Worst path
   * - Interpolator products
     - 10
     - -35.4
     - -162.1
     - ``scaled_q[2]`` to ``epe[6]``
   * - Bank reads, macro to channel register
     - 0
     - more than +100
     - 0
     -
   * - Into the bank channel registers
     - 0
     - +6.4
     - 0
     - ``u_rasterizer.fill_slot[0]`` to ``u_seed_buffer.bank_address[30]``
   * - Crossbar
     - 0
     - more than +100
     - 0
     -
   * - Chamfer loop
     - 0
     - more than +100
     - 0
     -
   * - Ports
     - 4
     - -29.8
     - -81.6
     - ``m_res_tready`` to ``u_result.count[3]``
   * - ``axil_clk`` to ``core_clk``
     - 1
     - -0.8
     - -0.8
     - ``u_registers.clear_counts_request`` to ``u_status.framing[31]``
   * - ``core_clk`` to ``axil_clk``
     - 0
     - more than +100
     - 0
     -
   * - Others: EPE window, extractor, lane column, rasterizer divider
     - 16
     - -25.2
     - -203.8
     - ``u_distance.column[26]`` to ``lanes[3].partial_reduced[6]``

No bank, crossbar or loop path is short of time. Each failing path is one
that synthesis and repair had shaped for 909 ps: the interpolator's last
adder, the EPE window's address sum, the extractor's magnitude sums, one
rasterizer divider step, and the result port's ready input into the
output counter, where 450 ps of the period are spent outside the block.
The plan for the next run followed from that:

* Synthesis at 833 ps, so that the interpolator, window, extractor and
  divider logic is mapped for the new period. The first synthesis at 833 ps
  estimated the clock met with 1 ps to spare after layout.
* Repair at 833 ps with revision A's margins (setup 15 ps, hold 20 ps), which
  buffers and sizes the port path from ``m_res_tready``.
* The Vt mix stays as for revision A (RVT first, LVT and SLVT allowed, SLVT
  priced above the others in synthesis), since the miss is small.
* No placement region and no useful skew, since no bank, channel or crossbar
  path fails and the macros' clock pins already hang on their channel
  registers' leaves.

Runs
----

Both runs were built with ``make grade-1200`` on 8 threads, about two
minutes each to GDS.

Run grade_1200_1 let the pin placer place the pins inside their edge
regions, as for revision A. With another netlist it put 258 of the 324
signal pins elsewhere on their edges, which breaks the outline rule. The
speed grade now places every signal pin at revision A's place
(``flow/grade_1200/pin_places.tcl``, generated from revision A's final DEF by
``scripts/pin_places.py``). Its timing had already met sign-off's slack
check: +22.5 ps setup at SS, +10.8 ps hold at FF (``--only`` run
g1200_try1).

Run grade_1200_2 is the speed grade. The flow's own figures on the way:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Global placement, ideal clocks, before the placement repair
     - -21.1
     - -10.4
     - TNS -61.4 ps; worst path ``u_epe.u_interpolator.scaled_q[1]`` to
       ``epe[11]``; revision A at 909 ps: -46.3
   * - Clock tree, after repair
     - +28.0
     - +19.1
     - insertion 316.0 ps (``core_clk``, SS), ``axil_clk`` 305.5 ps
   * - Global route
     - +19.5
     - +7.2
     - one track of overflow on one gcell edge, as in revision A
   * - Detailed route
     -
     -
     - no violation

The placement row is read from ``3_place_summary.txt`` and
``3_place_setup.rpt`` of the clean builds of runs grade_1200_record (commit
e130ae5) and release_3, which agree. Their final DEFs are the same file,
and their sign-off figures equal grade_1200_2's. An earlier
version of this table gave -1.4 ps and -8.1 ps there; no build reproduces
those figures, and they are withdrawn.

Outline, pins and straps
------------------------

The target script, given revision A's final DEF as the reference, found the
die and core the same, all 326 pins identical, the 324 edge pins in the
same order, and the 58 M8 and 76 M9 stripes and 2,204 V8 vias of the grid
identical. The macros were placed by the same floorplan script and stand
where they stand in revision A; no path called for moving them. The
standard cells were placed anew. Its bad-input test moved a pin, swapped
two pins, raised the die's edge and narrowed a strap, and each failed.

Target script on run grade_1200_2::

  pass  outline                die (0.000 0.000) (215.945 167.034), core (2.052 2.160) (213.894 164.970) as in the reference
  pass  pins                   326 of 326 reference pins identical, 326 in the layout
  pass  pin_order              324 edge pins (north 181, east 67, south 32, west 44) in the reference order
  pass  power_straps           58 M8 and 76 M9 stripes, 2204 V8 vias of VDD and VSS in the reference, all identical
  pass  slvt_share             4.6% of 67268 cells SLVT, 8.3% LVT (at most 28% SLVT)
  pass  epe_density            54.7% in 47.0 x 42.7 um around 968 cells of u_epe (at most 60%)
  info  chamfer_loop_slow      slack 140.1 ps, u_distance.lanes[1].u_lane.loop_magnitude[2]$_DFF_P_/QN to u_distance.lanes[1].u_lane.loop_magnitude[1]$_DFF_P_/D

Sign-off
--------

A whole sign-off of run grade_1200_2 (``signoff run
signoff/stonewall_epe_1200.toml``, run g1200_full, commit b8fc3fb) passed
28 checks. Its ``record`` check failed, because runs/signoff.csv had no row
for the speed grade yet.

Sign-off writes the record only in a run of its own (``--record`` and
``--release`` do not combine). Run grade_1200_record did it: a fresh clone
of commit e130ae5 with an empty build folder, ``make grade-1200
grade-1200-views``, then ``signoff run signoff/stonewall_epe_1200.toml
--record``. It ended in SIGNOFF PASS with 28 checks passed and wrote the 16
figures that runs/signoff.csv holds since commit 3e5e83f. They equal
g1200_full's::

  PASS  slack        36 of 36 items passed, 2131 s
  PASS  ir           2 of 2 items passed, 2580 s
  PASS  drc          3 of 3 items passed, 3698 s
  PASS  mutants      2 of 2 items passed, 3946 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_tile_cycles=2180 ... synth_cells=55990 die_area_um2=36070 ... power_mw=127.8 period_ns=0.833 setup_slack_ns=0.026471 hold_slack_ns=0.011187
  SIGNOFF PASS stonewall_epe_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its times are longer than g1200_full's because the four DRC draws of the
speed grade (runs/release.rst) ran beside it. The excerpt of g1200_full:

::

  PASS  slack        36 of 36 items passed, 880 s
  PASS  ir           2 of 2 items passed, 1178 s
  PASS  drc          3 of 3 items passed, 1628 s
          note: the deck ran on 75 of the die's 374 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1759 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for stonewall_epe_1200: run once with --record, and commit it
  figures: ... synth_cells=55990 die_area_um2=36070 ... power_mw=127.8 period_ns=0.833 setup_slack_ns=0.026471 hold_slack_ns=0.011187

The worst setup path at SS is the port path from ``m_res_tready`` to
``u_result.read_pointer[2]`` (+26.5 ps), and the worst hold at FF is
+11.2 ps, after repair aimed at 20 ps. The project's own checks passed on
it: reset X 24 of 24 on its synthesized netlist, scan shift 17 of 17
through its final layout, and the target script.

The same groups as above, timed on run grade_1200_2 with its sign-off
parasitics at SS: no endpoint fails, and none of the bank read, channel,
crossbar, chamfer loop and ``core_clk`` to ``axil_clk`` paths comes within
100 ps of failing.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack, revision A at 833 ps (ps)
     - Worst slack, grade_1200_2 (ps)
   * - Interpolator products
     - -35.4
     - +35.0
   * - Ports
     - -29.8
     - +26.5
   * - ``axil_clk`` to ``core_clk``
     - -0.8
     - +73.8
   * - Extractor
     - -23.4
     - +49.0
   * - EPE window
     - -23.7
     - +77.3
   * - Lane column
     - -25.2
     - +78.4
   * - Rasterizer
     - -10.6
     - +53.4
   * - Into the bank channel registers
     - +6.4
     - more than +100

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, run release_2 (909 ps)
     - Speed grade, run grade_1200_2 (833 ps)
   * - Setup WNS at SS, TNS, at its own period
     - +40.6 ps, 0
     - +26.5 ps, 0
   * - Hold at FF
     - +11.6 ps
     - +11.2 ps
   * - SLVT share, LVT share
     - 4.9%, 8.2% of 65,782 cells
     - 4.6%, 8.3% of 67,268 cells
   * - Cells at synthesis, placed cells
     - 54,916, 65,782
     - 55,990, 67,268
   * - Standard cell area, synthesized and placed
     - 8,643 um2, 10,717 um2
     - 8,684 um2, 10,783 um2
   * - Utilization at the start, at the end
     - 52.10%, 58.58%
     - 52.22%, 58.77%
   * - Power, workload at typical
     - 119.8 mW
     - 127.8 mW
   * - Static drop, VDD and VSS
     - 1.55%, 1.46%
     - 1.62%, 1.55%
   * - Wire length
     - 404,708 um
     - 410,551 um
   * - ``core_clk`` insertion at SS
     - 324.3 ps
     - 303.9 ps
   * - Chamfer loop slack at SS
     - +177.1 ps
     - +140.1 ps
   * - EPE unit local density
     - 59.1%
     - 54.7%

Power rises by 6.7%, less than the clock ratio of 9.1%. The split between
cells and macros was not compared further. The drop stays well inside 3%.

Not checked
-----------

DRC read 75 of 374 windows in each whole run. Four other draws (seeds 2
to 5) passed too, and are in runs/release.rst. Windows outside every draw are unchecked. Paths, power
and drop through the macros rest on typical-only views.
