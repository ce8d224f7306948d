# Spare cell list

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Follow a scan input back to its chain's port, counting the flops before it.
proc chain_of {flop} {
    set position 1
    set net [[$flop findITerm SI] getNet]
    while {1} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
                return [list $chain $position]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            incr position
            set net [[$driver findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "spares: the scan path into [$flop getName] comes from $master [$driver getName]"
        }
    }
}

# one line a spare, ties left out
set lines {}
set counts {}
set problems {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+)_[0-9]+_[0-9]+$} $name -> group]} continue
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        lappend problems "$name is not placed"
    }
    lassign [$inst getLocation] x y
    set leaf -
    set chain -
    if {[string match SDF* $master]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            lappend problems "$name has no clock"
        } else {
            set leaf [$clock_net getName]
        }
        set found [chain_of $inst]
        if {$found eq ""} {
            lappend problems "$name is in no scan chain"
        } else {
            set chain [format "%d:%d" {*}$found]
        }
    } elseif {![$inst isDoNotTouch]} {
        lappend problems "$name is not dont_touch"
    }
    lappend lines [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] $group $leaf $chain]
    dict incr counts $group
}
if {![llength $lines]} {
    error "spares: no spare cells in $::env(FINAL_DB)"
}

set channel [open $::env(SPARE_LIST) w]
puts $channel "# Spare cells of [file tail $::env(FINAL_DB)], written by flow/compact/spare_list.tcl"
puts $channel "# Place is the lower left corner in um. Scan chain is CHAIN:POSITION from scan_in."
puts $channel "# name\ttype\tx\ty\tgroup\tclock leaf\tscan chain"
foreach line [lsort $lines] { puts $channel $line }
close $channel
dict for {group count} $counts { puts "spares: $count $group spares listed" }
foreach problem $problems { puts "spares: $problem" }
if {[llength $problems]} {
    error "spares: [llength $problems] spares are not as planned"
}
puts "spares: list in $::env(SPARE_LIST)"
