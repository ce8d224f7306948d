# Stonewall-EPE layout flow

FLOW_BUILD   := build/flow
SYNTH_BUILD  := build/synth
STAMPS       := $(FLOW_BUILD)/stamps
RESULTS      := $(FLOW_BUILD)/results/asap7/stonewall_epe/base
NETLIST      := $(SYNTH_BUILD)/stonewall_epe.v
PLACED_DEF   := $(FLOW_BUILD)/stonewall_epe_placed.def
PLACE_PICTURE ?= doc/images/placed.png
ROUTED_PICTURE ?= doc/images/routed.png
IMAGE_SCALE   ?= convert

# The platform sets its own list of barred cells, so ours goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* SDF* ICG*

# A speed grade names its own settings, stage by stage, and build folders
# on make's command line.
FLOW_CONFIG  ?= flow/config.mk
GRADE_SYNTH  ?=
GRADE_FLOOR  ?=
GRADE_PLACE  ?=
GRADE_CTS    ?=
GRADE_GRT    ?=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
       PROJECT=$(CURDIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=8 \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A variant with RTL of its own names its design file on make's command line.
DESIGN_JSON   ?= design.json
DESIGN_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SYNTH_INPUTS  := $(SYNTH_SCRIPT) $(DESIGN_FILES) $(DESIGN_JSON) $(wildcard constraints/*.sdc) $(GRADE_SYNTH)
FLOOR_INPUTS  := flow/config.mk flow/floorplan.tcl flow/grade_1200/pins.tcl flow/grade_1200/pin_places.tcl flow/pdn.tcl flow/scan_swap.tcl $(GRADE_FLOOR)
PLACE_INPUTS  := flow/post_place.tcl flow/scan_stitch.tcl flow/report_place.tcl $(GRADE_PLACE)
CTS_INPUTS    := flow/cts.mk flow/cts.tcl flow/post_cts.tcl $(GRADE_CTS)
GRT_INPUTS    := flow/route.mk flow/global_route.tcl flow/post_global_route.tcl $(GRADE_GRT)
ROUTE_INPUTS  := flow/route.mk $(GRADE_ROUTE)
FINAL_INPUTS  := flow/layer_rc.tcl
VIEW_INPUTS   := flow/views.tcl constraints/func.sdc constraints/clocks_func.sdc constraints/interfaces.sdc
VIEWS         ?= build/views/revision_a
VIEWS_ECO     := build/views/revision_b

.PHONY: synth floorplan place place-picture floorplan-check cts global-route route final views routed-picture targets-check FORCE
FORCE:

# Each stage restarts only when the content of its inputs changes: a stamp
# holds their checksums and is rewritten only when these differ.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

INPUTS_synth     = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOOR_INPUTS) $(NETLIST)
INPUTS_place     = $(PLACE_INPUTS) $(RESULTS)/2_floorplan.odb
INPUTS_cts       = $(CTS_INPUTS) $(RESULTS)/3_3_place_gp.odb
INPUTS_grt       = $(GRT_INPUTS) $(RESULTS)/4_cts.odb
INPUTS_route     = $(ROUTE_INPUTS) $(RESULTS)/5_1_grt.odb
INPUTS_final     = $(FINAL_INPUTS) $(RESULTS)/5_route.odb
INPUTS_views     = $(VIEW_INPUTS) $(RESULTS)/6_final.gds

# A stage deletes the results of every later stage, so it also deletes their
# stamps: make has already seen those results and would otherwise take them
# as current when the stage's own output comes out unchanged.
later_stamps = $(foreach stage,$(1),$(STAMPS)/$(stage).sum)

$(STAMPS)/floorplan.sum: $(NETLIST)
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb
$(STAMPS)/cts.sum: $(RESULTS)/3_3_place_gp.odb
$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb
$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb
$(STAMPS)/final.sum: $(RESULTS)/5_route.odb
$(STAMPS)/views.sum: $(RESULTS)/6_final.gds

synth: $(NETLIST)

# A variant may edit the synthesized netlist in place (SYNTH_POST), with
# its own inputs among GRADE_SYNTH, and the routed database (ROUTE_POST),
# with its own inputs among GRADE_ROUTE.
SYNTH_POST ?=
ROUTE_POST ?=
GRADE_ROUTE ?=

$(NETLIST): $(STAMPS)/synth.sum
	SYNTH_DIR=$(SYNTH_BUILD) SYNTH_FILES="$(DESIGN_FILES)" $(SYNTH_TOOL) $(SYNTH_SCRIPT)
	$(SYNTH_POST)
	@cat $(SYNTH_BUILD)/cell_counts.txt

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	rm -f $(call later_stamps,place cts grt route final views)
	$(ORFS) floorplan

place: $(PLACED_DEF)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sum
	rm -f $(RESULTS)/3_*
	rm -f $(call later_stamps,cts grt route final views)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_DEF): $(RESULTS)/3_3_place_gp.odb flow/write_def.tcl
	PLACED_DB=$< PLACED_DEF=$@ $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

# Timing repair and legalization after placement, then the clock trees
# and their repair at both corners.
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/4_*
	rm -f $(call later_stamps,grt route final views)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

# Judge a change here: detailed routing starts only from a global route
# without overflow.
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	rm -f $(call later_stamps,route final views)
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	rm -f $(call later_stamps,final views)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ROUTE_POST)

# filler report, final database, DEF, netlist and the merged GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	rm -f $(RESULTS)/6_*
	rm -f $(call later_stamps,views)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views: GDS, abstract, netlist, constraints, and Liberty and
# SPEF at each corner, each corner in a session of its own. Each revision
# gets a folder of its own.
define write_views
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2)/6_final.gds $(1)/stonewall_epe.gds
	cp $(2)/6_final.v $(1)/stonewall_epe.v
	for corner in slow typical fast abstract; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(1) FINAL_DB=$(2)/6_final.odb \
	        $(LAYOUT_EXE) -exit -no_init flow/views.tcl > $(1)/$$corner.log 2>&1 || { tail $(1)/$$corner.log; exit 1; }; \
	done
endef

views: $(VIEWS)/stonewall_epe.lef

$(VIEWS)/stonewall_epe.lef: $(STAMPS)/views.sum
	$(call write_views,$(VIEWS),$(RESULTS))

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(RESULTS)/6_final.gds flow/routed_picture.tcl
	@mkdir -p $(@D) $(FLOW_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(RESULTS)/6_final.def PICTURE=$(FLOW_BUILD)/pictures/routed_full.png \
	    $(OPENROAD) -exit -no_init flow/routed_picture.tcl
	$(IMAGE_SCALE) $(FLOW_BUILD)/pictures/routed_full.png -resize 800x $@

place-picture: $(PLACE_PICTURE)

$(PLACE_PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=$@ $(OPENROAD) -exit -no_init flow/picture.tcl

# Hold the placed design to the floorplan and scan targets, and see the
# check fail on a copy with a macro turned by 90 degrees.
floorplan-check: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(NETLIST) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(NETLIST) sh tests/floorplan/run.sh

# Measure the targets that sign-off leaves to the project on the routed
# design, and see the measurement fail on a copy with a cell in the keep-out.
# Set TARGETS_REFERENCE to a final DEF whose outline, pins and M8 and M9
# straps the layout must keep.
TARGETS_REFERENCE ?=

targets-check: $(VIEWS)/stonewall_epe.lef
	FINAL_DEF=$(RESULTS)/6_final.def SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v SPEF_DIR=$(VIEWS) REFERENCE_DEF=$(TARGETS_REFERENCE) \
	    $(OPENROAD) -exit -no_init scripts/measure_targets.tcl
	FINAL_DEF=$(RESULTS)/6_final.def SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v SPEF_DIR=$(VIEWS) REFERENCE_DEF=$(TARGETS_REFERENCE) \
	    sh tests/targets/run.sh

# revision B, the label guard ECO
include flow/eco.mk

# revision B's hand-off views and targets, on the ECO's results
.PHONY: views-eco targets-check-eco

views-eco: $(VIEWS_ECO)/stonewall_epe.lef

$(VIEWS_ECO)/stonewall_epe.lef: $(ECO_RESULTS)/6_final.gds flow/views.tcl
	$(call write_views,$(VIEWS_ECO),$(ECO_RESULTS))

targets-check-eco: $(VIEWS_ECO)/stonewall_epe.lef
	FINAL_DEF=$(ECO_RESULTS)/6_final.def SYNTH_NETLIST=$(ECO_NETLIST) SPEF_DIR=$(VIEWS_ECO) \
	    $(OPENROAD) -exit -no_init scripts/measure_targets.tcl
