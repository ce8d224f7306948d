# Compact derivative, revision B: tool invocations

# synthesis settings: the derivative's, at the reference run's thread count
COMPACT_ECO_SYNTH_TCL = tools/compact_eco_synth.tcl

# Four states, four threads. The cache, the file list and the entry's
# plusargs follow.
COMPACT_ECO_BENCH_SIM = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --seed 1 --top stonewall_epe_tb

# Equivalence of a netlist of revision B of the derivative with its patched
# RTL, with the scan handling of revision A's check and the reference
# synthesis's stages as hints. The netlist comes from a layout database
# (COMPACT_ECO_EQUIV_DB, written by the router) or, where that is empty,
# from a Verilog netlist (COMPACT_ECO_EQUIV_NETLIST), the reference netlist
# by default, whose scan is not yet stitched.
COMPACT_ECO_EQUIV_DIR     ?= build/equivalence_compact_eco
COMPACT_ECO_EQUIV_DB      ?=
COMPACT_ECO_EQUIV_NETLIST ?= $(COMPACT_ECO_SYNTH)/stonewall_epe.v
COMPACT_ECO_EQUIV_STAGES  ?= $(COMPACT_ECO_SYNTH)/stages

.PHONY: equivalence-compact-eco equivalence-compact-eco-job equivalence-compact-eco-test

equivalence-compact-eco: equivalence-compact-eco-job
	$(MAKE) --no-print-directory equivalence-check EQUIV_DIR=$(COMPACT_ECO_EQUIV_DIR)

equivalence-compact-eco-job: compact-eco-synth
	rm -rf $(COMPACT_ECO_EQUIV_DIR)
	mkdir -p $(COMPACT_ECO_EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top stonewall_epe $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(COMPACT_ECO_EQUIV_DIR)/in/findings.txt --threads $(EQUIV_THREADS) \
	    -o $(COMPACT_ECO_EQUIV_DIR)/in/reference.v $(COMPACT_ECO_FILES)
ifneq ($(COMPACT_ECO_EQUIV_DB),)
	test -f $(COMPACT_ECO_EQUIV_DB)
	PLACED_DB=$(COMPACT_ECO_EQUIV_DB) EQUIV_NETLIST=$(COMPACT_ECO_EQUIV_DIR)/in/netlist.v \
	    $(LAYOUT_EXE) -exit -no_init tools/equiv_netlist.tcl
else
	test -f $(COMPACT_ECO_EQUIV_NETLIST)
	$(PYTHON) compact_eco/equiv_netlist.py $(COMPACT_ECO_EQUIV_NETLIST) $(COMPACT_ECO_EQUIV_DIR)/in/netlist.v
endif
	cp -r $(COMPACT_ECO_EQUIV_STAGES) $(COMPACT_ECO_EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'stonewall_epe'"; \
	  echo "verilog_design2_top: 'stonewall_epe'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "coarse_cells: true"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: [core_clk, axil_clk, mask_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(COMPACT_ECO_EQUIV_DIR)/job.yaml

equivalence-compact-eco-test:
	sh tests/equivalence/compact_eco_bad_input.sh

# the router's check of dead ends, rings and loose joints, for the held
# routing of the change
WIRING_FAULTS_TCL = tools/wiring_faults.tcl
