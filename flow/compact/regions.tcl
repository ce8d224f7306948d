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

# Make a region from boxes in database units, each clipped to the core,
# and put the instances whose names match the patterns in it. An instance
# that an earlier region holds stays there.
proc make_region {name boxes patterns} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    set shown {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, [$core xMin])}]
        set y0 [expr {max($y0, [$core yMin])}]
        set x1 [expr {min($x1, [$core xMax])}]
        set y1 [expr {min($y1, [$core yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} { error "regions: empty box in $name" }
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        lappend shown [format "(%.2f %.2f) (%.2f %.2f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} { error "regions: no instance for $name" }
    puts [format "regions: %s %s with %d instances" $name [join $shown ", "] $members]
}

# Each handshake input reaches only its interface's state registers, which
# the placer drew towards the registers that they enable: the register
# port's 12 to 17 um from its pins' stretch (run compact_record, 24 to
# 31 um from the pins), the pixel input's 15 to 19 um in from the west
# edge (28 to 31 um). A small region at each group of handshake pins holds
# those state registers, so that each handshake is captured within about
# 14 um of its pin.
set handshake_x {}
foreach name {s_axil_awvalid s_axil_wvalid s_axil_bvalid s_axil_arvalid s_axil_rvalid s_axil_awready s_axil_wready s_axil_bready s_axil_arready s_axil_rready} {
    lappend handshake_x [lindex [pin_centre $name] 0]
}
set margin [expr {round(4.0 * $region_dbu)}]
set handshake_depth [expr {round(7.0 * $region_dbu)}]
set handshake_box [list [expr {[tcl::mathfunc::min {*}$handshake_x] - $margin}] [expr {[$region_core yMax] - $handshake_depth}] \
    [expr {[tcl::mathfunc::max {*}$handshake_x] + $margin}] [$region_core yMax]]
make_region register_port_handshake [list $handshake_box] {u_registers.state* u_registers.s_axil_*valid* u_registers.s_axil_*ready*}

lassign [pin_centre s_pix_tvalid] pixel_x pixel_y
if {$pixel_x > [$region_core xMin] + $margin} { error "regions: s_pix_tvalid is not on the west edge" }
set pixel_half [expr {round(5.0 * $region_dbu)}]
set pixel_width [expr {round(8.0 * $region_dbu)}]
make_region pixel_handshake [list [list [$region_core xMin] [expr {$pixel_y - $pixel_half}] \
    [expr {[$region_core xMin] + $pixel_width}] [expr {$pixel_y + $pixel_half}]]] \
    {u_extractor.u_input.count* u_extractor.u_input.in_ready* u_extractor.u_input.out_valid*}

# the register port's span on the north edge, 16 um deep
set port_x {}
foreach bterm [$region_block getBTerms] {
    if {[string match s_axil_* [$bterm getName]]} { lappend port_x [lindex [pin_centre [$bterm getName]] 0] }
}
if {![llength $port_x]} { error "regions: no register port pins" }
set depth [expr {round(16.0 * $region_dbu)}]
# The strip around the handshake region: its left and right parts and the
# part below it.
lassign $handshake_box hx0 hy0 hx1 hy1
set port_x0 [tcl::mathfunc::min {*}$port_x]
set port_x1 [tcl::mathfunc::max {*}$port_x]
set port_y0 [expr {[$region_core yMax] - $depth}]
set port_boxes [list [list $hx0 $port_y0 $hx1 $hy0]]
if {$port_x0 < $hx0} { lappend port_boxes [list $port_x0 $port_y0 $hx0 [$region_core yMax]] }
if {$port_x1 > $hx1} { lappend port_boxes [list $hx1 $port_y0 $port_x1 [$region_core yMax]] }
make_region register_port $port_boxes {u_registers.* u_reset.u_axil_sync.*}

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
    make_region ${pin}_sync [list [list [expr {$x - $half}] $y0 [expr {$x + $half}] [expr {$y0 + $side}]]] [list $unit]
}
