# Stonewall-EPE build

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/stonewall_epe.toml
BUILD    := build

.PHONY: all ci model-test cases cases-check unit bench signoff-ci signoff early help

all: ci

help:
	@echo "make ci            what CI runs on every landing"
	@echo "make model-test    reference model self-test"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make unit          unit testbenches"
	@echo "make bench         top-level testbench runs on the RTL"
	@echo "make synth         synthesis"
	@echo "make place         floorplan and global placement"
	@echo "make equivalence   equivalence of the placed netlist with the RTL"
	@echo "make early         sign-off's early checks on the placed design"
	@echo "make views         hand-off views of the routed design"
	@echo "make signoff       everything to GDS, the whole sign-off run and the own checks"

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

# sign-off's function checks, as CI runs them
signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Every stage to GDS and the hand-off views, one whole sign-off run, then
# the project's own checks. The own checks run even when sign-off fails, and
# the target fails if either does. SIGNOFF_FLAGS=--record updates runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final views routed-picture
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full -j 4 $(SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) --no-print-directory checks targets-check || exit 1; \
	    exit $$status

# sign-off's early checks on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

include tools/tools.mk
include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk

ci: model-test cases-check unit signoff-ci place floorplan-check equivalence equivalence-test early checks
