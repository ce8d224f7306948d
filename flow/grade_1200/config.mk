# Speed grade at 1.2 GHz: layout settings

# Revision A's settings are the base. The stage files below override them.
include $(PROJECT)/flow/config.mk

ifeq ($(strip $(CORE_CLK_PERIOD)),)
$(error CORE_CLK_PERIOD is not set: build the speed grade through make grade-1200)
endif
export CORE_CLK_PERIOD

export SYNTH_NETLIST_FILES = $(PROJECT)/build/synth_1200/stonewall_epe.v

# Release 1.0's die and core, so that pins, straps and bumps land where
# revision A has them.
export CORE_UTILIZATION =
export DIE_AREA  = 0 0 215.945 167.034
export CORE_AREA = 2 2 213.945 165.034
export FOOTPRINT_TCL = $(PROJECT)/flow/grade_1200/pins.tcl

include $(PROJECT)/flow/grade_1200/place.mk
include $(PROJECT)/flow/grade_1200/cts.mk
include $(PROJECT)/flow/grade_1200/route.mk
