# Compact derivative: layout settings

# Revision A's settings are the base. The lines below override them.
include $(PROJECT)/flow/config.mk

# Release 1.3's die and core, which 52% of the core for the derivative's own
# cells, a core 1.3 times as wide as tall and a 2 um margin gave, held so
# that the chip's next spin keeps the derivative's outline and pins.
export DIE_AREA  = 0 0 212.040 164.031
export CORE_AREA = 2 2 210.040 162.031

COMPACT_SYNTH ?= build/synth_compact
export SYNTH_NETLIST_FILES = $(PROJECT)/$(COMPACT_SYNTH)/stonewall_epe.v

# pins in bit order on the free stretches of their edges
export FOOTPRINT_TCL = $(PROJECT)/flow/compact/pins.tcl

# revision A's bands and banks, derived from the core, with soft placement
# blockages over the bank channels' mouths
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/compact/floorplan.tcl

# spare cells survive the floorplan's sweep of logic that drives nothing
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/compact/spare_keep.tcl

# the low-power variant's clock gates join scan_en
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/low_power/scan_swap.tcl

# spare cells to their places, then the scan chains and the placement report
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/compact/post_place.tcl

# Tree settings live in a file of their own, so that a change there
# restarts the flow at the tree.
include $(PROJECT)/flow/compact/cts.mk

# Global placement packs cells to 60% locally, against revision A's 62%:
# with the handshake regions, trial placements at 62% left 1 to 3 tracks of
# global-route overflow at the contour queue's pin edge and at a north bank
# channel, and one at 60% none (runs/compact.rst, "Capture and global
# route").
export PLACE_DENSITY = 0.60
