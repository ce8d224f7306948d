# Speed grade at 1.2 GHz: placement settings

# Revision A's placement settings hold (timing- and routability-driven
# placement, flow/post_place.tcl) but for the density. At revision A's 0.62
# the netlist of 649bddb packed the EPE unit to 61.2% in run layout2,
# above the 60% that the target check leaves for a label guard change; a
# target density of 0.60 spreads it.
export PLACE_DENSITY = 0.60
