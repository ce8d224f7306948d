# Compact derivative: regions beside the pins of the register port and resets

# The register block takes every AXI4-Lite input through its decode into
# its own registers, and the placer drew those registers towards the units
# that read their fields, 25 to 45 um below the pins. A region under the
# register port's pins holds the block's registers and the register clock's
# reset synchronizer, and one beside each other reset pin holds its
# synchronizer, so that each input is captured close to its pin. Other
# cells may still use the regions.
set region_block [ord::get_db_block]
set region_dbu [$region_block getDbUnitsPerMicron]
set region_core [$region_block getCoreArea]

proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Make a region from a box in database units, clipped to the core, and put
# the instances whose names match the patterns in it.
proc make_region {name x0 y0 x1 y1 patterns} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} { error "regions: no instance for $name" }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "regions: %s (%.2f %.2f) (%.2f %.2f) with %d instances" $name \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $members]
}

# the register port's span on the north edge, 16 um deep
set port_x {}
foreach bterm [$region_block getBTerms] {
    if {[string match s_axil_* [$bterm getName]]} { lappend port_x [lindex [pin_centre [$bterm getName]] 0] }
}
if {![llength $port_x]} { error "regions: no register port pins" }
set depth [expr {round(16.0 * $region_dbu)}]
make_region register_port [tcl::mathfunc::min {*}$port_x] [expr {[$region_core yMax] - $depth}] \
    [tcl::mathfunc::max {*}$port_x] [$region_core yMax] {u_registers.* u_reset.u_axil_sync.*}

# an 8 um square inside the core at each other reset pin, on the north or
# south edge
set half [expr {round(4.0 * $region_dbu)}]
set side [expr {round(8.0 * $region_dbu)}]
foreach {pin unit} {mask_rst_n u_reset.u_mask_sync.* core_rst_n u_reset.u_core_sync.*} {
    lassign [pin_centre $pin] x y
    if {$y > ([$region_core yMin] + [$region_core yMax]) / 2} {
        set y0 [expr {[$region_core yMax] - $side}]
    } else {
        set y0 [$region_core yMin]
    }
    make_region ${pin}_sync [expr {$x - $half}] $y0 [expr {$x + $half}] [expr {$y0 + $side}] [list $unit]
}
