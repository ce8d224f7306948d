# Compact derivative, trial: macro clock gates hung one level higher in the
# clock tree
#
# The variant hangs each macro clock gate on the parent net of its request
# register's leaf buffer, beside that buffer. Where the macro stands far
# from its request registers, the gate's output wire to the macro's clock
# pin is long: in run compact_record_2 the two north distance banks' clock
# pins arrived 33.4 and 23.2 ps after their request registers at SS, with
# 108 and 91 ps of transition. Hanging such a gate on the net above (the
# input net of the buffer that drives its net) takes one buffer stage out
# of the macro's clock path, to offset the wire. A gate is lifted when its
# macro clock pin's transition at SS exceeds LIFT_SLEW_PS. The touched nets
# are routed again and the design is written with its extracted wires, for
# scripts/macro_clock_report.tcl to read. Not part of the flow: a trial on
# a routed database (LIFT_IN, LIFT_DIR).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set slew_limit [expr {[info exists ::env(LIFT_SLEW_PS)] ? $::env(LIFT_SLEW_PS) : 80.0}]
set out_dir $::env(LIFT_DIR)
file mkdir $out_dir

foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
read_db $::env(LIFT_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set lifted {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set slew [expr {[get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max] }]
        set gate_out [driver_of $net]
        if {$gate_out eq ""} continue
        set gate [$gate_out getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        if {$slew <= $slew_limit} continue
        set parent [[$gate findITerm CLK] getNet]
        set parent_driver [driver_of $parent]
        if {$parent_driver eq ""} { puts "lift: [$gate getName] has no driver above it"; continue }
        set buffer [$parent_driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} { puts "lift: [$gate getName] is driven by [[$buffer getMaster] getName]"; continue }
        set grandparent [[$buffer findITerm A] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $grandparent
        lappend lifted [list [$gate getName] [$parent getName] [$grandparent getName] $slew]
        puts [format "lift: %s (macro pin transition %.1f ps) from %s to %s" [$gate getName] $slew [$parent getName] [$grandparent getName]]
    }
}
if {![llength $lifted]} { error "lift: no macro clock gate above the transition limit" }

global_route -start_incremental
foreach entry $lifted {
    foreach name [lrange $entry 1 2] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
write_db $out_dir/lifted.odb
write_def $out_dir/lifted.def
# The kit has one set of extraction rules, so the slow and fast reports
# read the same wires.
write_spef $out_dir/stonewall_epe_slow.spef
file copy -force $out_dir/stonewall_epe_slow.spef $out_dir/stonewall_epe_fast.spef
puts "lift: [llength $lifted] macro clock gates lifted"
