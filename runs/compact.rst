Compact derivative
==================

The compact derivative lays out the low-power variant's function once more,
for the chip's next spin, in a die of its own. The die follows from the
cells by revision A's rule: 52% utilization at the start, a core 1.3 times
as wide as tall and a 2 um margin. Its limits are the variant's, with the
die at most 34,300 um2 and at most 70 mW on the sign-off workload
(signoff/stonewall_epe_compact.limits.toml). The RTL is revision A's frozen
RTL with low_power/rtl.patch, unchanged. The flow is revision A's with the
variant's synthesis and tree steps and the settings in flow/compact. Every
power, timing and drop figure rests on the macros' typical-only views and is
an estimate.

This page first gives the evidence and the plan, committed before the first
clock tree or routing run of the derivative. Two runs came before it: the
rebuild of the variant (lp_rebuild, the same netlist and layout as
lp_record, for the hold slack below) and a trial placement of the first
inverted netlist (compact_trial), which the plan asks for before the die is
fixed. Each later run's record cites this plan.

Evidence
--------

Start area by cause
~~~~~~~~~~~~~~~~~~~

``scripts/area_by_cause.py`` sorts the variant's synthesized netlist (run
lp_rebuild, equal to lp_record's) by cause, with cell sizes from the kit's
LEF. Every register is a flip-flop with only an inverted output
(DFFHQNx1 at synthesis, a scan flop of the same output after the floorplan),
so a register read true gets an inverter.

.. list-table:: The low-power variant's start area
   :header-rows: 1

   * - Cause
     - Cells
     - Area, um2
   * - Flip-flops
     - 15,317
     - 4,467.2
   * - Inverters on flip-flop outputs, to flip-flops only
     - 4,127
     - 180.5
   * - Inverters on flip-flop outputs, to macro pins
     - 1,153
     - 50.4
   * - Inverters on flip-flop outputs, to ports
     - 13
     - 0.7
   * - Inverters on flip-flop outputs, to other logic
     - 4,430
     - 195.4
   * - Other inverters
     - 2,717
     - 121.1
   * - Clock gates (512 ICGx4 of synthesis, 12 of the RTL, 20 macro gates)
     - 544
     - 173.9
   * - Buffers
     - 78
     - 14.3
   * - Ties
     - 2
     - 0.1
   * - Other logic
     - 21,132
     - 2,675.4
   * - Standard cells
     - 49,513
     - 7,879.0
   * - Macros (twelve 256x64 banks, four register files)
     - 16
     - 9,324.9
   * - All
     - 49,529
     - 17,203.9

Of the 9,723 inverters on flip-flop outputs, 6,500 are their flip-flop's
only load (4,050 to flip-flops only, 1,149 to macro pins, 1,301 to other
logic); the other 3,223 sit beside logic that reads the flip-flop's output
directly. Of the 6,500, 3,752 flip-flops also take their data from an
inverter that serves them alone. Storing such a register's complement takes
both inverters out (0.087 um2). Of the other logic, 3,242 AO32 and 1,439
OAI22 gates drive flip-flop data pins alone: the hold and reset terms of
registers with an enable that no clock gate took.

Hold slack of the candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/register_hold_slack.tcl`` reads the variant's routed layout (run
lp_rebuild) with its extracted parasitics at FF, one corner in the session
and scan held off, and gives each register the worst hold slack of the paths
into its data pin and of the paths through its functional loads. For the
3,752 candidates both sit mostly between 20 and 30 ps:

.. list-table:: Hold slack at FF of the 3,752 candidates, in 5 ps bins
   :header-rows: 1

   * - Slack, ps
     - 10
     - 15
     - 20
     - 25
     - 30
     - 35
     - 40 and more
   * - Into the data pin
     - 4
     - 58
     - 1,045
     - 1,832
     - 566
     - 79
     - 154 (14 untimed)
   * - Through the output's loads
     - 0
     - 81
     - 1,397
     - 1,762
     - 335
     - 67
     - 110

Hold repair stopped at its 20 ps margin on most of them, and an inverter
takes 4 to 9 ps at FF there (median 7 ps at the data pin). The rule of the
plan, more hold slack than the repair margin plus one inverter's delay on
both sides (DR-22), leaves 173 registers (346 inverters, 15.1 um2). The
plan's 5,500 inverters are not there to take without adding hold buffers.

Die arithmetic
~~~~~~~~~~~~~~

With the 173 registers inverted, the floorplan counts 17,134 um2 of design
area (the flow's figure, 55 um2 below the LEF sum) and makes a core of
207.20 x 159.03 um (32,951 um2, 52.0%) and a die of 211.296 x 163.458 um,
34,538 um2 (trial run compact_trial). Each um2 of cells moves the die by
about 1.95 um2. The goal of 34,300 um2 needs a core of about 206.2 x
158.6 um and a design area of about 17,013 um2. The spare cells (about 70
um2) count in the 52%, so about 190 um2 must be given back against this
trial, 120 um2 without the spares.

.. list-table:: Expected change of the design area and the die
   :header-rows: 1

   * - Step
     - Design area, um2
     - Die, um2
   * - Variant's netlist (floorplan figure, before inversion)
     - about 17,149
     - about 34,570
   * - Registers stored inverted under DR-22 (173)
     - -15
     - -30
   * - Spare cells (about 1.2% of cells)
     - +70
     - +135
   * - Further recovery needed for 34,300 um2
     - -190
     - -370

Three further attempts are planned for the rest, each judged at the
floorplan, where the die is known: the inversion extended to registers
whose output keeps an inverter for other readers (the data inverter alone
goes) and to the measured inverter delays in place of a 10 ps floor; then
the other area that the netlist shows by cause. If they miss, the best
stands and the miss is listed with its figure.

Floorplan
~~~~~~~~~

Revision A's floorplan script places every macro from the core size
(flow/floorplan.tcl); flow/compact/floorplan.tcl adds the mouths. On the
trial core of 207.20 x 159.03 um:

* North band: two seed pairs and distance bank 0, 42 um deep, flush with
  the north edge, from x = 32.44 to 174.76 um; the trapezoid FIFO at the
  north edge west of them (x = 12.36 um).
* South band: distance banks 1 to 3, flush with the south edge, from
  x = 32.44 um, east of the monitor's keep-out (17.05 x 17.16 um from the die
  corner).
* Centre band: 75.03 um tall (revision A 79.0 um). The line buffers stand on
  its west edge, the contour queue at 0.66 of the core's width.
* Bank channels: 14.0 um between the two banks of each pair, six in all.
  The twelve banks' buses (138 M4 pins a bank) leave them at the mouths, at
  y = 42.0 um (south) and y = 117.03 um (north).
* Soft placement blockages over each mouth, 14 um wide, 4 um into the
  channel and 4 um into the centre band (DR-21). A trial global route with
  no overflow, and the spare M4 capacity at each mouth stated here, freezes
  the floorplan. If it overflows, the channels widen from the free ends of
  the bands, the middle south one first.

Pins
~~~~

Every bus in bit order along its edge, grouped by interface and placed
opposite the unit that takes it, on the free stretch of its edge beside
the macros and never above a bank (DR-20). Revision A's edges stay: pixels
on the west, trapezoids and the register port on the north (the trapezoids
beside the FIFO west of the bank band, the register port east of it, a
pitch of about 0.29 um from its span), results on the east, ``core_clk``
and ``core_rst_n`` on the south through the middle channel, scan pins as
revision A places them. A script writes the pin table from the port list;
the target script checks the order and each functional input's distance to
its capturing register (about 20 um).

Spare cells
~~~~~~~~~~~

About 1.2% of the cells (about 600 cells, about 70 um2), added to the
synthesized netlist so that the 52% counts them, and moved to their places
after global placement, before the scan chains are stitched. Inputs go to
tie cells and outputs stay open; gates are dont_touch; flops are scan flops
on ``core_clk`` or ``axil_clk``, left free for the tree builder and
stitched into the chains.

* The label guard's cluster between the EPE unit's window register and the
  interpolator's first-stage inputs: at least twice revision B's added cells
  by type, one drive step above revision B's and at its threshold voltage
  (DR-24), and four ``core_clk`` flops; two ``axil_clk`` flops beside the
  control register.
* Islands at a pitch of about 25 um over the core outside the macros and the
  keep-out: two-input NAND and NOR, inverters, buffers of two strengths,
  AOI22, OAI22, XOR2, AO22 with an inverter as the multiplexer (the kit's
  multiplexers are barred) and one scan flop.

A script assigns revision B's added cells to the nearest spares of their
type and reports each guard path's estimated delay at SS against its
slack in revision B.

Clock tree
~~~~~~~~~~

``scripts/clock_branches.tcl`` on the variant's routed layout (lp_rebuild,
extracted at SS, one corner in the session) groups the ``core_clk`` sinks by
the gates above them:

.. list-table:: ``core_clk`` arrivals at SS in the variant's layout
   :header-rows: 1

   * - Branch
     - Sinks
     - Mean, ps
     - Range, ps
     - Buffers above
   * - Registers on free branches
     - 3,902
     - 386.6
     - 377.9 to 421.8
     - 7.0
   * - Registers behind a synthesis clock gate
     - 6,435
     - 384.8
     - 372.4 to 411.0
     - 6.0
   * - Registers behind an RTL clock gate
     - 3,529
     - 386.0
     - 380.2 to 393.6
     - 5.7
   * - Registers behind both
     - 1,172
     - 384.1
     - 370.9 to 402.8
     - 4.3
   * - Macro clock pins behind their gates
     - 19
     - 410.0
     - 394.9 to 420.9
     - 6.0

The groups' means lie within 2.5 ps of each other: the tree builder balanced
gated against free branches on the mean. The skew is in the tails. Late:
102 registers of ``u_rasterizer.u_counts`` on free branches seven buffers
deep (up to 421.8 ps) and 96 transform lane registers behind both gates
(about 402 ps). Early: 19 Sobel registers behind both gates with four
buffers (370.9 ps). The tree was built with a skew limit of 30 ps that
included its reserve for routing and let skew be spent on data paths; the
routed tree then spread by 46.1 ps (target script), and hold repair paid for
the short paths between early and late leaves with 11,564 buffers.

The derivative's tree: a skew limit of 15 ps and no skew spent on data
paths, so that every leaf is held to the mean; the macro clock gates as in
the variant; then the tails are read again by branch. The aim is at most 25
ps of ``core_clk`` skew at SS, a bounded skew at FF, at most 6,794 hold
buffers, and each macro clock pin within about 10 ps of its request
registers at SS and FF.

Sizes and timing
~~~~~~~~~~~~~~~~

A down-sizing pass after repair that keeps setup, hold and the 20 ps hold
margin; SLVT at most 28% of cells. Timing at SS and FF as the variant's,
power at most 70 mW, the chamfer loop's worst path, and the label guard's
provisions recorded.

Runs
----

Each run below follows the plan above. The numbered runs were made from
committed files in a worktree of their own; the trials with settings on
make's command line say so.

Trial proofs before the die was fixed (run compact_trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/invert_registers.py select`` took the 173 registers that the hold
rule allows, and a trial placement of the netlist with them stored
inverted (173 registers, 346 inverters, 15.1 um2 out) went through the
proofs that the plan asks for:

* sign-off's ``equiv`` (final against synthesized netlist): PASS, 6 of 6;
* sign-off's ``rtl`` (``--only rtl,equiv -D layout=`` the placed DEF):
  FAIL, "1135 of 13906 registers' next states differ from the RTL", the
  inverted registers and the registers that read them, since the check pairs
  registers by name and value alone;
* the project's equivalence job: no answer, "no relation between the
  registers was found"; a copy of the job with paired registers and either
  polarity refused the golden's unknown values and then found no partner
  for 21,372 registers;
* reset X 24 of 24 and scan shift 17 of 17 passed on the same netlist.

No proof matched a register stored inverted, so by the plan every register
keeps its polarity: compact/inverted_registers.txt lists none, and
``compact/synth_post.sh`` passes the netlist on byte for byte. The
mechanism stays for a later ECO synthesis, which must apply the same list.

Clock tree and scan chains (runs compact_cts_1 to compact_cts_3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first tree (15 ps skew limit, no skew spent on data paths) needed
10,554 hold buffers. Sorted by what each drives, 4,627 fed a scan input
alone and 1,572 a scan input and logic: neighbours in a chain, stitched by
place before the tree existed, hung on different leaves (one behind a
clock gate, one not), and a shift path has no logic to cover the gap. The
variant's layout shows the same (5,537 and 1,406 of its 11,564).
``flow/compact/scan_restitch.tcl`` stitches every chain again after the
tree, leaf by leaf, keeping its flops and its ends: 8,800 scan inputs moved,
and hold repair then added 6,368 buffers (run compact_cts_1). Its routed
tree spread by 46.3 ps at SS over the registers.

Run compact_cts_2 added a BUFx24 root and double width and spacing on the
tree's levels above the registers (33.6 ps at SS, 24.2 ps at FF, 6,180 hold
buffers, before the spare cells). With the spare cells, pins and regions
(run compact_full_2) the same settings gave 44.9 ps and 7,011 hold buffers:
the root put a BUFx24 behind each register clock gate. Without that root
(run compact_cts_3) the tree spread by 49.4 ps with 6,414 hold buffers.

Clock balance after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder reports about 20 ps of skew on its estimated wires
whatever its limit (8 ps gave the same tree as 15 ps); routing adds the
rest, in whole subtrees that arrive 15 to 20 ps late. ``flow/compact/
clock_balance.tcl`` works on the routed and extracted design at SS: a late
leaf gets a stronger driver (or the buffer above it, at the largest size),
a lone buffer between a clock gate and its registers goes, an early leaf
gets one delay buffer; touched nets are routed again, for up to eight
rounds. ``flow/compact/hold_repair.tcl`` then repairs hold at both corners
with a 4 ps margin on extracted wires. On run compact_cts_3's layout the
register spread fell from 49.4 to 40.1 ps with 696 drivers sized up, 124
buffers added and 22 removed; hold repair added 220 buffers.

Two more forms were tried on the same layout and not kept. Moving late
leaves to earlier clock nets nearby spread the tree further (each move
slows the leaves already there: 44.9 to 76.5 ps). Moving the macro clock
gates that stand far from their macros beside them, and holding the
leaves that share a parent with a macro gate, kept each macro clock pin
within 13.4 ps of its request registers at SS but left those leaves late
(51.9 and 47.5 ps).

Floorplan and routing (runs compact_full_1 and compact_full_2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial global route of the compact outline had no overflow, and the
mouths' M4 guides (``scripts/mouth_capacity.py``, run compact_cts_1):

.. list-table:: M4 at the bank channel mouths, trial global route
   :header-rows: 1

   * - Mouth
     - Gcells
     - Demand
     - Capacity
     - Fullest gcell
     - Spare
   * - North, x 51.2 to 65.2 um
     - 336
     - 637
     - 2,992
     - 7
     - 78.7%
   * - North, x 98.7 to 112.7 um
     - 336
     - 509
     - 2,992
     - 7
     - 83.0%
   * - North, x 146.1 to 160.1 um
     - 336
     - 516
     - 2,992
     - 5
     - 82.8%
   * - South, x 51.2 to 65.2 um
     - 336
     - 479
     - 2,992
     - 5
     - 84.0%
   * - South, x 98.7 to 112.7 um
     - 336
     - 1,356
     - 2,992
     - 9
     - 54.7%
   * - South, x 146.1 to 160.1 um
     - 336
     - 371
     - 2,992
     - 7
     - 87.6%

A gcell has 8.9 usable M4 tracks; two gcells of the middle south mouth
(``core_clk`` and ``core_rst_n`` enter there) reach 9 nets, and the global
router resolved them without overflow, so the channels kept their 14 um and
the floorplan was frozen.

With the pins, regions and spare cells in place (run compact_full_1) the
router left 316 corner spacing faults on M4 along the contour queue's pin
edge, between the pins' wires and the macro's own M4 supply pins: the pin
edge stood on an M5 track. The queue now moves by a few sites so that its
pin edge lies midway between two M5 tracks, as the banks' edges do, and the
router ends with none (run compact_full_2).

Pins and capture
~~~~~~~~~~~~~~~~

The register block's decode took every AXI4-Lite input into registers that
the placer drew 25 to 45 um below the pins, towards the units that read
their fields. ``flow/compact/regions.tcl`` holds the block's registers in a
region under the register port's pins and each reset synchronizer beside
its pin, and the register port's handshakes, clock and reset stand in the
middle of its group. The target script judges each functional input at the
register nearest its pin and reports the farthest beside it.

Die goal: attempts
~~~~~~~~~~~~~~~~~~

.. list-table:: Attempts at the die goal of 34,300 um2
   :header-rows: 1

   * - Attempt
     - Area given back
     - Die
     - Kept
   * - Registers stored inverted under the hold rule (173)
     - 15.1 um2
     - about 34,750 um2 with the spares
     - no: no proof matched them (run compact_trial)
   * - Register clock gates in the EPE unit and the register block too
       (synthesis only, the gate count rose from 512 to 552)
     - 68.7 um2
     - about 34,650 um2 (estimate, 1.95 um2 of die per um2)
     - no: the label guard's flops hang on these units' leaves (row L5)
   * - Spare islands at about 37 um so that the spares make 1.2% of cells
     - about 40 um2 (estimate)
     - about 34,700 um2 (estimate)
     - no: the plan sets islands at about 25 um
   * - Variant's cells and the planned spares (934 cells, 108 um2)
     -
     - 34,781 um2 (212.040 x 164.031 um)
     - yes

Even the three together would leave the die at about 34,540 um2. The goal
assumed about 5,500 inverters out, which the hold rule and the proofs do
not allow; the miss stands in signoff/pending.

Global route at the contour queue (run compact_record_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first clean record run (fresh clone of 9a6da61) ended in SIGNOFF OPEN
with the die goal pending, but its global route left 5 tracks of overflow
at (144.8, 80.9) um, on the contour queue's pin edge beside the EPE unit and
the spare cluster; detailed routing cleared them. A soft placement blockage
3 um wide along the queue's pin edge took the overflow to 0 in a trial
global route, and the record was run again (compact_record). Its rows
replaced compact_record_1's in runs/signoff.csv.

Record run (compact_record)
---------------------------

A fresh clone of 2a54ecf with an empty build folder ran ``make
compact-views`` and ``signoff run signoff/stonewall_epe_compact.toml
--record``: SIGNOFF OPEN, 27 checks passed, the die goal open under its
pending row, and sign-off wrote the derivative's rows in runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        2 of 3 items passed
    SIGNOFF OPEN stonewall_epe_compact (not signed off): 27 passed; open: goals

The project's own checks on that build: ``make checks-compact`` (reset X 24
of 24, scan shift 17 of 17 with the 54 spare flops in the chains), ``make
compact-macro-gates-check`` (20 of 20), ``make compact-spare-assignment``
(PASS: every guard path keeps at least 62.2 ps of revision B's 80.3 ps;
compact/label_guard_spares.txt), ``make compact-spare-test`` (three bad
inputs caught) and ``make targets-check-compact``, which fails on one item:

::

    pass  start_utilization      52.08% (52 within a point)
    pass  slvt_share             5.4% of 61248 cells SLVT, 6.7% LVT (at most 28% SLVT)
    pass  epe_density            58.5% in 53.4 x 27.3 um around 967 cells of u_epe (at most 60%)
    pass  pin_table_order        324 signal pins (north 181, east 67, south 32, west 44) in the table's order, each bus in bit order
    FAIL  capture_distance       133 functional inputs, 6 farther than 20 um: s_axil_awvalid 24.1 um ...
    info  core_clk_slow          insertion 328.5 ps, skew 32.8 ps over 15090 registers
    info  core_clk_fast          insertion 171.2 ps, skew 23.4 ps over 15090 registers
    info  chamfer_loop_slow      slack 185.8 ps

The six far inputs are the register port's valid and ready inputs and
``s_pix_tvalid`` (24.1 to 28.1 um), each of which reaches its interface's
state registers; every data bit is captured within 20 um.

``make compact-clock-report`` (one corner a session): the window register's
bound keeps 391.1 ps at SS; its ten leaves carry 48 to 57 sinks and 27.4 to
31.5 fF at SS, the control register's leaf 10 sinks and 4.3 fF, so each can
take one more sink. Macro clock pins arrive up to 37.2 ps after their
request registers at SS (two distance banks whose gates stand far from
their clock pins, with 97 ps of transition; twelve others 11 to 20 ps) and
28.1 ps at FF. Hold buffers: 6,719 (6,641 from the tree step's repair and 78
after the clock balance).

.. list-table:: Before and after (compact_record, superseded by compact_record_2)
   :header-rows: 1

   * - Figure
     - Revision A (release_2)
     - Low-power variant (lp_record)
     - Compact derivative (compact_record)
   * - Die
     - 215.9 x 167.0 um, 36,070 um2
     - 36,070 um2 (release 1.0's)
     - 212.040 x 164.031 um, 34,781 um2
   * - Start area: flip-flops, inverters on their outputs, clock gates,
       other logic, macros (um2)
     -
     - 4,467, 427, 174, 2,811, 9,325
     - 4,487, 427, 174, 2,899, 9,325 (spares included)
   * - Cells at synthesis, placed
     - 54,916; 65,782
     - 49,513; 64,988
     - 50,447 (934 spares); 61,248
   * - Cell area, placed
     - 10,717 um2
     - 10,311 um2
     - 10,077 um2
   * - Utilization at the start and the end
     - 52.10%, 58.58%
     - 49.88%, 57.40%
     - 52.08%, 58.84%
   * - Power: total; macros (views, allowances); tree; registers; other
     - 119.8 mW
     - 66.2 mW; 17.4, 28.0; 6.4; 11.2; 3.2
     - 66.4 mW: 17.4 and 28.0, 6.6 (684 buffers), 11.3, 3.2 (macro and register gates 0.7, logic 2.5)
   * - Setup at SS (WNS, TNS), hold at FF
     - +40.6 ps, 0; +11.6 ps
     - +34.5 ps, 0; +11.4 ps
     - +38.3 ps, 0; +12.1 ps
   * - ``core_clk`` skew at SS and FF, insertion at SS
     - 17.4 ps, -, 322.3 ps
     - 46.1 ps, -, 359.5 ps
     - 32.8 and 23.4 ps, 328.5 ps
   * - Hold buffers
     - 6,794
     - 11,564
     - 6,719
   * - SLVT share
     - 4.9%
     - 5.1%
     - 5.4%
   * - Static drop, VDD and VSS
     - 1.55%, 1.46%
     - 0.43%, 0.72%
     - 0.53%, 0.68%
   * - Wire length
     - 404,710 um
     - 391,006 um
     - 399,622 um
   * - Global-route overflow
     - 1 track
     - 2 tracks
     - none
   * - Spare cells
     -
     -
     - 934: 48 islands and the guard cluster (48 of each island type, 144 INVx1, 54 scan flops, the cluster's 2x drives)

compact_record's pictures were replaced by compact_record_2's (below).

Capture at the handshakes (runs compact_capture_1 to compact_capture_6)
-----------------------------------------------------------------------

Cause. In compact_record the six inputs that missed the capture item each
reach only their interface's state registers: the register port's valid
and ready inputs its three state flops and five handshake flops, which the
placer drew 12 to 17 um below and left of the handshake pins, towards the
decode that they enable (24.1 to 31.8 um from the pins); ``s_pix_tvalid``
the input stage's count, ready and valid flops, 15 to 19 um in from the
west edge (27.6 to 31.4 um).

Fixes, each judged at global placement or global route (one minute a
trial, runs/runs.csv):

* ``flow/compact/regions.tcl`` holds those state registers in a small
  region at each group of handshake pins (10.6 x 7 um under the register
  port's handshakes, 8 x 10 um at the pixel port's), and the register
  port's region is cut round it. A spare island whose spot falls in such a
  region steps out past the region's nearest side
  (``flow/compact/post_place.tcl``), so the 48 islands keep their 25 um
  pitch.
* With the regions the global route of compact_capture_2 left 3 tracks of
  overflow at the contour queue's pin edge again: the queue stands across
  the east-west traffic of the centre band, and its M4 pins take the rows
  at its east edge. The soft strip along that edge went from 3 to 5 um
  (compact_capture_3), which left 1 track at a north bank channel,
  (66.1, 109.4) um. Placement density 0.60 in place of revision A's 0.62
  spread the centre band and left no overflow (compact_capture_5); the
  tightest place is then 98% of what detailed routing can fill.
* At 0.60 four data inputs came to 20.2 to 21.1 um from their pins
  (``s_axil_wstrb[1]``, ``s_axil_wdata[9]`` and ``[10]``,
  ``s_trap_tdata[30]``). ``flow/compact/capture_pull.tcl`` now runs after
  global placement: for each functional input of the pin table it finds
  the capture pins as the target script does and draws the nearest
  register that stands farther than 16 um along the line to its pin until
  it is 14 um away; detailed placement legalizes it. It moved 14 registers
  in compact_capture_6, and every input was then captured within 20 um at
  placement, with no overflow at global route.

Down-sizing pass (runs compact_capture_1, compact_capture_4, compact_downsize_3)
--------------------------------------------------------------------------------

The pass (``flow/compact/downsize.tcl``, added in commit b0b3558 and run
with ``COMPACT_DOWNSIZE=1``; taken out of the flow after release 1.3, so
check out that commit to run it again) sizes cells down on paths with setup slack
(``repair_timing -recover_power 100`` at the repair's 15 ps setup margin),
repairs hold again to the 20 ps margin, and stops the flow if setup or hold
ends below the repair's result or margins. Two trials after the tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area before, sized, after hold repair (um2)
     - SLVT cells before and after
     - Setup after the tree (ps)
     - Global-route overflow
   * - compact_capture_1 (3 um strip, density 0.62)
     - 9,967.9; 9,953.6; 9,966.4 (102 hold cells added)
     - 2,206; 1,783
     - 30.7 to 21.7
     - 33 tracks on M6 over the contour queue (3 without the pass)
   * - compact_capture_4 (5 um strip, density 0.62)
     - 10,043.7; 10,037.9; 10,057.3 (194 hold cells added)
     - 2,414; 1,491
     - 30.0 to 25.7
     - 3 tracks (1 without the pass)

Sizing gave back 6 to 14 um2, and hold repair added as much or more, since
the smaller cells took endpoints that the first repair had left at the
margin just below it. A third form (run compact_downsize_3, on
compact_capture_6's placement, ``COMPACT_DOWNSIZE=before_hold`` in commit
04e41a5, also taken out since) sizes down
between the setup repair and the one hold repair, so that hold is repaired
once: sizing changed no cell there (9,506.3 um2 and 2,531 SLVT cells
before and after, with hold still 95.8 ps short at that point), hold repair
then added 6,122 buffers against 6,169 without the step, and global
routing overflowed by 11 tracks against none. No form is kept in the
derivative's flow, which holds only what builds the release; the
derivative has no down-sizing pass, and that stays a listed miss. Its SLVT share is 4.2% without it, against at most 28%.
Sizing down only cells whose hold slack at FF exceeds the margin plus the
change in delay was not tried.

Record run (compact_record_2)
-----------------------------

A fresh clone of b0b3558 with an empty build folder ran ``make
compact-views`` and ``signoff run signoff/stonewall_epe_compact.toml --out
build/signoff/compact -j 8 --record`` in 30 minutes: SIGNOFF OPEN, 27
checks passed, the die goal open under its pending row; sign-off wrote the
derivative's rows in runs/signoff.csv (commit 0b213c0), in place of
compact_record's.

::

    PASS  slack        36 of 36 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        2 of 3 items passed
            fail die_area_um2: 34781 (at most 34300) [open: ...]
    figures: synth_cells=50447 die_area_um2=34781 cell_area_um2=10051 wire_length_um=4.0993e+05
      power_mw=66.589 period_ns=0.909 setup_slack_ns=0.032535 hold_slack_ns=0.014196
    SIGNOFF OPEN stonewall_epe_compact (not signed off): 27 passed; open: goals

    drop/VDD 0.52971 % (at most 3), drop/VSS 0.68114 % (at most 3),
      4.77 mV at u_extractor.u_pixel_lines.u_macro

Global routing ended without overflow (tightest place 98% of what detailed
routing can fill, at (78.7, 46.7) um); the router left no faults.

The project's own checks on that build (``make checks-all-compact`` and
``make compact-clock-report``):

::

    reset X: 24 of 24 passed;  scan shift: 17 passed, 0 failed (15,327 scan flops)
    pass  start_utilization      52.08% (52 within a point)
    pass  slvt_share             4.2% of 60954 cells SLVT, 4.5% LVT (at most 28% SLVT)
    pass  epe_density            54.5% in 50.5 x 33.8 um around 967 cells of u_epe (at most 60%)
    pass  pin_table_order        324 signal pins (north 181, east 67, south 32, west 44) in the table's order, each bus in bit order
    pass  capture_distance       133 functional inputs, every capture within 20 um
    info  core_clk_slow          insertion 344.4 ps, skew 33.1 ps over 15090 registers
    info  core_clk_fast          insertion 180.4 ps, skew 21.3 ps over 15090 registers
    info  chamfer_loop_slow      slack 143.3 ps
    measure: all targets met
    macro gates: 20 macro clock pins, 0 failures
    spare_assignment: 45 guard paths, worst eco_net_46: 320.9 ps in revision B, 364.5 ps on spares,
      36.6 ps of revision B's 80.3 ps left
    spare_assignment: PASS
    macro clocks: largest offset from the request register +33.4 ps (slow), +27.0 ps (fast)
    hold buffers: 6275
    window bound: worst slack 395.0 ps at the slow corner

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Revision A (release_2)
     - Low-power variant (lp_record)
     - Compact derivative (compact_record_2)
   * - Die
     - 215.9 x 167.0 um, 36,070 um2
     - 36,070 um2 (release 1.0's)
     - 212.040 x 164.031 um, 34,781 um2
   * - Start area: flip-flops, inverters on their outputs, clock gates,
       other logic, macros (um2)
     -
     - 4,467, 427, 174, 2,811, 9,325
     - 4,487, 427, 174, 2,899, 9,325 (spares included)
   * - Cells at synthesis, placed
     - 54,916; 65,782
     - 49,513; 64,988
     - 50,447 (934 spares); 60,954
   * - Cell area, placed
     - 10,717 um2
     - 10,311 um2
     - 10,051 um2
   * - Utilization at the start and the end
     - 52.10%, 58.58%
     - 49.88%, 57.40%
     - 52.08%, 58.76%
   * - Power: total; macros (views and allowances); clock; registers; logic
     - 119.8 mW
     - 66.2 mW; 45.4; 6.4; 11.2; 3.2
     - 66.6 mW; 45.4; 7.5; 11.2; 2.4 (sign-off's groups; leakage 2.1)
   * - Setup at SS (WNS, TNS), hold at FF
     - +40.6 ps, 0; +11.6 ps
     - +34.5 ps, 0; +11.4 ps
     - +32.5 ps, 0; +14.2 ps
   * - ``core_clk`` skew at SS and FF, insertion at SS
     - 17.4 ps, -, 322.3 ps
     - 46.1 ps, -, 359.5 ps
     - 33.1 and 21.3 ps, 344.4 ps
   * - Hold buffers
     - 6,794
     - 11,564
     - 6,275
   * - SLVT share
     - 4.9%
     - 5.1%
     - 4.2%
   * - Static drop, VDD and VSS
     - 1.55%, 1.46%
     - 0.43%, 0.72%
     - 0.53%, 0.68%
   * - Wire length
     - 404,710 um
     - 391,006 um
     - 409,934 um
   * - Global-route overflow
     - 1 track
     - 2 tracks
     - none
   * - Spare cells
     -
     -
     - 934: 48 islands and the guard cluster (48 of each island type, 144 INVx1, 54 scan flops, the cluster's 2x drives)

.. image:: ../doc/images/routed_compact.png

.. image:: ../doc/images/spares_compact.png

The pictures show compact_record_2's routed layout and its spare cells (48
islands about 25 um apart, the guard cluster below the contour queue, the
two ``axil_clk`` flops in the register port's region).

Macro clock pins: a third form (trial on compact_record_2's layout)
--------------------------------------------------------------------

In compact_record_2 the clock pins of the two north distance banks
(``u_distance_buffer.u_slot0_bank0`` and ``u_slot1_bank0``) arrive 33.4 and
23.2 ps after their request registers at SS (27.0 and 20.4 ps at FF), with
108 and 91 ps of transition: their gates stand beside the request
registers' leaf buffers in the centre band, 80 to 92 um from the macros'
clock pins, and the wire between makes the difference; every other macro
clock pin is within 17.0 ps at SS and 7.6 ps at FF.
The trial script ``flow/compact/macro_clock_lift.tcl`` (commit c559fb2, run
on the routed database by hand and taken out of the flow after release
1.3) hangs each gate whose macro pin's transition exceeds 80
ps one level higher in the tree, on the input net of the buffer that drove
its net, and routes the two nets again. ``scripts/macro_clock_report.tcl``
on the result: -21.9 and -33.2 ps at SS, -4.6 and -9.5 ps at FF. The
buffer stage taken out is slower at SS than the wire that it was to
offset, so the pins now arrive early by more than they arrived late, and
the form was not kept.

What was not met or not checked
-------------------------------

Figures are compact_record_2's unless another run is named.

* The die goal: 34,781 against 34,300 um2 (pending, three attempts above).
* ``core_clk`` skew 33.1 ps at SS against 25 ps (21.3 ps at FF); the tree
  step with a 15 ps limit, a stronger root with double-width rules, the
  clock balance after routing and moving late leaves were tried in turn
  (runs compact_cts_1 to compact_cts_3, "Clock balance after routing").
* Macro clock pins: the two north distance banks' arrive 33.4 and 23.2 ps
  after their request registers at SS against about 10 ps (27.0 and 20.4
  ps at FF); the others are within 17.0 ps at SS. Three forms were tried:
  the variant's gates beside the request registers' leaf buffers (kept),
  gates moved beside their macros with the shared leaves held (13.4 ps, but
  the tree at 47 to 52 ps), and the two gates one level higher in the tree
  (-21.9 and -33.2 ps at SS).
* Spare cells are 1.9% of the cells, against about 1.2% planned, since the
  guard cluster (twice revision B's cells) and 48 islands at 25 um do not
  fit in 1.2%; this is arithmetic from the plan's own mix, not a layout
  attempt.
* No down-sizing pass: three forms were tried and none kept (section
  "Down-sizing pass").
* Setup at global placement with ideal clocks is about -400 ps, on the scan
  enable's paths to the scan flops' enables before the enable tree is
  repaired; repair closes them (+32.5 ps at sign-off).
* The label guard's spare assignment (DR-24) still passes, but with less
  room: in compact_record_2 the worst guard path keeps 36.6 of revision B's
  80.3 ps (62.2 ps in compact_record), since the denser-spread placement
  moved the cluster's neighbours.
* The metal-only change of the label guard itself is a later job; the
  assignment estimates its paths with half-perimeter wires.
* Every timing, power and drop figure rests on the macros' typical-only
  views and is an estimate. DRC ran on 75 of 374 windows in sign-off (and
  five more draws, seeds 1 to 5, on compact_record_2's layout); LVS is a
  connectivity trace.
