# Picture of the spare cells

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SPARE_DEF)

# Mark the spares and their ties. Selection needs the GUI, so this runs
# under -gui on an offscreen display and leaves by itself.
set marked [select -type Inst -name spare_* -highlight 2]
if {$marked == 0} {
    error "spares: no spare cells in $::env(SPARE_DEF)"
}
puts "spares: $marked spare cells marked"

# Show the macros, blockages and spares alone: other cells and the wires
# would hide the marks at this size.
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
