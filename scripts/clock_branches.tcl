# Clock arrivals by branch in a routed layout, at one corner

set def_file $::env(FINAL_DEF)
set spef_file $::env(SPEF_FILE)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set clock_name [expr {[info exists ::env(REPORT_CLOCK)] ? $::env(REPORT_CLOCK) : "core_clk"}]
set tag [dict get {slow SS fast FF} $corner]
set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]
foreach file [list $def_file $sdc_file $spef_file] {
    if {![file readable $file]} { error "clock branches: $file is missing" }
}

# one corner a session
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
read_sdc $sdc_file
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $spef_file

# Walk from a clock pin back to the port: the kinds of gate on the way and
# the number of buffers.
proc branch_of {iterm} {
    set net [$iterm getNet]
    set gates {}
    set buffers 0
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list [join $gates /] $buffers] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return [list undriven $buffers] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [lindex [split $master _] 0]
            set net [[$inst findITerm CLK] getNet]
        } else {
            incr buffers
            set net [[$inst findITerm A] getNet]
        }
    }
    return [list deep $buffers]
}

proc arrival_ps {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e20} { return "" }
    return $value
}

# group the sinks of the clock: registers and macro clock pins
set groups [dict create]
set sinks 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[string match ICG* [$master getName]] || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
        if {![$master isBlock] && $pin_name ne "CLK"} continue
        set pin "[$inst getName]/$pin_name"
        set clocks [get_property [get_pins $pin] clocks]
        if {[lsearch -exact [lmap clock $clocks { get_name $clock }] $clock_name] < 0} continue
        set arrival [arrival_ps $pin]
        if {$arrival eq ""} continue
        lassign [branch_of $iterm] gates buffers
        set kind [expr {[$master isBlock] ? "macro" : "register"}]
        set key "$kind behind [expr {$gates eq "" ? "no gate" : $gates}]"
        dict lappend groups $key [list $arrival $buffers $pin]
        incr sinks
    }
}
if {$sinks == 0} { error "clock branches: no sinks of $clock_name timed" }

set all {}
dict for {key entries} $groups { foreach entry $entries { lappend all [lindex $entry 0] } }
set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "clock branches: %s at %s, %d sinks, mean %.1f ps, spread %.1f ps (%.1f to %.1f)" $clock_name $corner \
    [llength $all] $mean_all [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
puts [format "%-44s %6s %8s %8s %8s %8s %6s" group sinks mean min max "vs all" buffers]
dict for {key entries} $groups {
    set times [lmap entry $entries { lindex $entry 0 }]
    set depths [lmap entry $entries { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-44s %6d %8.1f %8.1f %8.1f %+8.1f %6.1f" $key [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$mean - $mean_all}] \
        [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}]]
}

# the earliest and latest sinks
set flat {}
dict for {key entries} $groups { foreach entry $entries { lappend flat [list {*}$entry $key] } }
set flat [lsort -real -index 0 $flat]
puts "earliest:"
foreach entry [lrange $flat 0 4] { puts [format "  %.1f ps  %s  (%s, %d buffers)" [lindex $entry 0] [lindex $entry 2] [lindex $entry 3] [lindex $entry 1]] }
puts "latest:"
foreach entry [lrange $flat end-4 end] { puts [format "  %.1f ps  %s  (%s, %d buffers)" [lindex $entry 0] [lindex $entry 2] [lindex $entry 3] [lindex $entry 1]] }

# arrivals in 5 ps bins, by group
puts "histogram (5 ps bins, sinks per group):"
set bins {}
dict for {key entries} $groups {
    foreach entry $entries {
        set bin [expr {int(floor([lindex $entry 0] / 5.0)) * 5}]
        dict set bins $bin $key [expr {[dict exists $bins $bin $key] ? [dict get $bins $bin $key] + 1 : 1}]
    }
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d ps  %s" $bin [join [lmap {key count} [dict get $bins $bin] { format "%s %d" $key $count }] ", "]]
}

# the units in the tails: sinks more than 12 ps from the mean
foreach {label test} {early {$time < $mean_all - 12.0} late {$time > $mean_all + 12.0}} {
    set units {}
    foreach entry $flat {
        set time [lindex $entry 0]
        if {![expr $test]} continue
        regsub {\\?\[.*$} [lindex $entry 2] {} unit
        set unit [join [lrange [split $unit .] 0 1] .]
        dict incr units "$unit ([lindex $entry 3], [lindex $entry 1] buffers)"
    }
    puts "$label tail:"
    foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 15] { puts [format "  %5d  %s" $count $unit] }
}
