# Stonewall-EPE layout flow

FLOW_BUILD   := build/flow
SYNTH_BUILD  := build/synth
STAMPS       := $(FLOW_BUILD)/stamps
RESULTS      := $(FLOW_BUILD)/results/asap7/stonewall_epe/base
NETLIST      := $(SYNTH_BUILD)/stonewall_epe.v
PLACED_DEF   := $(FLOW_BUILD)/stonewall_epe_placed.def
PLACE_PICTURE := doc/images/placed.png

# The platform sets its own list of barred cells, so ours goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* SDF* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
       PROJECT=$(CURDIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=8 \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"

DESIGN_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_INPUTS  := $(SYNTH_SCRIPT) $(DESIGN_FILES) design.json $(wildcard constraints/*.sdc)
FLOOR_INPUTS  := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS  := flow/post_place.tcl flow/scan_stitch.tcl flow/report_place.tcl

.PHONY: synth floorplan place place-picture floorplan-check FORCE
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
$(STAMPS)/floorplan.sum: $(NETLIST)
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	$(SYNTH_TOOL) $(SYNTH_SCRIPT)
	@cat $(SYNTH_BUILD)/cell_counts.txt

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	$(ORFS) floorplan

place: $(PLACED_DEF)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sum
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_DEF): $(RESULTS)/3_3_place_gp.odb flow/write_def.tcl
	PLACED_DB=$< PLACED_DEF=$@ $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

place-picture: $(PLACE_PICTURE)

$(PLACE_PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=$@ $(OPENROAD) -exit -no_init flow/picture.tcl

# Hold the placed design to the floorplan and scan targets, and see the
# check fail on a copy with a macro turned by 90 degrees.
floorplan-check: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(NETLIST) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(NETLIST) sh tests/floorplan/run.sh
