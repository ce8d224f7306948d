Clock trees, routing and hand-off
=================================

These runs took the placed design through timing repair after placement,
clock tree synthesis with repair at both corners, global and detailed
routing, filler cells and the GDS merge, and then wrote the hand-off views.
Each ran as ``make cts global-route route final views`` on 8 threads. The
first layout was built from RTL that was not yet committed (be71e71 and the
working tree), the second from c6b630a, whose RTL has 16,777 registers
against 15,345.

What ran
--------

The clock tree hook (``flow/cts.tcl``) prices clock wires on M5 and takes
the 20 macro clock pins off their nets before the tree is built. The tree
builder balances each clock with a slew aim of 60 ps and a skew limit of
30 ps. The post-tree hook (``flow/post_cts.tcl``) puts the macro clock pins
back on the tree beside their request registers, delays the root of
axil_clk, reads the layout constraints again so that port budgets follow
the tree, and repairs setup and hold at the slow and fast corners with a
hold margin of 10 ps.

The register clock had a tree of its own size
----------------------------------------------

The first tree gave each clock a tree of its own size. The insertion delays
at the slow corner were::

    insertion_core_clk_slow_ps 322.1
    insertion_axil_clk_slow_ps 101.5
    insertion_mask_clk_slow_ps 151.3

Paths between axil_clk and core_clk are timed as synchronous, so a register
clock that arrives 220 ps early takes that much from every path from
core_clk into the register file. The post-tree hook now inserts buffers at
the root of axil_clk, one at a time with the mean arrival measured after
each, until the register clock is within 10 ps of core_clk. Seven buffers
took it to 322.9 ps at the slow corner, and the worst setup slack after
repair went from 0.8 to 16.4 ps.

On extracted wires core_clk's tree comes out faster than its estimate,
while the chain does not, so the routed design reads axil_clk 22.9 ps
(first layout) and 25.4 ps (second) later than core_clk at the slow corner.
Both are inside the port skew that the block allows, and the worst setup
path at sign-off in the first layout was one of these crossings, from
``u_registers.clear_counts_request`` to ``u_status.drops[25]``, with
13.8 ps to spare.

Macro clock pins slowed their leaves
------------------------------------

In the first layout each macro clock pin hung directly on the leaf net of
its request register. Sign-off's ``clocks`` check then failed the clock
slew at the typical corner::

    fail slew/func/TT: 89.094 ps (at most 60), u_extractor.gradient_write_request$_DFF_P_/CLK;
         218 of 15345 pins over

The 218 pins are the registers on the leaves that also carried a macro pin
of 25 fF, and the layout log had already warned of a leaf at 134 ps at the
slow corner. The post-tree hook now gives each macro clock pin its own copy
of the leaf buffer, on the same parent net and placed beside it, so the
register leaves keep the tree builder's loads. The skew of core_clk on
extracted wires at the slow corner fell from 45.8 to 23.4 ps.

.. list-table:: Slow-corner setup and fast-corner hold by stage
   :header-rows: 1

   * - Layout and stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - 1, clock tree and repair, first tree
     - 0.8
     - 0.0
     - 10.0
     -
   * - 1, clock tree and repair, axil_clk balanced
     - 16.4
     - 0.0
     - 10.0
     -
   * - 1, global route
     - 2.0
     - 0.0
     - 3.8
     - 0
   * - 1, sign-off timing on the routed design
     - 13.8
     - 0.0
     - 5.7
     -
   * - 2, global placement, ideal clocks
     - 12.0
     - 0.0
     - -8.5
     -
   * - 2, clock tree and repair
     - 20.1
     - 0.0
     - 10.0
     -
   * - 2, global route
     - 15.9
     - 0.0
     - 0.3
     - 0
   * - 2, sign-off on the routed design
     - 28.4
     - 0.0
     - 0.7
     -

The stage figures are the layout tool's estimates. Sign-off's figures are
on extracted parasitics. Paths that touch the macros rest on their
typical-only views, so all figures are estimates.

In the second layout, repair after the tree inserted 825 buffers for setup
and 4,754 hold buffers, most of them in front of the macro pins.
Utilization rose from 52.1% at the start of the layout to 57.4% after the
tree and 58.4% at the end (taps and macros included, fill and decap left
out). Global routing ended without overflow, with M4 the fullest layer at
27% and the tightest gcell at 94% of what the detailed router can fill.
Detailed routing ended with 0 violations. The core_clk tree is deeper than
in the first layout (16,498 sinks, 385 ps of insertion at the slow corner
after the tree, 365 ps on extracted wires).

Run times of the second layout were 1 min 13 s for the tree stage, 6 s for
global routing, 14 s for detailed routing, 9 s for the final report, 23 s
for the GDS merge, and about 3 min for the views. The whole of
``make cts global-route route final views`` took 6 min 17 s, synthesis and
placement included.

Views and targets
-----------------

``make views`` writes into build/views the GDS, a LEF abstract, the routed
netlist, the functional constraints, and Liberty and SPEF for the slow,
typical and fast corners. Each Liberty file is written in a session that
has only its corner loaded, from the functional constraints without their
input drivers. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics.

``make targets-check`` measures what sign-off leaves to the project, on the
routed DEF and the extracted views of the second layout:

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - Outline ratio (1.3 within 1%)
     - 1.3024
   * - Utilization at the start (52 within a point)
     - 52.14%
   * - Utilization at the end
     - 58.35%
   * - SLVT share of cells (at most 28%)
     - 3.3% of 71,842 cells
   * - Monitor keep-out, cells and wires on M1 to M4
     - none inside
   * - core_clk insertion and skew, slow and fast
     - 364.6 and 194.1 ps, skew 23.4 and 15.9 ps
   * - axil_clk insertion and skew, slow and fast
     - 390.0 and 203.1 ps, skew 2.2 and 1.7 ps
   * - mask_clk insertion and skew, slow and fast
     - 135.3 and 72.8 ps, skew 3.3 and 3.1 ps

The measurement was seen to fail on a copy of the DEF with one tap cell
moved into the keep-out (``tests/targets/run.sh``).

Sign-off
--------

One whole run, ``signoff run signoff/stonewall_epe.toml --out build/signoff/full
-j 4 --record``, on the second layout took 74 minutes and ended in SIGNOFF
FAIL. It passed lock, design, size, structure, equiv, rtl, placement,
macros, grid, routing, power, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, mutants and goals. Setup met by
28.4 ps at the slow corner (``u_registers.clear_counts_request`` to
``u_status.aborts[31]``) and hold by 0.7 ps at the fast corner
(``u_seed_buffer.bank_address[19]`` to ``bank_write_data[42]``). The
port registers lay within 27 ps of their clock's mean arrival (45 ps
allowed). It failed these checks::

    FAIL  crossings  reset/core_rst_n: stage 1 of 2 (u_classifier.beat[0]) must feed one flip-flop ...
    FAIL  bench      run/test=backpressure,seed=1: tile 10 open behind newer tile 15
    ERROR coverage   the same bench run does not pass
    FAIL  gatesim    synth/*: fails from seed3, AXI4-Lite handshake at axil edge 3 of axil_rst_n
    FAIL  ir         drop/VDD: 8.9597 % (at most 3), 62.7 mV at u_trap_fifo.u_fifo_ram.u_macro

The power was 122.9 mW on the workload, about 3.4 W/mm2 over the die. The
drop is already 11 to 18 mV at the grid nodes next to each feed point,
where a single 1.6 um square on a 1.6 um M9 strap carries about 15 mA, and
reaches 40 to 63 mV in the north band, whose nearest feed row lies 40 um
away. Each miss stands in signoff/pending. The run wrote runs/signoff.csv.

Open after the second layout
----------------------------

* Sign-off's ``crossings`` check fails on ``core_rst_n``, which it finds
  reaching about 3,200 core registers and clock gate enables in functional
  mode. Synthesis builds the scan-mode bypass of the reset synchronizer,
  ``scan_mode ? ~core_rst_n : core_request``, as a mux with its consensus
  term (``OA222x2`` with ``core_rst_n`` on two inputs), because the reset
  port has a false path and counts as asynchronous there. With
  ``scan_mode`` held at 0 the output does not depend on the port, but the
  consensus term keeps it in reach. The layout does not change it.
* The static drop misses 3% by a factor of three. Closing it needs a
  stronger grid above M6 (wider or denser M8 and M9 straps and more vias
  to M7), and possibly feed points that model a bump's width. Neither was
  tried.
* Hold at sign-off is met by 0.7 ps with the layout's 10 ps margin; a
  larger HOLD_SLACK_MARGIN is the next step if the margin shrinks.
* The bench and gate-level failures rest on the testbench and RTL, which
  were still being finished.
* The balance of axil_clk against core_clk is made on placement estimates
  and drifts by about 25 ps on extracted wires at the slow corner.

The crossing was closed by building the bypass from kit gates
(``rtl/reset_select.sv``), the bench and gate-level misses by the
testbench and extractor fixes, and the drop by the grid of
runs/ir_drop.rst. The third layout below closed the clock balance.

Third layout: register clock, setup margin and the whole run that passed
-----------------------------------------------------------------------

The third layout was built from 4fd0084 (the extractor waits one cycle with
a first beat) with the flow of ad2bea4 and the grid of a3009f7
(runs/ir_drop.rst). ``make signoff SIGNOFF_FLAGS=--record`` rebuilt it to
GDS and the views, ran the whole sign-off with four cores, and then the
project's own checks.

On the layout of 4fd0084 with the old clock settings, ``make targets-check``
failed the balance of the two synchronous clocks::

    FAIL  axil_balance_slow      axil_clk +35.3 ps from core_clk (within 30)

The core tree had read 369.5 ps after the tree and 344.3 ps on extracted
wires, while the register clock's chain of root buffers stayed at 380 ps.
The post-tree hook now aims the chain 20 ps short of the core clock's
estimate, and stops once the rest of the gap is under half a buffer. The
routed layout then read +1.2 ps at the slow corner and -3.1 ps at the fast
one. With the register clock earlier, sign-off --only slack met setup by
only 1.6 ps, on ``u_registers.clear_counts_request`` to
``u_status.framing[27]``, the 128 counter clears of one register request.
Repair after the tree now keeps a setup margin of 15 ps as well as the hold
margin of 10 ps.

.. list-table:: Third layout by stage, slow-corner setup and fast-corner hold
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - Routed, no setup margin, sign-off --only slack
     - 1.6
     - 0.0
     - 5.7
     -
   * - Clock tree and repair, 15 ps setup margin
     - 30.4
     - 0.0
     - 10.0
     -
   * - Global route
     - 16.7
     - 0.0
     - 3.5
     - 0
   * - Whole sign-off on the routed design
     - 36.3
     - 0.0
     - 4.9
     -

Detailed routing ended with 0 violations. The whole run ended::

    PASS  slack        36 of 36 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1229 s
    PASS  drc          3 of 3 items passed, 1967 s
    PASS  mutants      2 of 2 items passed, 2034 s
    figures: ... power_mw=122.99 period_ns=0.909 setup_slack_ns=0.036257 hold_slack_ns=0.004948 ...
    SIGNOFF PASS stonewall_epe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is still the counter clear from the register file,
``u_registers.clear_counts_request`` to ``u_status.framing[29]`` (36.3 ps).
The worst hold path is ``scan_in[14]`` to ``u_registers.s_axil_bresp[0]``
at the fast corner (4.9 ps). The drop was 1.67% on VDD at the FIFO and
1.51% on VSS at the pixel line buffer, at 123.0 mW. DRC found no violation;
its deck ran on 83 of the die's 414 windows of 10 um, as sign-off draws
them, and 148,406 markers in the 14 rules that stock blocks also break were
not judged. Two mutants survived (29 of 30 and 19 of 20 caught). Timing,
power and drop figures rest on the macros' typical-only views and are
estimates.

The own checks after the run passed: 24 of 24 reset X items, 17 of 17 scan
shift items (fourteen ``core_clk`` chains of 1,176 or 1,177 flops, 84 on
``axil_clk`` and 173 on ``mask_clk``), each with its bad-input test, and
every target of ``make targets-check``:

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - Outline ratio (1.3 within 1%)
     - 1.3011
   * - Utilization at the start (52 within a point)
     - 52.09%
   * - Utilization at the end
     - 58.38%
   * - SLVT share of cells (at most 28%)
     - 3.8% of 69,315 cells
   * - Monitor keep-out, cells and wires on M1 to M4
     - none inside
   * - ``axil_clk`` against ``core_clk``, slow and fast
     - +1.2 and -3.1 ps (within 30)

Not run or not checked in the third layout
------------------------------------------

* Current density in the grid: the kit gives no limit, so none was judged.
* DRC ran on the 83 windows that sign-off drew, not on the whole die. A
  second draw of 83 windows (``--only drc --seed 2``, 13 minutes) also
  passed, so 166 of the 414 windows have been checked.
* Hold is met by 4.9 ps at the fast corner. The block is flat, so no
  further margin is kept for a level above it.
