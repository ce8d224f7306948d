# Failing setup paths by group

set def_file $::env(FINAL_DEF)
set spef_file $::env(SPEF)
set sdc_file [expr {[info exists ::env(GROUPS_SDC)] ? $::env(GROUPS_SDC) : "constraints/func.sdc"}]
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} { error "path groups: $file is missing" }
}

# read the slow corner and the routed layout
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $def_file

# Read the parasitics before the constraints, since the port budgets count
# from the mean clock arrival that the SDC computes as it is read.
puts "path groups: reading $spef_file"
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts [format "path groups: core_clk period %.0f ps" [get_property [get_clocks core_clk] period]]

# Name the group of a path from its ends. The first match wins.
proc path_group {start end start_clock end_clock} {
    set start_cell [lindex [split $start /] 0]
    if {[regexp {u_epe\.u_interpolator\.} $start] || [regexp {u_epe\.u_interpolator\.} $end]} { return interpolator }
    if {[regexp {u_distance\.lanes\[\d+\]\.u_lane\.loop_} $start] && [regexp {u_distance\.lanes\[\d+\]\.u_lane\.loop_} $end]} {
        return chamfer_loop
    }
    if {![string match */* $start] || ![string match */* $end]} { return ports }
    if {$start_clock ne $end_clock} { return "${start_clock}_to_$end_clock" }
    set cell [get_cells -quiet $start_cell]
    if {[llength $cell] && [get_property [get_lib_cells -of_objects $cell] is_memory]} { return bank_read }
    if {[regexp {^u_(distance_buffer|seed_buffer)\.} $end]} { return bank_channel }
    if {[regexp {^u_(distance_buffer|seed_buffer)\.} $start]} { return crossbar }
    regexp {^(u_[A-Za-z_]+)} $end -> unit
    return "other_$unit"
}

# One path for each endpoint within 100 ps of failing, so that a group
# with no failing endpoint still shows how close it comes.
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 100]
puts "path groups: [llength $paths] endpoints with less than 100 ps of slack"
set groups {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set group [path_group $start $end $start_clock $end_clock]
    set slack [get_property $path slack]
    if {![dict exists $groups $group]} { dict set groups $group [list 0 1e9 0.0 $start $end] }
    lassign [dict get $groups $group] count worst total worst_start worst_end
    if {$slack < 0} {
        incr count
        set total [expr {$total + $slack}]
    }
    if {$slack < $worst} { set worst $slack; set worst_start $start; set worst_end $end }
    dict set groups $group [list $count $worst $total $worst_start $worst_end]
}

foreach group {interpolator bank_read bank_channel crossbar chamfer_loop ports core_clk_to_axil_clk axil_clk_to_core_clk} {
    if {![dict exists $groups $group]} { puts "path groups: no endpoint of $group within 100 ps of failing" }
}
puts [format "%-24s %8s %10s %10s  %s" group failing worst_ps tns_ps "worst path"]
dict for {group figures} $groups {
    lassign $figures count worst total worst_start worst_end
    puts [format "%-24s %8d %10.1f %10.1f  %s to %s" $group $count $worst $total $worst_start $worst_end]
}
report_wns
report_tns
