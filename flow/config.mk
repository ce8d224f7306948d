# Stonewall-EPE layout settings

# design
export DESIGN_NAME     = stonewall_epe
export DESIGN_NICKNAME = stonewall_epe
export PLATFORM        = asap7
PROJECT               ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/synth/stonewall_epe.v
export SDC_FILE        = $(PROJECT)/constraints/flow.sdc

# libraries: slow corner for the single-corner steps, slow and fast for repair
export CORNER          = WC
export ASAP7_USE_VT    = RVT LVT SLVT
MACROS                 = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
MACRO_DIR              = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/NLDM/$(macro).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan: release 1.0's die and core, which 52% of the core for cells and
# macros and a core 1.3 times as wide as tall gave the design then, and every
# pin at its release 1.0 place. The outline and pins are held so that a
# change of the netlist keeps the block's place on the chip: sized again
# from the cells, the die grew by 0.04 um and the pins moved.
export DIE_AREA          = 0 0 215.945 167.034
export CORE_AREA         = 2 2 213.945 165.034
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FOOTPRINT_TCL       = $(PROJECT)/flow/grade_1200/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/floorplan.tcl
export PDN_TCL             = $(PROJECT)/flow/pdn.tcl

# routing layers: signals on M1 to M7, power alone on M8 and M9
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/post_place.tcl

# final report: the power layers need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/layer_rc.tcl

# run time
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1
export SKIP_INCREMENTAL_REPAIR = 1

# Later stages keep their settings in files of their own, so that a change
# there restarts the flow from that stage only.
include $(PROJECT)/flow/cts.mk
include $(PROJECT)/flow/route.mk
