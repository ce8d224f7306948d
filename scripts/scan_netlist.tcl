# Placed netlist for the scan shift check

# read the kit and the placed design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

# write it without the cells that carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
