# Stonewall-EPE build

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/stonewall_epe.toml
BUILD    := build

.PHONY: all ci configs-check model-test cases cases-check unit bench tile-pairing measure tile-control-mutants signoff-ci signoff early help

all: ci

help:
	@echo "make ci            what CI runs on every landing"
	@echo "make model-test    reference model self-test"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make unit          unit testbenches"
	@echo "make bench         top-level testbench runs on the RTL"
	@echo "make tile-pairing  directed top-level tests of tile pairing"
	@echo "make measure       tile time, trapezoid-to-pixel timing and pixel holds, measured on the RTL"
	@echo "make tile-control-mutants  mutants of tile_control's pairing logic against its unit test"
	@echo "make synth         synthesis"
	@echo "make place         floorplan and global placement"
	@echo "make equivalence   equivalence of the placed netlist with the RTL"
	@echo "make early         sign-off's early checks on the placed design"
	@echo "make views         hand-off views of revision A (views-eco: revision B)"
	@echo "make eco-src       revision B sources, the frozen RTL and testbench with eco/ patches applied"
	@echo "make grade-1200    the speed grade at 1.2 GHz to GDS (grade-1200-views: its views)"
	@echo "make low-power     the low-power variant to GDS (low-power-views: its views)"
	@echo "make low-power-bench  top-level testbench runs on the variant's RTL"
	@echo "make compact       the compact derivative to GDS (compact-views: its views, spare list and pictures)"
	@echo "make checks-all-compact  the derivative's own checks: reset X, scan shift, targets, macro gates, spares"
	@echo "make compact-eco   the derivative's revision B, the label guard in metal alone (compact-eco-views: its views)"
	@echo "make checks-all-compact-eco  its own checks: reset X, scan shift, targets, patch, layout compare and mask tests"
	@echo "make signoff       everything to GDS, the whole sign-off run and the own checks"
	@echo "make drc-seeds     sign-off DRC on window draws 2 to 5 (CONFIG=, DRC_OUT=)"

# reference model and generated cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# unit and top-level benches
unit:
	@set -e; for script in tests/unit/*/run.sh; do echo "== $$script"; sh $$script; done

bench:
	bash tb/run_bench.sh

# directed top-level tests of tile pairing, and the measured tile time,
# trapezoid-to-pixel timing and pixel input holds with their bad inputs
tile-pairing:
	bash tests/tile_pairing/run.sh

measure:
	bash tests/measure/run.sh
	bash tests/measure/bad_input.sh

# single-line mutants of tile_control's pairing logic against its unit test
tile-control-mutants:
	bash tests/unit/tile_control/mutants.sh

# the five sign-off configurations read without error
configs-check:
	@set -e; for config in $(CONFIG) $(ECO_CONFIG) $(GRADE_CONFIG) $(LOW_POWER_CONFIG) $(COMPACT_CONFIG) $(COMPACT_ECO_CONFIG); do \
	    echo "configs-check: $$config"; $(SIGNOFF) validate $$config; done

# sign-off's function checks, as CI runs them
signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Both revisions, the speed grade at 1.2 GHz, the low-power variant, the
# compact derivative and its revision B to GDS with their hand-off views,
# one whole sign-off run of each, and then the project's own checks on
# each. The derivative and its revision B are built first, and the
# derivative's sign-off runs while the other four are built; then four are
# signed off two side by side (revision A with the speed grade, then
# revision B with the variant), and the derivative's revision B last. At most two sign-off runs stand
# side by side, since two of them took up to 37 GB of the 47 GB. A failed
# build of the derivative's revision B fails the target but stops none of
# the others. The memory
# in use is logged every 15 s and its peak printed at the end. The own
# checks run even when sign-off fails, each even when another fails, and
# the target fails if any part does. SIGNOFF_FLAGS=--record updates runs/signoff.csv.
ECO_CONFIG    := signoff/stonewall_epe_eco.toml
GRADE_CONFIG  := signoff/stonewall_epe_1200.toml
LOW_POWER_CONFIG := signoff/stonewall_epe_low_power.toml
COMPACT_CONFIG := signoff/stonewall_epe_compact.toml
COMPACT_ECO_CONFIG := signoff/stonewall_epe_compact_eco.toml
SIGNOFF_FLAGS ?=
# The release bars allow nothing open, and the derivative's die goal stands
# in signoff/pending for both of its revisions: they are signed off without
# them.
COMPACT_SIGNOFF_FLAGS ?= $(filter-out --release,$(SIGNOFF_FLAGS))
# Revision B's equiv register stands there too, under a tool: row.
ECO_SIGNOFF_FLAGS ?= $(filter-out --release,$(SIGNOFF_FLAGS))
signoff: compact-views
	@mkdir -p $(BUILD)/signoff
	( while sleep 15; do free -m | awk '/^Mem:/ {print $$3}'; done ) > $(BUILD)/signoff/memory_mb.log & monitor=$$!; \
	    $(SIGNOFF) run $(COMPACT_CONFIG) --out $(BUILD)/signoff/compact -j 6 $(COMPACT_SIGNOFF_FLAGS) > $(BUILD)/signoff/compact.log 2>&1 & third=$$!; \
	    $(MAKE) --no-print-directory compact-eco-views > $(BUILD)/signoff/compact_eco_build.log 2>&1; compact_eco_built=$$?; \
	    $(MAKE) --no-print-directory final views routed-picture eco views-eco grade-1200 grade-1200-views low-power low-power-views; built=$$?; \
	    wait $$third; compact=$$?; \
	    if [ $$built -ne 0 ]; then kill $$monitor; tail -n 4 $(BUILD)/signoff/compact.log; echo "signoff: a layout or its views did not build"; exit 1; fi; \
	    $(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full -j 4 $(SIGNOFF_FLAGS) > $(BUILD)/signoff/full.log 2>&1 & first=$$!; \
	    $(SIGNOFF) run $(GRADE_CONFIG) --out $(BUILD)/signoff/grade_1200 -j 4 $(SIGNOFF_FLAGS) > $(BUILD)/signoff/grade_1200.log 2>&1 & second=$$!; \
	    wait $$first; revision_a=$$?; wait $$second; grade_1200=$$?; \
	    $(SIGNOFF) run $(ECO_CONFIG) --out $(BUILD)/signoff/eco -j 4 $(ECO_SIGNOFF_FLAGS) > $(BUILD)/signoff/eco.log 2>&1 & first=$$!; \
	    $(SIGNOFF) run $(LOW_POWER_CONFIG) --out $(BUILD)/signoff/low_power -j 4 $(SIGNOFF_FLAGS) > $(BUILD)/signoff/low_power.log 2>&1 & second=$$!; \
	    wait $$first; revision_b=$$?; wait $$second; low_power=$$?; \
	    if [ $$compact_eco_built -eq 0 ]; then \
	        $(SIGNOFF) run $(COMPACT_ECO_CONFIG) --out $(BUILD)/signoff/compact_eco -j 8 $(COMPACT_SIGNOFF_FLAGS) > $(BUILD)/signoff/compact_eco.log 2>&1; compact_eco=$$?; \
	    else \
	        tail -n 20 $(BUILD)/signoff/compact_eco_build.log > $(BUILD)/signoff/compact_eco.log; \
	        echo "signoff: the derivative's revision B did not build, so it is not signed off" >> $(BUILD)/signoff/compact_eco.log; compact_eco=1; \
	    fi; \
	    kill $$monitor; \
	    for run in compact full grade_1200 eco low_power compact_eco; do echo "== $$run"; tail -n 4 $(BUILD)/signoff/$$run.log; done; \
	    echo "memory in use at most $$(sort -n $(BUILD)/signoff/memory_mb.log | tail -n 1) MB during the builds and sign-off runs"; \
	    $(MAKE) --no-print-directory -k checks targets-check checks-eco targets-check-eco \
	        checks-1200 targets-check-1200 checks-low-power targets-check-low-power macro-gates-check checks-all-compact; checked=$$?; \
	    if [ $$compact_eco_built -eq 0 ]; then $(MAKE) --no-print-directory checks-all-compact-eco || checked=1; \
	    else echo "signoff: the derivative's revision B's own checks did not run, since it did not build"; checked=1; fi; \
	    test $$checked -eq 0 || exit 1; \
	    test $$revision_a -eq 0 && test $$revision_b -eq 0 && test $$grade_1200 -eq 0 && test $$low_power -eq 0 && test $$compact -eq 0 \
	        && test $$compact_eco -eq 0

# sign-off's early checks on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

include tools/tools.mk
include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk
include low_power/low_power.mk
include compact/compact.mk
include compact_eco/sources.mk
include compact_eco/patch.mk
include compact_eco/layout.mk
include compact/pins.mk
include flow/grade_1200/grade.mk

ci: model-test cases-check configs-check memory-hold-compare-test low-power-source-tree-test compact-pin-table-check eco-src compact-eco-src mask-diff-test def-compare-test unit tile-pairing measure signoff-ci place floorplan-check equivalence equivalence-test early checks
