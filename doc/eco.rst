Revision B layout ECO
=====================

Revision B adds the label guard to the EPE unit: CONTROL.GUARD (bit 2 of
CONTROL), its copy in core_status that is taken at tile start, and the
logic that gives all four window distances the nearest sample's distance
when the tile's guard is set and the labels differ. The layout of revision
B is revision A's routed database with this change made in place. Macros,
pins, the power grid and the clock tree stay as they are, at most 150 cells
are added and at most 300 are moved, and only the nets that the change
reaches are placed and routed again.

The netlist change is computed by the project's own script from two
netlists, because no tool computes a functional patch. The two new
registers and every register whose next state changed take their input
cones from revision B's synthesized netlist, and the guard itself is
synthesized alone and spliced between the window register and the
interpolator. Copying the interpolator's first stage from revision B's
netlist instead would take several hundred cells, because synthesis
restructures the whole stage around the new muxes.

Running it
----------

Run ``make eco`` after revision A's layout (``make final``). It needs the
revision B sources, which ``make eco-src`` writes to build/eco/src. The
steps are:

.. list-table::
   :header-rows: 1

   * - Target or file
     - Step
     - Output
   * - ``eco-synth``
     - Synthesis of the patched RTL with revision A's settings
     - build/eco/synth/stonewall_epe.v, sign-off's ``files.synth``
   * - build/eco/guard/label_guard.v
     - Synthesis of flow/eco/label_guard.sv alone
     - the guard netlist
   * - ``eco-patch``
     - scripts/eco_patch.py on the start's netlist, revision B's netlist
       and the guard
     - build/eco/patch/label_guard.patch
   * - 6_1_fill.odb
     - flow/eco/label_guard.tcl on revision A's 6_final.odb, run by the
       router through the stock flow's ``run`` target
     - the changed, routed and filled database, its constraints and reports
   * - ``eco``
     - The stock flow's final report and GDS merge
     - 6_final.odb, .def, .v, .spef, .sdc and .gds

Outputs are under build/eco/flow/results/asap7/stonewall_epe/label_guard and
reports under the matching reports folder. eco_summary.txt there holds the
cell counts, the router's violation count, and setup and hold at both
corners on extracted wires.

The start is ``ECO_START`` (by default revision A's results folder, which
must hold 6_final.odb, .v and .sdc). ``ECO_NETLIST`` names another revision
B netlist. Both matter only when you run the ECO on another layout.

The netlist patch
-----------------

scripts/eco_patch.py reads the start's netlist (6_final.v), revision B's
synthesized netlist and the cells' LEF for pin directions. It matches the
two netlists: ports, registers, clock gates and macros by name, and then
every gate whose inputs are matched and which has a twin of the same
function on the same nets, through buffers and inverter pairs. Register
names match between the netlists, but gate and net names do not.

For each register that is new in revision B, and each register named in
``ECO_CHANGED`` (the read data's bit 2), it copies the input cone from
revision B's netlist back to matched nets and new registers. A new register
becomes the scan twin of its synthesized flop (SDFH for DFFHQN). The guard
netlist is spliced as flow/eco/label_guard.map says: an ``in`` port reads a
register's QN net, and an ``out`` port takes over that net's functional
loads. Scan inputs stay on the register, and a buffer whose tree reaches
the scan chain stays too, with its functional loads moved one by one. The
guard's ports carry complements because the window register has only QN.

The patch file has one record a line: ``net`` and ``cell`` create, ``pin``
connects a new cell, ``move`` takes a pin of the start to a new net, and
``flop`` lists the registers that share a new register's clock in revision
B.

The layout change
-----------------

flow/eco/label_guard.tcl makes the change on the routed database:

1. It takes the layout bound of 550 ps between the window register and the
   interpolator's first products out of the constraints. That bound kept
   room for the guard in revision A, and the period now applies.
2. It removes the filler cells, starts an incremental global route, applies
   the patch and removes the gates that are left without loads, back
   towards the registers.
3. It places each new cell at the middle of the cells it connects to. On a
   net of more than 16 pins only the driver counts.
4. Each new register goes on the clock leaf of a register that shares its
   clock in revision B, into that register's scan chain right behind it,
   with the same scan enable, and beside it, so that the leaf gains no long
   branch. A register of the same unit is taken unless one of another unit
   lies more than 10 um nearer. The chain gains one inversion, which the
   scan shift check reads from the netlist.
5. Every other cell is locked and the new cells are legalized. A new input
   on a port or on a net of more than 16 pins moves to the nearest point of
   that net's buffer tree, so that ports keep their buffers. The touched
   nets lose their wires and get new global routes.
6. Slew, load and timing are repaired at both corners with every old cell
   and every untouched net held, so only new cells change and only touched
   nets get buffers. Slew and load keep a tenth of their limits in hand.
   Setup repair sizes, swaps pins and changes thresholds, and adds no
   buffer. Hold repair runs only where hold fails, and pads only the ends
   that fail.
7. The cell counts are checked (at most 150 added, 300 moved), the touched
   nets are routed in detail, the rows are filled again, and setup and hold
   are measured on extracted wires, each corner reading the parasitics on
   its own.

The stage starts again when its scripts, the patch, the start or revision
B's netlist change.

Guard timing
------------

Revision A's layout held the path from the window register to the first
products to 550 ps. Of the period of 909 ps, 30 ps of uncertainty and about
40 ps of setup time at the product registers leave about 290 ps for the
guard. Its synthesis (flow/eco/label_guard.sdc) takes 110 ps for the
register's clock-to-output time and 500 ps for the interpolator, and so
aims at 299 ps. Each input is driven as by the window register's SDFHx1 and
each output is loaded with 5 fF, about ten gates of the first stage.

Equivalence
-----------

``make equivalence-eco`` proves revision B's final netlist equal to the
patched RTL, with the scan outputs removed and scan_en held at 0, as
revision A's check does. Revision B's synthesis stages guide the search.
Given revision A's stages as well, the checker took neither and ran out of
time, so only revision B's are passed. The multipliers needed no
word-level description.

``make equivalence-eco-test`` runs the same job on two bad copies of the
final netlist. The gate before the read data's bit 2 swapped for its dual
must end ``different``. One label comparison of the guard inverted must
not pass. Its difference shows only many cycles after a write to CONTROL,
and the check ends undecided on it within its budget, which fails as well.

Sign-off
--------

signoff/stonewall_epe_eco.toml includes revision B's locked limits and
repeats revision A's macros, modes, ports, power sources, crossings,
inserted scan and allowed unread inputs. Its ``[frozen]`` table starts from
revision A's 6_final.def:

.. list-table::
   :header-rows: 1

   * - Kept
     - What it holds
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - the block's ports, pin shapes and order, die and core
   * - ``clock_tree``
     - the tree's cells, places and sinks, except the two guard registers
   * - ``placement``
     - no cell of the start moved or removed, except the seven gates of
       the old CONTROL read data that the sweep removes, listed by name
   * - layers M8, V8, M9
     - the power grid's top straps and their vias, which carry no signal

The grid below M8 shares its layers with signal wires, so it is not held
by layer. The ECO never edits special wires, and sign-off's grid check
judges the grid as a whole. Goals bound ``cells_added`` to 150 and
``cells_moved`` to 300. Give ``-D start=FOLDER`` to judge an ECO made on
another start.

What has been run
-----------------

The ECO has run end to end on revision A's current layout
(layout_5_routed) and on the previous 8-lane layout, and runs/eco_label_guard.rst
has the runs and their figures. On revision A's layout sign-off passed
``frozen``, ``equiv``, ``slack``, ``clocks`` and ``electrical`` (run eco_5).
No whole sign-off of revision B has run, so its bench, coverage, mutants,
gate-level, routing, antenna, drop, DRC and LVS checks are still open.
Paths to the macros rest on their typical-only views, so the timing
figures are estimates.

The detailed router can stop on an ECO with DRT-1231 (a pin without an
access point) on nets that were not touched. That did not happen here, and
the stage has no recovery for it: it stops, and the nets that the message
names must lose their wires too.

Revision B of the compact derivative, in metal alone
----------------------------------------------------

Revision B of the compact derivative puts the label guard onto the
derivative's routed layout of release 1.4 through its spare cells, for a
chip whose base masks are already made. Every cell keeps its place and
master, fill included, and the change is routed on M1 to M5 and V1 to V4
only, so the masks of the base layers and of V5 to M9 stay as they are.
``make compact-eco`` builds it after the derivative (``make compact``):

.. list-table::
   :header-rows: 1

   * - Target or file
     - Step
   * - ``compact-eco-guard``
     - The guard synthesized alone from revision B's source and settings
   * - ``compact-eco-patch``
     - scripts/spare_patch.py maps the guard one for one onto the guard
       cluster's spares and builds compact_eco/registers.txt (the guard
       bit, its tile-start copy and the read data bit, as differences from
       the derivative's netlist) on the nearest free spares; it writes the
       patch and compact_eco/spare_patch.txt
   * - 6_patched.def
     - flow/compact_eco/apply.tcl connects the spares and moves the pins
       on the derivative's 6_final.odb, removes the first-stage bound, and
       writes the patched database, DEF, netlist and the touched nets
   * - ``compact-eco-held``
     - scripts/def_splice.py trims the nets that lose pins to the wiring
       that still serves a pin, keeping everything from V5 up;
       flow/compact_eco/route_held.tcl routes the new nets and the
       branches in a scratch session on M2 to M5 with every other wire
       held; the wiring is spliced into the DEF, checked for opens, dead
       ends and rule violations, and compared with the start
   * - ``compact-eco``
     - the spliced DEF read back (flow/compact_eco/finish.tcl), and the
       stock flow's final report and GDS merge
   * - ``compact-eco-views``
     - the hand-off views in build/views/compact_eco, the spare list with
       the used spares marked, the list of changed masks
       (scripts/mask_diff.py, which fails on any mask outside M1 to M5 and
       V1 to V4) and doc/images/change_compact_eco.png

The splice has two rules that a later change must follow too. Where a
guard output takes over a register's loads, the guard drives the net that
holds them, so that its wiring to the loads stays, and the register's
output and scan load move to a new net. Where a net keeps wiring from V5
up that served only a pin that left it, that wiring stays and the net's
new driver reaches the foot of its via stack. A net that keeps no wiring
above M5 is routed whole where trimming would end its metal inside its old
wire, since that line end sits beside wires spaced for a wire running past
and breaks corner and end-of-line spacing. A spare whose pins the
router can't reach is named on an ``avoid`` line of the recipe with its
reason, and the mapping takes the next spare of its type. A ``guard`` line
puts one cell of the guard on a named spare of its function, at any drive
and threshold voltage and outside the guard cluster, where the cluster's
spares of its type stand far from its loads. A branch meets its net on the
nearest wired pin; a pin that the router's rules can't judge (the V1
corner spacing of the rule deck, beside a held via on that pin) is listed
in HELD_REFUSED_ANCHORS of flow/compact_eco/route_held.mk with its reason,
and the branch takes the next pin.

signoff/stonewall_epe_compact_eco.toml holds the derivative's locked
limits and a ``[frozen]`` table from the derivative's 6_final.def: ports,
pins, pin order, outline, clock tree, placement and base layers, and the
layers V5 to M9. Goals hold cells added, removed, resized and moved at 0.
Its synthesized netlist is the patched netlist before routing; the patched
RTL's own synthesis (``make compact-eco-synth``) is the reference for the
reset X check and the equivalence job. The die goal stays pending with the
derivative's figure. runs/compact_eco.rst has the plan, the runs and the
figures.
