# Compact derivative, revision B: the label guard in the metal layers alone

COMPACT_ECO_FLOW    := build/compact_eco/flow
COMPACT_ECO_VARIANT := label_guard
COMPACT_ECO_RESULTS := $(COMPACT_ECO_FLOW)/results/asap7/stonewall_epe/$(COMPACT_ECO_VARIANT)
COMPACT_ECO_REPORTS := $(COMPACT_ECO_FLOW)/reports/asap7/stonewall_epe/$(COMPACT_ECO_VARIANT)
COMPACT_ECO_LOGS    := $(COMPACT_ECO_FLOW)/logs/asap7/stonewall_epe/$(COMPACT_ECO_VARIANT)
COMPACT_ECO_VIEWS   := build/views/compact_eco
COMPACT_ECO_PATCH   ?= build/compact_eco/patch/spare.patch

COMPACT_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/flow/compact/config.mk WORK_HOME=$(CURDIR)/$(COMPACT_ECO_FLOW) \
                   FLOW_VARIANT=$(COMPACT_ECO_VARIANT) PROJECT=$(CURDIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=8 \
                   DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: compact-eco compact-eco-apply compact-eco-route

compact-eco: $(COMPACT_ECO_RESULTS)/6_final.gds

compact-eco-apply: $(COMPACT_ECO_RESULTS)/6_patched.def

compact-eco-route: $(COMPACT_ECO_RESULTS)/6_routed.def

# The derivative's routed database is the start. Another start or patch
# restarts the change: this file names both by content.
build/compact_eco/inputs.txt: FORCE
	@mkdir -p $(@D)
	@cat $(COMPACT_RESULTS)/6_final.def $(COMPACT_ECO_PATCH) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compact eco: start or patch changed"; fi

# connect the spares and move the guard's loads, with nothing routed yet
$(COMPACT_ECO_RESULTS)/6_patched.def: $(COMPACT_ECO_PATCH) build/compact_eco/inputs.txt flow/compact_eco/apply.tcl
	rm -rf $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_REPORTS) $(COMPACT_ECO_LOGS)
	mkdir -p $(COMPACT_ECO_RESULTS)
	ln -s $(abspath $(COMPACT_RESULTS))/6_final.odb $(COMPACT_ECO_RESULTS)/6_start.odb
	cp $(COMPACT_RESULTS)/6_final.sdc $(COMPACT_ECO_RESULTS)/6_start.sdc
	SPARE_PATCH=$(abspath $(COMPACT_ECO_PATCH)) $(COMPACT_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/compact_eco/apply.tcl \
	    RUN_LOG_NAME_STEM=5_eco_apply run

# the routed change as a database of the flow, ending where its fill step
# ends, so that the final report and the GDS merge take over
include flow/compact_eco/route_held.mk

$(COMPACT_ECO_RESULTS)/6_1_fill.odb: $(HELD_DIR)/compare.log flow/compact_eco/finish.tcl
	rm -f $(COMPACT_ECO_RESULTS)/6_1_* $(COMPACT_ECO_RESULTS)/6_final.*
	ROUTED_DEF=$(abspath $(HELD_DIR)/spliced.def) $(COMPACT_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/compact_eco/finish.tcl \
	    RUN_LOG_NAME_STEM=5_eco_finish run
	cp $(COMPACT_ECO_RESULTS)/6_patched.sdc $(COMPACT_ECO_RESULTS)/6_1_fill.sdc
	cp $(COMPACT_ECO_RESULTS)/6_patched.sdc $(COMPACT_ECO_RESULTS)/5_route.sdc

$(COMPACT_ECO_RESULTS)/6_final.gds: $(COMPACT_ECO_RESULTS)/6_1_fill.odb
	$(COMPACT_ECO_ORFS) do-6_final.sdc do-6_report do-gds

# paths through the change at each corner, one corner a session
.PHONY: compact-eco-timing
compact-eco-timing: $(COMPACT_ECO_RESULTS)/6_final.gds
	for corner in slow fast; do \
	    REPORT_CORNER=$$corner SPARE_PATCH=$(abspath $(COMPACT_ECO_PATCH)) $(COMPACT_ECO_ORFS) \
	        RUN_SCRIPT=$(CURDIR)/flow/compact_eco/guard_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing_$$corner run || exit 1; \
	done
include compact_eco/checks.mk
