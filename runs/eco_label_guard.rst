Revision B label guard ECO
==========================

These runs built and tried the layout ECO of revision B (doc/eco.rst) with
``make eco`` on 8 threads. The first ran on the previous routed layout,
the 8-lane layout of d5004b7, with revision B's patch applied to that
commit's RTL and synthesized with LANES = 8. Synthesis of d5004b7 gave the
same netlist as that layout's, byte for byte, so the cones matched. The
last ran on revision A's current layout (layout_5_routed, 10bccaa), whose
RTL is that of dab8f7b. Each run of the ECO stage took under a minute, the
final report and GDS merge included, and two runs on the same inputs gave
the same figures.

The layout bound hid the guard's room
-------------------------------------

The first run kept revision A's constraints, which hold the window
register's paths to the first products to 550 ps. Every path through the
guard then failed that bound, by up to 614 ps on global routes::

    eco: after global routing, slow corner: setup -614.3 ps, hold 7.0 ps

The bound was only there to keep room for the guard, so the ECO now takes
it out of its constraints with ``unset_path_exceptions`` and writes the
result as the ECO's SDC. The period then applies. On the same edit the
worst path was 52.7 ps short::

    u_epe.window_nearest[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   fanout 30, slew 278 ps, 231.0 ps
    eco_label_guard_68/Y (AO33x2_ASAP7_75t_R)                 155.2 ps
    ...
    -52.74   slack (VIOLATED)

The guard's synthesis had been given 449 ps, took no account of the load
on its inputs, and left the nearest-sample select with 20 loads on one
register. Its constraints now give it 299 ps, drive each input as the
window register's SDFHx1 and load each output with 5 fF. That guard has
102 cells instead of 91 and left the edit 13.8 ps short.

Repair with buffers spent the budget
------------------------------------

Timing repair of the new cells alone, with buffers allowed, met setup with
29 buffers and then spent 32 more on hold at a 10 ps margin. That made 200
cells against the limit of 150, and the stage stopped as it should::

    eco: cells added 200 (at most 150), moved 0 (at most 300), removed 8
    Error: label_guard.tcl, 343 eco: the change exceeds its budget of cells

Setup repair now uses sizes, pin swaps and thresholds alone, and hold
repair runs only where hold fails and pads only the ends that fail.

Ports without buffers and one slow select
-----------------------------------------

Sign-off's ``slack``, ``clocks`` and ``electrical`` checks on the first ECO
of revision A's layout passed setup and hold but failed two electrical
items::

    fail slew/func/SS: 25 pins over; worst _084448_/B2 0.324 ns (at most 0.32), _064590_/A 0.324 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: s_axil_araddr[10], s_axil_araddr[11], ...

The slew was that of ``u_epe.window_nearest[0]``, which now also drives
the guard. The read-data cone had been joined to the address ports
themselves, because the netlist match follows nets back through buffers.
The ECO now runs ``repair_design`` on the touched nets with a tenth of each
limit in hand (one buffer), and moves a new input on a port or on a net of
more than 16 pins to the nearest point of that net's buffer tree (18
inputs). Both items then passed.

That run had also hung ``u_registers.guard`` on the leaf of
``u_reset.axil_reset_q``, 11.9 um away, the nearest register of its clock
to its loads. Each new register now stands beside the register whose leaf
it joins, one of its own unit where that is within 10 um of the best:
``u_registers.edge_threshold[2]`` and ``u_status.tile_edge_threshold[0]``.

Figures
-------

Setup and hold are the ECO stage's own figures on extracted wires, each
corner reading the parasitics on its own, and the start's are from the
same measurement of its 6_final.odb. Paths to the macros rest on their
typical-only views, so all timing figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added / moved / removed
     - Router violations
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - layout_5_routed, the start
     - n/a
     - n/a
     - +30.4
     - +11.7
   * - eco_5
     - 134 / 0 / 7
     - 0
     - +30.4
     - +4.3
   * - eco_dev, 8-lane layout
     - 141 / 0 / 8
     - 0
     - +26.0
     - +1.6

In eco_5 the worst setup path is the start's own, and the paths through
the guard keep 80.3 ps at the slow corner. Repair added 3 cells (one slew
buffer, two for hold). Hold at the fast corner fell from 11.7 to 4.3 ps on
the scan path from ``u_epe.window_pixel[30]`` to the next register of its
chain: the register's QN lost its functional loads to the guard, so the
scan input sees a faster edge. It is met, with none of revision A's margin
of 20 ps.

Sign-off on eco_5, ``--only frozen,equiv,slack,clocks,electrical``::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    figures: period_ns=0.909 setup_slack_ns=0.040547 hold_slack_ns=0.004063

with cells_added 134, cells_removed 7, cells_moved 0 and nets_rerouted
319. Against layout_5_routed's sign-off (setup 40.6 ps, hold 11.6 ps),
setup is unchanged and hold is 7.5 ps lower. The scan shift check passed on
every chain of eco_5 and of the 8-lane ECO (17 passed, 0 failed).

Equivalence
-----------

With both revisions' synthesis stages as hints the checker took neither
and ran out of its 280 s::

    hints: but for the ladder not taken: in/stages_2/hints.lec: line 5: guide names middle netlists, each once.
    verdict INCONCLUSIVE

With revision B's stages alone ``make equivalence-eco`` proved eco_5 equal
to the patched RTL in 12 s and the 8-lane ECO to its own in 13 s. No
word-level description of the multipliers was needed. On each,
``make equivalence-eco-test`` found the swapped read-data gate different
(in 78 s and 65 s), and the inverted label comparison ended undecided
after about 240 s, which fails the check.

Not run
-------

No whole sign-off of revision B has run, nor its bench, coverage,
mutants, gate-level simulation, routing, antenna, drop, DRC or LVS checks.
The detailed router's DRT-1231 stop, seen elsewhere on ECOs, did not occur
and the stage has no recovery for it.
