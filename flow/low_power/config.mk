# Low-power variant: layout settings

# Revision A's settings are the base; the lines below override them.
include $(PROJECT)/flow/config.mk

LOW_POWER_SYNTH ?= build/synth_low_power
export SYNTH_NETLIST_FILES = $(PROJECT)/$(LOW_POWER_SYNTH)/stonewall_epe.v

# Release 1.0's die and core, with every pin at revision A's place, so that
# pins, straps and bumps land where revision A has them.
export CORE_UTILIZATION =
export DIE_AREA  = 0 0 215.945 167.034
export CORE_AREA = 2 2 213.945 165.034
export FOOTPRINT_TCL = $(PROJECT)/flow/grade_1200/pins.tcl

# Synthesis adds clock gates, whose test enables join scan_en here.
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/low_power/scan_swap.tcl

# The tree steps keep each macro clock gate on its macro pin.
export PRE_CTS_TCL  = $(PROJECT)/flow/low_power/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/low_power/post_cts.tcl

# No fixed root cell: with -root_buf every net behind a register clock gate
# got a BUFx24 at its root.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -max_slew 60 -max_skew 30
