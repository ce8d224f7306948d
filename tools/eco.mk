# Revision B tool invocations

# synthesis of the guard patch alone
GUARD_SYNTH_SCRIPT = tools/label_guard_synth.tcl

# timing repair of the change, sourced by the layout script
ECO_REPAIR_TCL     = tools/eco_repair.tcl

# Equivalence of revision B's final netlist with the patched RTL, with the
# scan handling of revision A's check. Revision B's synthesis stages guide
# the search. The checker takes one such folder: given revision A's as well,
# it dropped both and ran out of time.
ECO_EQUIV_DIR     = build/eqcheck-eco
ECO_EQUIV_DB      = $(ECO_RESULTS)/6_final.odb
ECO_EQUIV_SOURCES ?= $(ECO_DESIGN_FILES)
ECO_EQUIV_STAGES  ?= $(ECO_SYNTH)/stages

.PHONY: equivalence-eco equivalence-eco-job equivalence-eco-test

equivalence-eco: equivalence-eco-job
	$(MAKE) --no-print-directory equivalence-check EQUIV_DIR=$(ECO_EQUIV_DIR)

equivalence-eco-job: eco
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top stonewall_epe $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(ECO_EQUIV_DIR)/in/findings.txt --threads $(EQUIV_THREADS) \
	    -o $(ECO_EQUIV_DIR)/in/reference.v $(ECO_EQUIV_SOURCES)
	PLACED_DB=$(ECO_EQUIV_DB) EQUIV_NETLIST=$(ECO_EQUIV_DIR)/in/final.v \
	    $(LAYOUT_EXE) -exit -no_init tools/equiv_netlist.tcl
	cp -r $(ECO_EQUIV_STAGES) $(ECO_EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/final.v', 'in/reference.v.boxes']"; \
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
	  echo "log_file: 'eqcheck.log'"; } > $(ECO_EQUIV_DIR)/job.yaml

equivalence-eco-test:
	sh tests/equivalence/eco_bad_input.sh
