# Picture of the routed design

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FINAL_DEF)

# Show the macros, the cells and the clock wires. Signal wires and the
# power grid would cover the cells at this size, and fill is left out. The
# drawing is three times the final width, since cells narrower than a
# pixel are not drawn, and make scales it down.
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
