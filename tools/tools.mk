# Tool invocations

# synthesis
SYNTH_TOOL    = TMPDIR=/tmp gatesyn
SYNTH_SCRIPT  = tools/synth.tcl

# place and route, through OpenROAD-flow-scripts
LAYOUT_EXE    = /usr/local/bin/laypnr

# pictures and DEF reading for checks
OPENROAD      = openroad

# equivalence of the placed netlist with the RTL
EQUIV_DIR     = build/eqcheck
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    = $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_SOURCES = $(or $(SYNTH_FILES),$(DESIGN_FILES))

.PHONY: equivalence

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below.
equivalence: $(PLACED_DEF)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top stonewall_epe $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/reference.v $(EQUIV_SOURCES)
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb EQUIV_NETLIST=$(EQUIV_DIR)/in/placed.v \
	    $(LAYOUT_EXE) -exit -no_init tools/equiv_netlist.tcl
	cp -r $(SYNTH_BUILD)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'stonewall_epe'"; \
	  echo "verilog_design2_top: 'stonewall_epe'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, axil_clk, mask_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

comma := ,
