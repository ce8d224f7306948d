# Macro clock arrivals and the label guard's provisions in a layout

set def_file $::env(FINAL_DEF)
set spef_dir $::env(SPEF_DIR)
set corner $::env(REPORT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]
foreach file [list $def_file $sdc_file $spef_dir/stonewall_epe_$corner.spef] {
    if {![file readable $file]} { error "macro clocks: $file is missing" }
}

# Read the kit at one corner and the final layout. One corner a session,
# since with both loaded a propagated arrival mixes them.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $def_file
set block [ord::get_db_block]
read_sdc $sdc_file
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $spef_dir/stonewall_epe_$corner.spef
report_worst_slack -max
report_worst_slack -min

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a net back through buffers and inverters to the register that
# drives it.
proc request_register {net} {
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc pin_name {inst pin} { return "[$inst getName]/$pin" }


# each macro clock pin: rise arrival and transition against its request
# register's clock pin
puts [format "%-46s %-7s %9s %9s %9s %9s" "macro clock pin" corner "pin (ps)" "register" "offset" "slew (ps)"]
set request_of_clock {clk ce_in rclk ren_in wclk wen_in}
set worst_offset 0.0
set worst_slew 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict for {clock_pin request_pin} $request_of_clock {
        set clock_iterm [$inst findITerm $clock_pin]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set register [request_register [[$inst findITerm $request_pin] getNet]]
        if {$register eq ""} { error "macro clocks: [$inst getName]/$request_pin has no request register" }
        if {1} {
            set macro_pin [get_pins [pin_name $inst $clock_pin]]
            set register_pin [get_pins [pin_name $register CLK]]
            set macro_arrival [get_property $macro_pin arrival_max_rise]
            set register_arrival [get_property $register_pin arrival_max_rise]
            set slew [get_property $macro_pin slew_max_rise]
            set offset [expr {$macro_arrival - $register_arrival}]
            if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
            if {$slew > $worst_slew} { set worst_slew $slew }
            puts [format "%-46s %-7s %9.1f %9.1f %+9.1f %9.1f" [pin_name $inst $clock_pin] $corner $macro_arrival $register_arrival $offset $slew]
        }
    }
}
puts [format "macro clocks: largest offset from the request register %+.1f ps, largest transition %.1f ps" $worst_offset $worst_slew]

# hold buffers that repair added
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
puts "hold buffers: $hold_buffers"

# The label guard's provisions: the first-stage bound's slack, and the
# clock leaves of the window register and of the control register
set window_register [get_cells -regexp {u_epe\.window_.*}]
set first_products [get_cells -regexp {u_epe\.u_interpolator\.product_(sum|carry)_q.*}]
set path [find_timing_paths -from $window_register -to $first_products -path_delay max]
if {[llength $path] == 0} { error "macro clocks: no path from the window register to the first products" }
puts [format "window bound: worst slack %.1f ps at the $corner corner" [get_property [lindex $path 0] slack]]

foreach {label pattern} {window_register {u_epe.window_*} control_register {u_registers.point_records*}} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL"} continue
        dict set leaves [[$clock_iterm getNet] getName] 1
    }
    if {[dict size $leaves] == 0} { error "macro clocks: no register matches $pattern" }
    foreach leaf [dict keys $leaves] {
        set net [$block findNet $leaf]
        set sinks [expr {[llength [$net getITerms]] - 1}]
        set report_file [file join [pwd] build/macro_clock_net.txt]
        report_net $leaf > $report_file
        set net_report [read [set channel [open $report_file]]][close $channel]
        if {![regexp {Total capacitance:\s*([0-9.]+)-?([0-9.]*)} $net_report -> load]} {
            error "macro clocks: no capacitance in the report of $leaf"
        }
        puts [format "%s leaf %s: %d sinks, %.2f fF at the $corner corner" $label $leaf $sinks $load]
    }
}
