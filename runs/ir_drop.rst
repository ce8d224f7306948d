Static IR drop
==============

The first whole sign-off read a static drop of 8.96% (62.7 mV) on both
rails against the specification's 3%. These runs rebuilt the grid above M6,
gave sign-off a bump array with pads of a real size as its feed, and
strengthened the grid where the macros draw their current. Each layout ran
as ``make final`` on 8 threads from ee31e77 and the working tree (about
1.5 minutes to GDS), and each drop figure comes from
``signoff run signoff/stonewall_epe.toml --only power,ir --out build/signoff/ir``
(about 8 minutes, 5 of them for the workload's power). The power of the
macros comes from their typical-only views and ``macro_mw``, so every power
and drop figure here is an estimate.

.. list-table:: Drop by run, typical corner
   :header-rows: 1

   * - Run
     - Grid and feed
     - Power (mW)
     - VDD drop
     - VSS drop
   * - First whole sign-off (layout 2)
     - M7 0.544 um at 10.8 um; M8 and M9 1.6 um at 21.6 um; one point a
       feed, 12 feeds a rail in 3 rows
     - 122.9
     - 8.96% (62.7 mV)
     - 8.96% (62.7 mV)
   * - ir_1
     - M8 and M9 1.6 um at 5.6 um; 50 um bump arrays with 16 um pads
     - 122.7
     - 2.57% (18.0 mV)
     - 1.98% (13.9 mV)
   * - ir_2
     - as ir_1, with M7 at 5.4 um and the macros' M5 straps at 1.08 um
     - 123.1
     - 1.67% (11.7 mV)
     - 1.51% (10.6 mV)
   * - ir_2, arrays moved 25 um in x and y
     - as ir_2
     - 123.1
     - 1.47% (10.3 mV)
     - 1.66% (11.6 mV)

Cause
-----

Three causes added up. Each rail's M8 and M9 straps covered 1.6 / 21.6 =
7.4% of the layer, about 5.4 ohm/sq at sign-off's 0.40 ohm/sq, and each
feed was a single 1.6 um square on one M9 strap, so about 20 mV was lost
within a few microns of each feed. The feed points stood in three rows
with gaps of up to 65 um in x, and the north band lay 40 um from the
nearest row. In ir_1, with the grid and the feed mended, the standard cells
read at most 8 mV, and the rest of the worst drop came from the macros. The
FIFO (``fakeregfile_32x46``) draws 5.2 mW on 102 um2 and each line buffer
about 6 mW, so their current crowds through the M4 pins, the macro grid's
M5 straps and the M6 straps to the nearest M7 strap, which lay up to 5 um
away at the M7 pitch of 10.8 um.

Fix
---

``flow/pdn.tcl`` now puts M8 and M9 straps of 1.6 um at a pitch of 5.6 um
(29% of each layer per rail), M7 straps at 5.4 um, and the macro grid's M5
straps at 1.08 um. The widths stay as before, and the M6-M7 and M8-M9
connections keep their cut pitch of 0.078 and 0.114 um. The spacing of the
M8 and M9 straps fell from 1.6 to 1.2 um, above the kit's 1.0 um for wide
wires.

The feed is a bump array for each rail at a pitch of 50 um, VSS 25 um off
VDD in both directions, centred on the die. Each pad is taken as 16 um
square, and its source points are the crossings of its rail's M8 and M9
straps beneath it (6 to 9 a bump), written into the sign-off configuration
by ``scripts/bump_sources.py`` from the final DEF.

The macro grid was chosen from a comparison of the local drop alone, with
every M9 strap held at the supply, in an exploratory script that was not
kept (OpenROAD's analyze_power_grid on ir_1's database with sign-off's
resistances and instance powers). The FIFO read 10.8 mV there as built,
7.3 with M7 at 5.4 um, 9.5 with the macro M5 at 1.08 um, 6.7 with M6 at
2.16 um, and 5.6 with the first two together. Wider macro straps or denser
M6 gave 3.8 to 4.2 mV but take more of M5 and M6 from signals, so they were
left out.

The first sign-off run on ir_2 failed only because nothing failed under
the two pending rows of the drop, which were then removed. The next run
gave::

    PASS  power        5 of 5 items passed, 311 s
    PASS  ir           2 of 2 items passed, 498 s
      drop/VDD: 1.6733 % (at most 3), 11.7 mV at u_trap_fifo.u_fifo_ram.u_macro (21.879, 159.984)
      drop/VSS: 1.5116 % (at most 3), 10.6 mV at u_extractor.u_pixel_lines.u_macro (6.232, 66.336)
      note: static, with ideal supplies: VDD at the 99 points of power.sources; VSS at the 108 points of power.sources
    figures: power_mw=123.08

The moved arrays were run from a copy of the configuration under build/,
with the points from ``scripts/bump_sources.py --shift 25 25``.

Routing and DRC
---------------

The denser M7 straps took 14% of M7's routing resources (518,219 against
603,042 after derating). Global route ended with no overflow and used 12%
of M7, and the router reported no violation. The flow's estimates after
global route were 16.7 ps of setup slack at the slow corner and -0.8 ps of
hold slack at the fast corner (17.0 and 3.7 ps in ir_1). ``signoff run
signoff/stonewall_epe.toml --only drc --out build/signoff/drc`` passed on
ir_2 in 6 minutes, with no marker outside the classes that stock blocks
break. The deck ran on 83 of the die's 414 windows of 10 um, so the rest of
the grid has not been checked.

Not checked
-----------

* Timing sign-off was not run on the ir layouts. The grid then landed with
  the flow changes of layout 3, whose whole sign-off met setup by 36.3 ps
  and hold by 4.9 ps, and read the same drop (runs/layout_closure.rst).
* The ir_2 layout was built again after comments in ``flow/pdn.tcl``
  changed. Its DEF came out identical, but the checksum of its GDS did not,
  and DRC ran on the GDS from before that rebuild. The two GDS files were
  not compared further.
* Current density is not judged, since the kit gives no limits.
* Only two alignments of the bump arrays were measured, and no pad smaller
  than 16 um.
