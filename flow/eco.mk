# Revision B: the label guard ECO on revision A's routed database

# Revision A's routed results are the start. Another routed run can stand in
# with ECO_START=FOLDER, which must hold 6_final.odb, .v and .sdc.
ECO_START      ?= $(RESULTS)
ECO_DIR        := $(BUILD)/eco
ECO_SOURCES    := $(ECO_DIR)/src
ECO_SYNTH      := $(ECO_DIR)/synth
ECO_NETLIST    ?= $(ECO_SYNTH)/stonewall_epe.v
ECO_GUARD      := $(ECO_DIR)/guard/label_guard.v
ECO_PATCH      := $(ECO_DIR)/patch/label_guard.patch
ECO_FLOW       := $(ECO_DIR)/flow
ECO_VARIANT    := label_guard
ECO_RESULTS    := $(ECO_FLOW)/results/asap7/stonewall_epe/$(ECO_VARIANT)
ECO_REPORTS    := $(ECO_FLOW)/reports/asap7/stonewall_epe/$(ECO_VARIANT)
ECO_LOGS       := $(ECO_FLOW)/logs/asap7/stonewall_epe/$(ECO_VARIANT)
ECO_DESIGN_FILES := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(DESIGN_FILES))

# Registers that the new RTL gives another next state, besides the new ones.
# The read data's bit 2 now returns CONTROL.GUARD.
ECO_CHANGED    := u_registers\.s_axil_rdata\[2\]

ECO_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS       = $(foreach vt,R L SL,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(ECO_LEF_DIR)/$(macro).lef)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_FLOW) \
           FLOW_VARIANT=$(ECO_VARIANT) PROJECT=$(CURDIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=8 \
           DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco eco-synth eco-patch

# revision A's final results come with its GDS
ifeq ($(ECO_START),$(RESULTS))
$(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.gds
endif

eco: $(ECO_RESULTS)/6_final.gds

eco-synth: $(ECO_NETLIST)

eco-patch: $(ECO_PATCH)

# revision B's netlist, with revision A's synthesis settings
$(ECO_SYNTH)/stonewall_epe.v: $(ECO_DIR)/src.stamp $(SYNTH_SCRIPT) design.json $(wildcard constraints/*.sdc)
	SYNTH_DIR=$(ECO_SYNTH) SYNTH_FILES="$(ECO_DESIGN_FILES)" $(SYNTH_TOOL) $(SYNTH_SCRIPT)
	@cat $(ECO_SYNTH)/cell_counts.txt

# the guard alone, to be spliced in front of the interpolator
$(ECO_GUARD): flow/eco/label_guard.sv flow/eco/label_guard.sdc $(GUARD_SYNTH_SCRIPT)
	GUARD_DIR=$(@D) $(SYNTH_TOOL) $(GUARD_SYNTH_SCRIPT)

# Another start or revision B netlist restarts the change, as a newer one
# does: this file names both and is rewritten only when they differ.
$(ECO_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(ECO_START)) $(abspath $(ECO_NETLIST))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: start or netlist changed"; fi

# the netlist change: new registers and changed cones from revision B's
# netlist, and the guard between the window register and its loads
$(ECO_PATCH): scripts/eco_patch.py flow/eco/label_guard.map $(ECO_DIR)/inputs.txt $(ECO_START)/6_final.v $(ECO_NETLIST) $(ECO_GUARD)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --start $(ECO_START)/6_final.v --revised $(ECO_NETLIST) \
	    --lef $(ECO_LEFS) --changed '$(ECO_CHANGED)' \
	    --splice $(ECO_GUARD) flow/eco/label_guard.map --out $@

# The change on the routed database, ending where the stock flow's fill
# step ends, so that its final report and GDS merge take over.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH) flow/eco/label_guard.tcl $(ECO_REPAIR_TCL) $(ECO_START)/6_final.odb
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	ln -s $(abspath $(ECO_START))/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_start.sdc
	ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_REPAIR_TCL=$(abspath $(ECO_REPAIR_TCL)) $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco/label_guard.tcl \
	    RUN_LOG_NAME_STEM=5_eco run

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.*
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
