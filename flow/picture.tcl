# Picture of the placed design

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

# Show the cells as a density map, since single cells are below a pixel at
# this size, and leave out the power grid.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(PICTURE)
