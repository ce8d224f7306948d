# Low-power variant: sources

LOW_POWER_BUILD  := $(BUILD)/low_power
LOW_POWER_SRC    := $(LOW_POWER_BUILD)/src
LOW_POWER_STAMP  := $(LOW_POWER_BUILD)/src.stamp
LOW_POWER_INPUTS := $(shell find rtl -type f) low_power/rtl.patch
LOW_POWER_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("low_power/design.json"))["files"]))')

.PHONY: low-power-src low-power-bench low-power-read-check-test

low-power-src: $(LOW_POWER_STAMP)

# Copy the frozen RTL and apply the variant's patch. A patch that needs
# fuzz or finds a hunk already applied fails the target, and so does a
# patched tree that holds a file neither in rtl/ nor named in the variant's
# file list (a backup or reject file).
$(LOW_POWER_STAMP): $(LOW_POWER_INPUTS) scripts/check_source_tree.py low_power/design.json
	rm -rf $(LOW_POWER_SRC) $@
	mkdir -p $(LOW_POWER_SRC)
	cp -r rtl $(LOW_POWER_SRC)/
	patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(LOW_POWER_SRC) < low_power/rtl.patch
	$(PYTHON) scripts/check_source_tree.py $(LOW_POWER_SRC) low_power/design.json
	touch $@

# The source-tree check on a bad input: a backup file in a copy of the tree
.PHONY: low-power-source-tree-test
low-power-source-tree-test: $(LOW_POWER_STAMP)
	TEST_DIR=$(LOW_POWER_BUILD)/source_tree_bad tests/low_power/source_tree_bad_input.sh

# The locked testbench on the variant's RTL, with the strong clock gate's model
low-power-bench: $(LOW_POWER_STAMP)
	BENCH_BUILD=$(LOW_POWER_BUILD)/bench \
	BENCH_DESIGN_FILES="$(LOW_POWER_FILES) models/cells/ICGx8DC_ASAP7_75t_R.v" \
	    bash tb/run_bench.sh

# The read-data check on a bad input: a distance buffer that no longer
# enables its banks for the EPE unit's reads
low-power-read-check-test: $(LOW_POWER_STAMP)
	TEST_DIR=$(LOW_POWER_BUILD)/read_check_bad tests/low_power/read_check_bad_input.sh

# Low-power variant: layout

LOW_POWER_FLOW    ?= build/flow_low_power
LOW_POWER_SYNTH   ?= build/synth_low_power
LOW_POWER_RESULTS := $(LOW_POWER_FLOW)/results/asap7/stonewall_epe/base
LOW_POWER_VIEWS   := build/views/low_power

# Each target runs the revision A flow's target of the same stage with the
# variant's sources, settings and folders.
LOW_POWER = $(MAKE) --no-print-directory DESIGN_JSON=low_power/design.json \
            FLOW_BUILD=$(LOW_POWER_FLOW) SYNTH_BUILD=$(LOW_POWER_SYNTH) \
            LOW_POWER_SYNTH=$(LOW_POWER_SYNTH) SYNTH_EXTRA_TCL=tools/low_power_synth.tcl \
            GRADE_SYNTH=tools/low_power_synth.tcl \
            FLOW_CONFIG=flow/low_power/config.mk VIEWS=$(LOW_POWER_VIEWS) \
            PLACE_PICTURE=doc/images/placed_low_power.png ROUTED_PICTURE=doc/images/routed_low_power.png \
            GRADE_FLOOR="flow/low_power/config.mk flow/low_power/scan_swap.tcl flow/grade_1200/pins.tcl flow/grade_1200/pin_places.tcl" \
            GRADE_CTS="flow/low_power/cts.tcl flow/low_power/post_cts.tcl"

.PHONY: low-power-synth low-power-place low-power-cts low-power-global-route low-power low-power-views targets-check-low-power

low-power-synth: $(LOW_POWER_STAMP)
	$(LOW_POWER) synth

low-power-place: $(LOW_POWER_STAMP)
	$(LOW_POWER) place

low-power-cts: $(LOW_POWER_STAMP)
	$(LOW_POWER) cts

low-power-global-route: $(LOW_POWER_STAMP)
	$(LOW_POWER) global-route

low-power: $(LOW_POWER_STAMP)
	$(LOW_POWER) final

low-power-views: $(LOW_POWER_STAMP)
	$(LOW_POWER) views routed-picture

# The targets of revision A, and revision A's outline, pins and top straps,
# measured on the variant
targets-check-low-power: $(RESULTS)/6_final.gds
	$(LOW_POWER) targets-check TARGETS_REFERENCE=$(abspath $(RESULTS)/6_final.def)

# The netlist after the clock tree against the variant's RTL, since the
# tree steps move each macro clock gate
.PHONY: low-power-equivalence macro-gates-check

low-power-equivalence: $(LOW_POWER_STAMP)
	$(LOW_POWER) equivalence EQUIV_DB=$(LOW_POWER_RESULTS)/4_cts.odb EQUIV_DIR=build/equivalence_low_power

# Every macro clock pin driven by its own gate, after the tree and in the
# final layout, and the check failing on revision A's final layout, whose
# macro pins hang on copied leaf buffers
macro-gates-check: $(RESULTS)/6_final.gds
	$(LOW_POWER) final
	PLACED_DB=$(LOW_POWER_RESULTS)/4_cts.odb PLACED_DEF=$(LOW_POWER_FLOW)/stonewall_epe_cts.def \
	    $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl
	CHECK_DEF=$(LOW_POWER_FLOW)/stonewall_epe_cts.def $(OPENROAD) -exit -no_init scripts/check_macro_gates.tcl
	CHECK_DEF=$(LOW_POWER_RESULTS)/6_final.def $(OPENROAD) -exit -no_init scripts/check_macro_gates.tcl
	@if CHECK_DEF=$(RESULTS)/6_final.def $(OPENROAD) -exit -no_init scripts/check_macro_gates.tcl > $(LOW_POWER_FLOW)/macro_gates_bad_input.log 2>&1; then \
	    echo "macro-gates-check: revision A's layout passed, the check is broken"; exit 1; \
	else \
	    tail -n 1 $(LOW_POWER_FLOW)/macro_gates_bad_input.log; \
	    echo "macro-gates-check: revision A's layout failed, as it must"; \
	fi

# Macro clock arrivals against their request registers at each corner, the
# hold buffers, and the label guard's provisions, on the variant's views
.PHONY: low-power-clock-report

low-power-clock-report: low-power-views
	for corner in slow fast; do \
	    FINAL_DEF=$(LOW_POWER_RESULTS)/6_final.def SPEF_DIR=$(LOW_POWER_VIEWS) REPORT_CORNER=$$corner \
	        $(OPENROAD) -exit -no_init scripts/macro_clock_report.tcl || exit 1; \
	done
