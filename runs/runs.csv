run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
trial_placement_1,06b5f01+worktree,global placement,-586.3,-26111.2,-9.3,0.0996,,17943.8,56945,scan outputs stitched onto a shared constant net; record in trial_placement.rst
trial_placement_2,aa1514e+worktree,global placement,-41.2,-159.9,-8.3,0.0995,,17892.4,56586,scan outputs moved alone; even chains left the port on a functional net
trial_placement_3,aa1514e+worktree,global placement,27.3,0.0,-8.3,0.0995,,17892.4,56586,after the stitching fix; slow-corner setup and fast-corner hold with ideal clocks before any repair
layout_1_tree,be71e71+worktree,clock tree,0.8,0.0,10.0,,,,,first tree; axil_clk 101.5 ps against core_clk 322.1 ps at the slow corner; record in layout_closure.rst
layout_1_balanced,be71e71+worktree,clock tree,16.4,0.0,10.0,,,,,seven buffers at the root of axil_clk balance it to core_clk
layout_1_grt,be71e71+worktree,global route,2.0,0.0,3.8,0,,,,estimates on global routes
layout_1_routed,be71e71+worktree,routed (sign-off timing),13.8,0.0,5.7,0,0,20001.6,66224,sign-off --only timing: clock slew 89 ps at TT on the leaves that carried macro clock pins; crossings fail on core_rst_n
layout_2_tree,c6b630a+worktree,clock tree,20.1,0.0,10.0,,,,,new RTL (16777 registers); each macro clock pin on its own copy of the leaf buffer
layout_2_grt,c6b630a+worktree,global route,15.9,0.0,0.3,0,,,,estimates on global routes
layout_2_routed,c6b630a+worktree,routed (full sign-off),28.4,0.0,0.7,0,0,20954.4,71858,SIGNOFF FAIL: bench coverage gatesim crossings ir (8.96%); timing clocks drc lvs equiv rtl pass; 74 min
ir_1,ee31e77+worktree,routed (sign-off power and ir),17.0,0.0,3.7,0,0,20921,,flow estimates at global route; M8 and M9 at 5.6 um with 50 um bump arrays; drop 2.57% VDD and 1.98% VSS; record in ir_drop.rst
ir_2,ee31e77+worktree,routed (sign-off power ir and drc),16.7,0.0,-0.8,0,0,20934,74963,flow estimates at global route; M7 at 5.4 um and macro M5 at 1.08 um; drop 1.67% VDD and 1.51% VSS; drc clean on 83 of 414 windows; cells without fill
layout_3_tree,ad2bea4,clock tree,30.4,0.0,10.0,,,,,axil_clk chain aimed 20 ps short of the estimate; repair with 15 ps setup margin; record in layout_closure.rst
layout_3_grt,ad2bea4,global route,16.7,0.0,3.5,0,,,,estimates on global routes; grid of a3009f7
layout_3_routed,a3009f7,routed (full sign-off),36.3,0.0,4.9,0,0,20943,69315,SIGNOFF PASS; ir 1.67% VDD 1.51% VSS; power 123.0 mW; sign-off 34 min
layout_4_tree,dab8f7b,clock tree,30.5,0.0,10.0,,,,,LANES = 4 with skewed distance banks; die 215.9 x 167.0 um from 52%; record in four_lanes.rst
layout_4_grt,dab8f7b,global route,31.0,0.0,-4.4,1,,,,estimates on global routes; one M4 gcell edge at 101%
layout_4_routed,dab8f7b,routed (sign-off timing and layout),41.2,0.0,0.1,1,,,,sign-off --only timing layout: every item passed; hold at FF 0.1 ps on scan_in[14] to u_registers.s_axil_rvalid
layout_5_tree,10bccaa,clock tree,30.5,0.0,20.0,,,,,hold repair margin 20 ps
layout_5_grt,10bccaa,global route,30.8,0.0,-1.2,1,,,,estimates on global routes; one M4 gcell edge at 101%; detailed routing left no violation
layout_5_routed,10bccaa,routed (full sign-off),40.6,0.0,11.6,1,0,20204,65782,SIGNOFF FAIL on record alone (figures older than the run); every other check passed; ir 1.55% VDD 1.46% VSS; power 119.8 mW; 32 min
eco_dev_bound,4fc70b4+worktree,ECO global route (8-lane start),-614.3,,7.0,,,,,revision B ECO on the 8-lane layout of d5004b7 with the 550 ps layout bound kept; record in eco_label_guard.rst
eco_dev_buffers,4fc70b4+worktree,ECO global route (8-lane start),16.7,0.0,3.6,,,,,repair with buffers: 200 cells added against 150; the stage stopped
eco_5_first,4fc70b4+worktree,ECO routed (sign-off slack clocks electrical),40.5,0.0,3.7,,0,,65908,on layout_5_routed; electrical failed on slew (0.324 ns) and 8 unbuffered address ports
eco_5,2ad5beb,ECO routed (sign-off frozen equiv slack clocks electrical),40.5,0.0,4.1,,0,,65909,on layout_5_routed; 134 cells added 0 moved 7 removed; every checked group passed
eco_dev,2ad5beb,ECO routed (8-lane start),26.0,0.0,1.6,,0,,,flow figures on extracted wires; 141 cells added 0 moved 8 removed; equivalence proved
release_1_a,108c162,routed (clean make signoff),40.6,0.0,11.6,1,0,20204,65782,revision A: SIGNOFF PASS; ir 1.55% VDD 1.46% VSS; power 119.8 mW; record in release.rst
release_1_b,108c162,ECO routed (clean make signoff),40.5,0.0,9.3,,0,20219,65914,revision B: SIGNOFF FAIL on ir alone (bump sources of the 8-lane die in its configuration); 139 cells added 0 moved 7 removed
release_2_place,b6f20d7,global placement,-46.3,-141.0,-9.6,0.0990,,,,revision A: the layout report at global placement; slow-corner setup and fast-corner hold with ideal clocks before the repair after placement; 5 endpoints fail; record in release.rst
release_2_a,b6f20d7,routed (clean make signoff),40.6,0.0,11.6,1,0,20204,65782,revision A: SIGNOFF PASS; figures equal release_1; ir 1.55% VDD 1.46% VSS; power 119.8 mW; tagged v1.0
release_2_b,b6f20d7,ECO routed (clean make signoff),40.5,0.0,9.3,,0,20219,65914,revision B: SIGNOFF PASS; 139 cells added 0 moved 7 removed; ir 1.55% VDD 1.46% VSS; power 119.9 mW
a_at_833,b6f20d7,routed (release_2 revision A timed at 833 ps),-35.4,-448.5,,,,,,revision A's routed database at 833 ps with sign-off's SS parasitics; 31 failing endpoints by group in speed_1200.rst
grade_1200_1,0617459+worktree,routed,22.5,0.0,10.8,1,0,,,speed grade: synthesis at 833 ps; pin placer moved 258 signal pins off revision A's places; slack from sign-off --only run g1200_try1
grade_1200_2,b8fc3fb,routed,26.5,0.0,11.2,1,0,20270,67268,speed grade: pins at revision A's places; whole sign-off g1200_full passed 28 checks and failed record (no row yet); ir 1.62% VDD 1.55% VSS; power 127.8 mW; record in speed_1200.rst
grade_1200_record,e130ae5,routed,26.5,0.0,11.2,1,0,20270,67268,speed grade: fresh clone and empty build folder; signoff run --record SIGNOFF PASS (28 checks) wrote its runs/signoff.csv rows; DRC seeds 2 to 5 passed on the same build
release_3,3e5e83f,routed (release 1.1),,,,,0,,,make signoff SIGNOFF_FLAGS=--release on a fresh clone: SIGNOFF PASS revision A (29 checks) revision B (30) speed grade (29); every recorded figure equal; own checks passed; record in release.rst
lp_ref_a,40208ef,routed (sign-off power),,,,,,,,revision A rebuilt; 119.8 mW as its record; breakdown in low_power.rst
lp_ref_1200,40208ef,routed (sign-off power),,,,,,,,speed grade rebuilt; 127.8 mW as its record; the 8.0 mW more follow the clock rate
lp_1,40208ef+worktree,routed (sign-off power),,,,1,,20236,,low-power variant: macro clock gates; 77.6 mW; 25 checks of a whole sign-off passed before it was stopped
lp_2,40208ef+worktree,routed (sign-off power),,,,1,,,,register clock gates ICGx1 in sets of 8; 70.1 mW; 2182 clock buffers behind the gates took 3.2 mW
lp_3,40208ef+worktree,routed (sign-off power),,,,,,,,register gates ICGx4 and no fixed tree root; 67.7 mW; tree 6.2 mW
lp_4,40208ef+worktree,routed (sign-off power slack clocks electrical),34.5,0.0,11.4,,,,,unused macro accesses left out; 66.2 mW
lp_record,8094c9a,routed (clean signoff --record),34.5,0.0,11.4,2,0,19799,64988,low-power variant: SIGNOFF PASS (27 checks); 66.2 mW; drop 0.43% VDD 0.72% VSS; DRC seeds 2 to 5 passed; record in low_power.rst
release_4,f901a5d,routed (release 1.2),,,,,0,,,make signoff SIGNOFF_FLAGS=--release on a fresh clone: SIGNOFF PASS for all four configurations; the machine stopped during the own checks so the run did not end; record in release.rst
release_5,b9d6f43,routed (release 1.2),,,,,0,,,make signoff SIGNOFF_FLAGS=--release on a fresh clone: SIGNOFF PASS revision A (28 checks) revision B (29) speed grade (28) low-power variant (28); every recorded figure equal; own checks passed; exit 0 after 130 minutes; memory peak 37013 MB; variant DRC seeds 2 to 5 passed; record in release.rst
drc_seed1,b9d6f43,routed (sign-off DRC seed 1),,,,,0,,,sign-off DRC with --seed 1 on all four layouts of release_5 build: each PASS with 0 violations on 75 of 374 windows; record in release.rst
lp_rebuild,ad2807d,routed (rebuild),,,,,,,,low-power variant rebuilt for the register hold table at FF; same netlist and layout as lp_record; record in compact.rst
compact_trial,7ad298d,global placement (trial proofs),,,,,,17188.8,,173 registers stored inverted: sign-off equiv PASS; rtl FAIL (1135 registers differ); equivalence job no answer; reset X 24/24 and scan shift 17/17; inversion dropped; record in compact.rst
compact_cts_1,eec8c53,global route,,,,0,,,,tree at 15 ps skew limit; 10554 hold buffers before the scan chains were stitched again by leaf and 6368 after; routed skew 46.3 ps at SS; mouths' M4 in compact.rst
compact_cts_2,eec8c53+CTS_ARGS,routed,,,,,,,,BUFx24 root and double-width rules: skew 33.6 ps SS 24.2 ps FF; 6180 hold buffers; no spare cells
compact_full_1,1f3ef76,routed,,,,,316,,,pins regions and spare cells: 316 corner spacing faults at the contour queue's pin edge; 6892 hold buffers; skew 59.9 ps SS
compact_full_2,7fd3227,routed,,,,,0,,,queue pin edge between M5 tracks: 0 router faults; 7011 hold buffers; skew 44.9 ps SS
compact_cts_3,7fd3227+CTS_ARGS,routed,,,,,0,,,no fixed root: skew 49.4 ps SS; 6414 hold buffers; clock balance trials on its layout (40.1 ps)
compact_full_3,526b24c,routed (sign-off),32.1,0.0,11.8,,0,,61384,clock balance and hold repair after routing: skew 36.9 ps SS 24.7 ps FF (target script); 6634 hold buffers; 67.2 mW; sign-off failed only the die goal and the missing record
compact_record_1,9a6da61,routed (clean signoff --record),29.6,0.0,14.4,5,0,10090.2,61275,fresh clone: SIGNOFF OPEN (27 passed; die goal pending); 66.5 mW; global route left 5 tracks at the contour queue's pin edge; superseded by compact_record
compact_record,2a54ecf,routed (clean signoff --record),38.3,0.0,12.1,0,0,10077.0,61248,fresh clone: SIGNOFF OPEN (27 passed; die goal 34781 um2 pending); 66.4 mW; drop 0.53% VDD 0.68% VSS; skew 32.8 ps SS 23.4 ps FF; 6719 hold buffers; own checks passed but the capture item (6 handshake inputs 24 to 28 um); record in compact.rst
compact_capture_1,4234494+worktree,global route,5.4,0.0,3.4,33,,,60217,handshake regions at the register port and pixel pins; down-sizing pass after the tree (9967.9 to 9966.4 um2 net of 102 hold cells; SLVT 2206 to 1783); 33 tracks of M6 overflow over the contour queue
compact_capture_2,4234494+worktree,global route,,,,3,,,,as compact_capture_1 without the down-sizing pass: 3 tracks at the contour queue's pin edge
compact_capture_3,4234494+worktree,global route,14.5,0.0,3.9,1,,,,5 um soft strip at the queue's pin edge: 1 track at a north bank channel (66.1 109.4)
compact_capture_4,4234494+worktree,global route,,,,3,,,61061,compact_capture_3 with the down-sizing pass: 10043.7 to 10057.3 um2 with 194 hold cells added back; SLVT 2414 to 1491; setup after the tree 30.0 to 25.7 ps
compact_capture_5,4234494+worktree,global route,17.7,0.0,10.4,0,,,,placement density 0.60: no overflow; placed capture 4 data inputs 20.2 to 21.1 um (s_axil_wstrb[1] 21.1)
compact_capture_6,0f0a70c,global route,27.7,0.0,7.5,0,,,,nearest capture registers drawn within 14 um of their pins (14 moved): all 133 inputs within 20 um at placement; no overflow
compact_record_2,b0b3558,routed (clean signoff --record),32.5,0.0,14.2,0,0,10051,60954,fresh clone: SIGNOFF OPEN (27 passed; die goal 34781 um2 pending); 66.6 mW; drop 0.53% VDD 0.68% VSS; skew 33.1 ps SS 21.3 ps FF; every functional input captured within 20 um; record in compact.rst
compact_downsize_3,0f0a70c+worktree,global route,26.3,0.0,8.0,11,,9506.3,,sizing down between the setup repair and the one hold repair after the tree: no cell changed; 6122 hold buffers (6169 without); 11 tracks of overflow
compact_eco_trial,7ef030c+worktree,patched unrouted (sign-off equiv and rtl),,,,,,,,equiv 15383 of 15384 registers proved against the patched RTL's synthesis (scaled_q[13] undecided); rtl passed; used spares keep their names
compact_eco_trial2,edfbba1,patched unrouted (sign-off gatesim equiv frozen goals),,,,,,,,patched netlist as files.synth: equiv 6/6 frozen 15/15 gatesim 24/24; 0 cells added removed resized moved
compact_eco_route_1,edfbba1,held routing (trim),,,,,,,,stopped before routing: 32 nets that lose pins would lose M6 wiring
compact_eco_route_2,a4a25f4+worktree,held routing,,,,0,6 places,,,guard drives the loads' nets; 28 M6 stubs reached at their cut; rule violations at six spare pin pairs
compact_eco_route_3,a4a25f4,held routing,,,,0,0,,,five guard spares and one island buffer left free; OAI22 for the read data; 0 opens 0 dead ends 0 violations; compare PASS
compact_eco_timing_1,a4a25f4+worktree,routed (flow extraction),-24.7,,14.7,0,0,,,window_nearest[1] QN 12.7 fF 200 ps into the guard's BUFx8
compact_eco_timing_2,a4a25f4,routed (flow extraction),-19.1,,14.7,0,0,,,weights re-driven by island buffers; label bit window_pixel[4] QN 14 fF to the cluster limits
compact_eco_slack,a4a25f4,routed (sign-off slack frozen goals),0.8,0.0,14.6,0,,,,slack 36/36 frozen 15/15; same path +0.7 ps in the stage with sign-off's SS parasitics
layout1_a,649bddb,detailed route (clean make signoff --record),,,,0,416,,,revision A sized again from its cells: die 215.984 x 167.064 um and pins moved; 416 violations on M4 at the contour queue's east pins against the supply wires; final report stopped on 2 shorts (RCX-0577); run stopped; record in tile_pairing.rst
layout2_place,27423ae,global placement,25.7,0.0,-9.0,,,,,revision A in release 1.0's die and pins: the layout report at global placement with ideal clocks; record in tile_pairing.rst
layout2_a,27423ae,routed (clean make signoff --record),26.8,0.0,10.6,1,0,20174,65748,revision A: SIGNOFF PASS (28); 119.6 mW; drop 1.55% VDD 1.46% VSS; record in tile_pairing.rst
layout2_b,27423ae,ECO routed (clean make signoff --record),25.7,0.0,10.7,,0,,65885,revision B: SIGNOFF FAIL on frozen (stale exception names) and equiv (scaled_q[13] undecided); 145 cells added 0 moved 8 removed
layout2_eco,77755b6,ECO routed (signoff on layout2's build),25.7,0.0,10.7,,0,,65885,revision B: SIGNOFF OPEN (28 passed; equiv under a tool: row; make equivalence-eco EQUIVALENT)
layout2_1200,27423ae,routed (clean make signoff --record),28.3,0.0,10.2,1,0,20181,66184,speed grade: SIGNOFF PASS (28); 127.6 mW; own target epe_density 61.2% missed (at most 60)
layout2_low_power,27423ae,routed (clean make signoff --record),33.0,0.0,11.8,,0,,65330,low-power variant: SIGNOFF PASS (28); 65.7 mW; drop 0.43% VDD 0.71% VSS
layout2_compact,27423ae,routed (clean make signoff --record),36.7,0.0,11.8,0,0,10126,62373,compact derivative in release 1.3's die: SIGNOFF OPEN (27 passed; die goal pending); 66.9 mW; drop 0.53% VDD 0.68% VSS
ceco1,77755b6,held routing and sign-off (fresh clone),-13.7,-72.5,11.8,0,1,,,derivative's revision B on the new layout: SIGNOFF FAIL on slack (14 endpoints from window_pixel[0]) and drc (V1.S.3 at 185.23 144.08); 220 touched nets 0 opens 0 violations in the held routing
grade1,b6c7b9a,routed (fresh clone),34.9,0.0,12.3,1,0,20256,66677,speed grade at density 0.60: SIGNOFF PASS (28); 127.6 mW; epe_density 56.4%; own checks passed
ceco2,9cdd106,held routing and sign-off (fresh clone),2.4,0.0,11.8,0,0,,,derivative's revision B on the new layout: SIGNOFF OPEN (28 passed; die goal pending); 67.0 mW; 222 touched nets 0 opens 0 violations in the held routing; stage read -16.8 ps; record in compact_eco.rst
release_8,8ba7dad,routed (release run; no release),,,,,0,,,all six built and signed off: revision A / speed grade / low-power variant SIGNOFF PASS with the release bars; revision B OPEN (tool: row); derivative and its revision B OPEN (die goal); record check passed in all six; own checks all passed but the derivative's spare test (AND5x1 has no spare type); make signoff exit 2; no tag; 3 h 11 min; 40705 MB; record in release.rst
release_9,66ec225,routed (release run; release 1.4),,,,,0,,,all six built and signed off: revision A / speed grade / low-power variant SIGNOFF PASS with the release bars; revision B OPEN (tool: row); derivative and its revision B OPEN (die goal); record check passed in all six; final DEFs equal release_8's; own checks all passed with the derivative's spare assignment failing as listed; make signoff exit 0; tag v1.4; 2 h 54 min; 34680 MB; record in release.rst
