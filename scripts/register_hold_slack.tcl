# Hold slack of each register's paths in a routed layout, at one corner
#
# For every flip-flop: the worst hold slack of the paths that end at its
# data pin and of the paths that start at it (through its output pin),
# in functional mode (scan_en and scan_mode held at 0), and the delay of
# the inverter on its output and of the inverter before its data pin
# where there is one. Written as a table for scripts/invert_registers.py.

set def_file $::env(FINAL_DEF)
set spef_file $::env(SPEF_FILE)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "fast"}]
set table $::env(HOLD_TABLE)
set tag [dict get {slow SS fast FF} $corner]
set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]
foreach file [list $def_file $sdc_file $spef_file] {
    if {![file readable $file]} { error "register hold: $file is missing" }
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
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
read_spef $spef_file
report_worst_slack -min

proc ps {value} {
    if {$value eq "" || abs($value) > 1e20} { return "-" }
    return [format %.1f $value]
}

# the smallest delay of a one-input cell from its input to its output
proc cell_delay {inst} {
    set in [get_pins [$inst getName]/A]
    set out [get_pins [$inst getName]/Y]
    set best ""
    foreach {from to} {rise fall fall rise} {
        set a [get_property $in arrival_min_$from]
        set y [get_property $out arrival_min_$to]
        if {$a eq "" || $y eq "" || abs($a) > 1e20 || abs($y) > 1e20} continue
        set delay [expr {$y - $a}]
        if {$best eq "" || $delay < $best} { set best $delay }
    }
    return $best
}

# The functional loads of a register's output: every load but the next
# register's scan input, which the scan chain adds and which no inverter
# on the output serves.
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        lappend loads $iterm
    }
    return $loads
}

set channel [open $table w]
puts $channel "# register hold slack at $corner, ps: register, data pin slack, slack through the output\x27s functional loads, output inverter delay, data inverter delay"
puts $channel "# layout $def_file, parasitics $spef_file"
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set name [$inst getName]
    set d_slack [get_property [get_pins $name/D] slack_min]
    # paths from the register through its functional loads
    set q_slack ""
    set q_delay ""
    set loads [functional_loads [[$inst findITerm QN] getNet]]
    foreach iterm $loads {
        set load [$iterm getInst]
        set slack [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slack_min]
        if {$slack ne "" && abs($slack) < 1e20 && ($q_slack eq "" || $slack < $q_slack)} { set q_slack $slack }
    }
    if {[llength $loads] == 1 && [string match INV* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set q_delay [cell_delay [[lindex $loads 0] getInst]]
    }
    set d_delay ""
    set d_net [[$inst findITerm D] getNet]
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            set d_delay [cell_delay [$iterm getInst]]
        }
    }
    puts $channel [join [list $name [ps $d_slack] [ps $q_slack] [ps $q_delay] [ps $d_delay]] "\t"]
    incr registers
}
close $channel
if {$registers == 0} { error "register hold: no registers found" }
puts "register hold: $registers registers written to $table"
