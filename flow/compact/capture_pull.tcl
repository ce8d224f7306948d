# Compact derivative: each functional input's nearest capture register
# drawn towards its pin after global placement
#
# Global placement puts a register between its input pin and the cells
# that it feeds, and in the compact outline some came to rest 20 to 21 um
# from their pins (a trial placement of the register port's and the
# trapezoid port's data bits), against about 20 um asked. A register that
# is an input's nearest capture and stands farther than the pull distance
# moves along the line to the pin until it is the aim distance away;
# detailed placement then legalizes it. Captures are found as the target
# script finds them: through the combinational cells that pass the input
# in functional mode, to registers and macros.
set pull_limit 16.0
set pull_aim 14.0
set pull_block [ord::get_db_block]
set pull_dbu [$pull_block getDbUnitsPerMicron]
set pull_core [$pull_block getCoreArea]
set pull_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$::env(PROJECT)/compact/pin_table.txt"}]

set ::pull_registers [dict create]
foreach register [all_registers] { dict set ::pull_registers [get_property $register ref_name] 1 }
set pull_controls [get_ports {scan_en scan_mode}]
if {[llength $pull_controls] != 2} { error "capture pull: scan_en or scan_mode missing" }
set_case_analysis 0 $pull_controls

proc pull_captures {net_name} {
    set captures {}
    set queue [get_nets -quiet $net_name]
    if {[llength $queue] != 1} { error "capture pull: no single net $net_name" }
    set seen [dict create [get_full_name $queue] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock] || [dict exists $::pull_registers [get_property $cell ref_name]]} {
                lappend captures [sta::sta_to_db_pin $pin]
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set passes 0
                foreach edge [join [get_timing_edges -from $pin -to $output]] {
                    if {![$edge is_disabled_constant]} { set passes 1; break }
                }
                if {!$passes} continue
                set next [get_nets -quiet -of_objects $output]
                if {$next eq "" || [dict exists $seen [get_full_name $next]]} continue
                dict set seen [get_full_name $next] 1
                lappend queue $next
            }
        }
    }
    return $captures
}

set pull_channel [open $pull_table]
set pulled 0
set pull_inputs 0
while {[gets $pull_channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6} { error "capture pull: can't read the pin table line '$line'" }
    lassign $line side place group use direction name
    if {$use ne "function" || $direction ne "input"} continue
    set bterm [$pull_block findBTerm $name]
    if {$bterm eq "NULL"} { error "capture pull: no port $name" }
    if {![llength [[$bterm getNet] getITerms]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach iterm [pull_captures [[$bterm getNet] getName]] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "capture pull: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($pull_dbu)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $iterm $x $y] }
    }
    if {$nearest eq ""} continue
    incr pull_inputs
    lassign $nearest distance iterm x y
    if {$distance <= $pull_limit} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set scale [expr {$pull_aim / $distance}]
    set new_x [expr {round($pin_x + ($x - $pin_x) * $scale)}]
    set new_y [expr {round($pin_y + ($y - $pin_y) * $scale)}]
    lassign [$inst getLocation] inst_x inst_y
    set inst_x [expr {$inst_x + $new_x - $x}]
    set inst_y [expr {$inst_y + $new_y - $y}]
    set inst_x [expr {max([$pull_core xMin], min($inst_x, [$pull_core xMax] - [[$inst getMaster] getWidth]))}]
    set inst_y [expr {max([$pull_core yMin], min($inst_y, [$pull_core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $inst_x $inst_y
    incr pulled
    puts [format "capture pull: %s %.1f um from %s, drawn to %.1f um" [$inst getName] $distance $name $pull_aim]
}
close $pull_channel
unset_case_analysis $pull_controls
puts "capture pull: $pulled of $pull_inputs captured inputs' nearest registers drawn towards their pins"
