# Compact derivative: pin table and its checks

COMPACT_PIN_TABLE := compact/pin_table.txt

.PHONY: compact-pin-table compact-pin-table-check compact-targets-placed

# Rewrite the pin table from the top's port list.
compact-pin-table:
	$(PYTHON) scripts/pin_table.py --rtl rtl/stonewall_epe.sv --out $(COMPACT_PIN_TABLE)

# Fail when the committed table is not what the port list gives, and see
# the comparison fail on a stale copy.
compact-pin-table-check:
	$(PYTHON) scripts/pin_table.py --rtl rtl/stonewall_epe.sv --check $(COMPACT_PIN_TABLE)
	PIN_TABLE=$(COMPACT_PIN_TABLE) TEST_DIR=$(BUILD)/tests/pin_table sh tests/targets/pin_table.sh

# Measure the placed derivative with its pin table, before the clock trees,
# and see each item fail on its bad input.
COMPACT_PLACED_TARGETS = FINAL_DEF=$(COMPACT_FLOW)/stonewall_epe_placed.def \
    SYNTH_NETLIST=$(COMPACT_RESULTS)/1_2_yosys.v MEASURE_STAGE=placed PIN_TABLE=$(COMPACT_PIN_TABLE)

compact-targets-placed: compact-place
	$(COMPACT_PLACED_TARGETS) TEST_DIR=$(BUILD)/tests/targets_compact sh tests/targets/run.sh
	$(COMPACT_PLACED_TARGETS) $(OPENROAD) -exit -no_init scripts/measure_targets.tcl
