# Revision B of the compact derivative: sources, reference synthesis and bench

COMPACT_ECO_BUILD   := $(BUILD)/compact_eco
COMPACT_ECO_SRC     := $(COMPACT_ECO_BUILD)/src
COMPACT_ECO_STAMP   := $(COMPACT_ECO_BUILD)/src.stamp
COMPACT_ECO_JSON    := compact_eco/design.json
COMPACT_ECO_PATCHES := low_power/rtl.patch eco/rtl.patch eco/bench.patch
COMPACT_ECO_SOURCE_INPUTS = $(sort $(shell find rtl tb -type f)) $(COMPACT_ECO_PATCHES) \
                            scripts/check_source_tree.py $(COMPACT_ECO_JSON)
COMPACT_ECO_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(COMPACT_ECO_JSON)"))["files"]))')

.PHONY: compact-eco-src compact-eco-synth compact-eco-bench

compact-eco-src: $(COMPACT_ECO_STAMP)

# The checksums of the inputs, rewritten only when they change, so that the
# tree is rebuilt on a change of content and not of a file's date.
$(COMPACT_ECO_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(COMPACT_ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compact-eco: source inputs changed"; fi

# Copy the frozen RTL and testbench, then apply the variant's patch and
# revision B's two patches in that order. A patch that needs fuzz or finds
# a hunk already applied fails the target. So does a stray file, such as a
# reject, in either tree: the RTL tree may hold only files of rtl/ and of
# the file list, and the testbench tree exactly the files of tb/.
$(COMPACT_ECO_STAMP): $(COMPACT_ECO_BUILD)/src.sum
	rm -rf $(COMPACT_ECO_SRC) $@
	mkdir -p $(COMPACT_ECO_SRC)
	cp -r rtl tb $(COMPACT_ECO_SRC)/
	@set -e; for patch_file in $(COMPACT_ECO_PATCHES); do \
	    echo "compact-eco: applying $$patch_file"; \
	    patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(COMPACT_ECO_SRC) < $$patch_file; \
	done
	$(PYTHON) scripts/check_source_tree.py $(COMPACT_ECO_SRC) $(COMPACT_ECO_JSON)
	@if diff <(cd tb && find . -type f | sort) <(cd $(COMPACT_ECO_SRC)/tb && find . -type f | sort); then \
	    echo "testbench tree: PASS, the files of tb/ and no others"; \
	else \
	    echo "testbench tree: FAIL, the files above differ from tb/"; exit 1; \
	fi
	touch $@

# The reference netlist: the derivative's synthesis of the patched RTL, with
# its inverted-register list applied and without its spare cells. Its stamp
# lies beside the netlist, since the change's layout takes the folder
# build/compact_eco/flow.
COMPACT_ECO_SYNTH    ?= build/synth_compact_eco
COMPACT_ECO_INVERTED := compact/inverted_registers.txt
COMPACT_ECO_SYNTH_THREADS ?= 4

compact-eco-synth: $(COMPACT_ECO_STAMP)
	$(MAKE) --no-print-directory DESIGN_JSON=$(COMPACT_ECO_JSON) \
	    FLOW_BUILD=$(COMPACT_ECO_SYNTH) SYNTH_BUILD=$(COMPACT_ECO_SYNTH) \
	    SYNTH_EXTRA_TCL=$(COMPACT_ECO_SYNTH_TCL) SYNTH_THREADS=$(COMPACT_ECO_SYNTH_THREADS) \
	    SYNTH_POST="sh compact_eco/synth_post.sh $(COMPACT_ECO_SYNTH) $(COMPACT_ECO_INVERTED)" \
	    GRADE_SYNTH="$(COMPACT_ECO_SYNTH_TCL) tools/low_power_synth.tcl $(COMPACT_ECO_INVERTED) compact_eco/synth_post.sh scripts/invert_registers.py scripts/netlist.py scripts/area_by_cause.py" \
	    synth

# The locked testbench with revision B's patch on the patched RTL, every
# entry of the file list. The registers and axil_reset entries run the
# guard after their own checks.
compact-eco-bench: $(COMPACT_ECO_STAMP)
	BENCH_SIM="$(COMPACT_ECO_BENCH_SIM)" BENCH_BUILD=$(COMPACT_ECO_BUILD)/bench \
	BENCH_DESIGN_FILES="$(COMPACT_ECO_FILES) models/cells/ICGx8DC_ASAP7_75t_R.v" \
	    sh compact_eco/run_bench.sh $(COMPACT_ECO_JSON)

include tools/compact_eco.mk
