# Stonewall-EPE synthesis

set top stonewall_epe
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# read slow-corner cells, RVT first since the first library sets the units
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# read the macros last, their Liberty counts in ns
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# Keep every flop on a cell with a scan twin. DFFHQx4 has none, and the
# asynchronous, latch and scan cells stay out. Clock gates come from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# a variant's own synthesis settings
if {[info exists ::env(SYNTH_EXTRA_TCL)] && $::env(SYNTH_EXTRA_TCL) ne ""} {
    source $::env(SYNTH_EXTRA_TCL)
}

# SLVT counts as more costly so that it goes only where time is short.
set_layout_estimate -figures {leak_price 0.3}

# keep registers as written, for the register-by-register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design files
set files {}
if {[file exists design.json]} {
    set text [read [set channel [open design.json]]][close $channel]
    regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list_text
    set files [regexp -all -inline {[^",\s]+\.s?v} $list_text]
}
if {[info exists ::env(SYNTH_FILES)]} {
    set files $::env(SYNTH_FILES)
}
# take the RTL's lane count unless a study run sets another
if {[info exists ::env(LANES)]} {
    read_rtl -top $top -parameter LANES=$::env(LANES) {*}$files
} else {
    read_rtl -top $top {*}$files
}

# Keep the reset bypass gates as instantiated, so that with scan_mode at 0
# no raw reset port reaches the logic through a folded mux.
set_dont_touch [get_cells -hierarchical {*select.u_select *select.u_mode_inverter}]

# read the flow constraints, which source the signoff helper
read_sdc -read_dir [file normalize constraints] -read_dir /opt/signoff constraints/flow.sdc

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.txt

# count cells by kind and the SLVT share
array set count {all 0 macro 0 register 0 buffer 0 inverter 0 tie 0 clock_gate 0 slvt 0 lvt 0}
set standard_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(all)
    if {[get_property $cell is_macro]} { incr count(macro); continue }
    set standard_area [expr {$standard_area + [get_property $cell area]}]
    if {[string match *_SL $master]} { incr count(slvt) } elseif {[string match *_L $master]} { incr count(lvt) }
    if {[string match TIE* $master]} { incr count(tie) }
    if {[string match {DFF*} $master]} { incr count(register) }
    if {[string match {ICG*} $master]} { incr count(clock_gate) }
    if {[get_property $cell is_buffer]} { incr count(buffer) }
    if {[get_property $cell is_inverter]} { incr count(inverter) }
}
set standard [expr {$count(all) - $count(macro)}]
set channel [open $out_dir/cell_counts.txt w]
puts $channel "cells $count(all)"
puts $channel "standard_cells $standard"
puts $channel "macros $count(macro)"
puts $channel "registers $count(register)"
puts $channel "clock_gates $count(clock_gate)"
puts $channel "buffers $count(buffer)"
puts $channel "inverters $count(inverter)"
puts $channel "ties $count(tie)"
puts $channel "logic_cells [expr {$count(all) - $count(buffer) - $count(tie)}]"
puts $channel "slvt_pct [format %.1f [expr {100.0 * $count(slvt) / max($standard, 1)}]]"
puts $channel "lvt_pct [format %.1f [expr {100.0 * $count(lvt) / max($standard, 1)}]]"
puts $channel "standard_cell_area_um2 [format %.1f $standard_area]"
close $channel
