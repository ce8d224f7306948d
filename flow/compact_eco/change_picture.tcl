# Picture of the change: the spares it uses and its new nets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FINAL_DEF)

# the spares that the patch connects, and the nets that it makes
set used {}
set nets {}
set channel [open $::env(SPARE_PATCH)]
foreach record [split [read $channel] \n] {
    switch [lindex $record 0] {
        connect { dict set used [lindex $record 1] 1 }
        net { dict set nets [lindex $record 1] 1 }
    }
}
close $channel
if {![dict size $used]} { error "change picture: no connect records in $::env(SPARE_PATCH)" }

# Selection needs the GUI, so this runs under -gui on an offscreen display
# and leaves by itself.
set marked 0
foreach name [dict keys $used] {
    incr marked [select -type Inst -name $name -highlight 2]
}
set wired 0
foreach name [dict keys $nets] {
    incr wired [select -type Net -name $name -highlight 3]
}
puts "change picture: $marked spares and $wired new nets marked"
if {$marked != [dict size $used]} { error "change picture: [dict size $used] spares used, $marked found" }

# Show macros, the marked cells and the new wires: other cells and wires
# would hide them at this size.
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
gui::fit
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 2400 \
    -display_option {Misc/Instances/Names false} $::env(PICTURE)
exit
