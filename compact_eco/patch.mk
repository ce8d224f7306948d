# Label guard on the compact derivative's spares

COMPACT_RESULTS  ?= build/flow_compact/results/asap7/stonewall_epe/base
COMPACT_VIEWS    ?= build/views/compact
COMPACT_ECO_DIR  := build/compact_eco
COMPACT_ECO_GUARD := $(COMPACT_ECO_DIR)/guard/label_guard.v
COMPACT_ECO_PATCH := $(COMPACT_ECO_DIR)/patch/spare.patch
COMPACT_ECO_REPORT ?= $(COMPACT_ECO_DIR)/patch/spare_patch.txt
COMPACT_ECO_MAP    := compact_eco/label_guard.map
COMPACT_ECO_RECIPE := compact_eco/registers.txt

COMPACT_ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
COMPACT_ECO_LEFS    = $(foreach vt,R L SL,$(COMPACT_ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(COMPACT_ECO_LEF_DIR)/$(macro).lef)

COMPACT_ECO_INPUTS = --netlist $(COMPACT_RESULTS)/6_final.v --def $(COMPACT_RESULTS)/6_final.def \
    --spares $(COMPACT_VIEWS)/stonewall_epe_spares.txt --inverted $(COMPACT_VIEWS)/stonewall_epe_inverted_registers.txt \
    --guard $(COMPACT_ECO_GUARD) --map $(COMPACT_ECO_MAP) --lef $(COMPACT_ECO_LEFS)

.PHONY: compact-eco-guard compact-eco-patch compact-eco-patch-test

compact-eco-guard: $(COMPACT_ECO_GUARD)

compact-eco-patch: $(COMPACT_ECO_PATCH)

# the guard alone, from revision B's source and settings
$(COMPACT_ECO_GUARD): flow/eco/label_guard.sv flow/eco/label_guard.sdc $(GUARD_SYNTH_SCRIPT)
	GUARD_DIR=$(@D) $(SYNTH_TOOL) $(GUARD_SYNTH_SCRIPT)

# the netlist change on the derivative's spares, and its report
$(COMPACT_ECO_PATCH): $(COMPACT_VIEWS)/stonewall_epe_spares.txt scripts/spare_patch.py scripts/eco_patch.py \
        scripts/spare_assignment.py scripts/netlist.py $(COMPACT_ECO_RECIPE) $(COMPACT_ECO_MAP) $(COMPACT_ECO_GUARD)
	$(PYTHON) scripts/spare_patch.py $(COMPACT_ECO_INPUTS) --recipe $(COMPACT_ECO_RECIPE) \
	    --patch $@ --report $(COMPACT_ECO_REPORT)

# the patch script on bad recipes
compact-eco-patch-test: $(COMPACT_ECO_GUARD)
	PYTHON=$(PYTHON) SPARE_PATCH_TEST_DIR=build/tests/spare_patch \
	    SPARE_PATCH_ARGS="$(COMPACT_ECO_INPUTS)" sh tests/spare_patch/run.sh

# The derivative's layout comes with its spare list, from its own target.
# Its results have no rule here: in the derivative's own make calls they
# are the flow's targets.
$(COMPACT_VIEWS)/stonewall_epe_spares.txt:
	$(MAKE) --no-print-directory compact-views
