# Equivalence of the placed netlist with the RTL

EQUIV_DIR     = build/eqcheck
EQUIV_DB      = $(RESULTS)/3_3_place_gp.odb
EQUIV_STAGES  = $(SYNTH_BUILD)/stages
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    = $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_SOURCES = $(or $(SYNTH_FILES),$(DESIGN_FILES))
EQUIV_BUDGET  = 280
EQUIV_THREADS = 8

.PHONY: equivalence equivalence-job equivalence-check equivalence-test

equivalence: equivalence-job
	$(MAKE) --no-print-directory equivalence-check EQUIV_DIR=$(EQUIV_DIR)

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below.
#
# The reference holds x where its if and case chains leave a value open and
# where the queue writer reads past its last entry, so an x may take any
# value. The checker allows that only with registers free, hence mode
# replace, which the synthesis stages guide. Three clocks need the control
# rule off, and scan_en is held for functional mode.
equivalence-job: place
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top stonewall_epe $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt --threads $(EQUIV_THREADS) \
	    -o $(EQUIV_DIR)/in/reference.v $(EQUIV_SOURCES)
	PLACED_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_DIR)/in/placed.v \
	    $(LAYOUT_EXE) -exit -no_init tools/equiv_netlist.tcl
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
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
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml

# Only exit 0 passes. The summary keeps the verdict in the project's terms for
# the tests and the run records.
equivalence-check:
	@dir=$$(realpath $(EQUIV_DIR)) && cd "$$dir" || exit 5; \
	    eqcheck --config job.yaml; status=$$?; \
	    $(PYTHON) $(CURDIR)/tools/equiv_summary.py report.json $$status > verdict.txt; summary=$$?; \
	    cat verdict.txt; \
	    if [ $$status -eq 0 ]; then exit $$summary; else exit $$status; fi

equivalence-test:
	sh tests/equivalence/bad_input.sh

comma := ,
