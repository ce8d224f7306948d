# Project checks: reset X check, scan shift and DRC window draws

NETLIST    ?= build/synth/stonewall_epe.v
PLACED_DEF ?= build/flow/stonewall_epe_placed.def

-include tools/xcheck.mk
-include tools/scan.mk

.PHONY: memory-hold memory-hold-bad-input memory-hold-compare-test xcheck xcheck-bad-input scan-shift scan-shift-bad-input checks checks-eco checks-1200 checks-low-power drc-seeds

# Every bench entry with each macro's read data replaced after a clock edge
# with its enable low, and the same on a design that relies on the hold
memory-hold:
	bash tests/memory_hold/run.sh

memory-hold-bad-input:
	bash tests/memory_hold/bad_input.sh

# The comparison with the reference pass alone, on logs that the test writes
memory-hold-compare-test:
	bash tests/memory_hold/compare_bad_input.sh

xcheck: $(NETLIST)
	XCHECK_SIM="$(XCHECK_SIM)" scripts/xcheck --netlist $(NETLIST) --build build/checks/xcheck

xcheck-bad-input:
	XCHECK_SIM="$(XCHECK_SIM)" TEST_DIR=build/checks/xcheck_bad tests/xcheck/bad_input.sh

scan-shift: $(PLACED_DEF)
	SCAN_NETLIST_TOOL="$(SCAN_NETLIST_TOOL)" SCAN_SIM="$(SCAN_SIM)" \
	    scripts/scan_shift --def $(PLACED_DEF) --build build/checks/scan

# The bad inputs are edited copies of the netlist that scan-shift wrote.
scan-shift-bad-input: scan-shift
	SCAN_NETLIST_TOOL="$(SCAN_NETLIST_TOOL)" SCAN_SIM="$(SCAN_SIM)" \
	    SCAN_BUILD=build/checks/scan TEST_DIR=build/checks/scan_bad tests/scan/bad_input.sh

checks: xcheck xcheck-bad-input scan-shift scan-shift-bad-input

# Revision B: the reset X check on its patched RTL and synthesized netlist,
# as for revision A, and the scan shift through every chain of its final
# layout
checks-eco: $(ECO_RESULTS)/6_final.gds
	XCHECK_SIM="$(XCHECK_SIM)" scripts/xcheck --netlist $(ECO_NETLIST) --rtl "$(ECO_DESIGN_FILES)" \
	    --build build/checks/xcheck_eco
	SCAN_NETLIST_TOOL="$(SCAN_NETLIST_TOOL)" SCAN_SIM="$(SCAN_SIM)" \
	    scripts/scan_shift --def $(ECO_RESULTS)/6_final.def --build build/checks/scan_eco

# The speed grade at 1.2 GHz: the reset X check on its own synthesized
# netlist and the scan shift through every chain of its final layout
checks-1200: grade-1200
	XCHECK_SIM="$(XCHECK_SIM)" scripts/xcheck --netlist build/synth_1200/stonewall_epe.v --build build/checks/xcheck_1200
	SCAN_NETLIST_TOOL="$(SCAN_NETLIST_TOOL)" SCAN_SIM="$(SCAN_SIM)" \
	    scripts/scan_shift --def $(GRADE_1200_RESULTS)/6_final.def --build build/checks/scan_1200

# The low-power variant: the reset X check on its patched RTL and
# synthesized netlist, and the scan shift through every chain of its final
# layout, where the test enable opens every clock gate
checks-low-power: low-power
	XCHECK_SIM="$(XCHECK_SIM)" scripts/xcheck --netlist $(LOW_POWER_SYNTH)/stonewall_epe.v --rtl "$(LOW_POWER_FILES)" \
	    --build build/checks/xcheck_low_power
	SCAN_NETLIST_TOOL="$(SCAN_NETLIST_TOOL)" SCAN_SIM="$(SCAN_SIM)" \
	    scripts/scan_shift --def $(LOW_POWER_RESULTS)/6_final.def --build build/checks/scan_low_power

# Sign-off's DRC reads a fifth of the 10 um windows in a run, drawn by its
# seed. This runs the other draws of one configuration side by side, each
# into its own folder (DRC_OUT with the seed appended), and fails unless
# every draw ends in PASS. Four runs of -j 3 take 12 cores.
DRC_SEEDS ?= 2 3 4 5
DRC_JOBS  ?= 3
DRC_OUT   ?= $(BUILD)/signoff/drc_$(notdir $(basename $(CONFIG)))_seed

drc-seeds:
	@mkdir -p $(dir $(DRC_OUT)); \
	for seed in $(DRC_SEEDS); do \
	    echo "drc-seeds: seed $$seed of $(CONFIG) started, log $(DRC_OUT)$$seed.log"; \
	    $(SIGNOFF) run $(CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) --out $(DRC_OUT)$$seed \
	        > $(DRC_OUT)$$seed.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; set -- $(DRC_SEEDS); \
	for pid in $$pids; do \
	    wait $$pid; status=$$?; \
	    verdict=$$(grep -m 1 '^[A-Z]*  *drc ' $(DRC_OUT)$$1.log); \
	    echo "drc-seeds: seed $$1 exit $$status: $${verdict:-no drc line}"; \
	    grep -h 'note: the deck ran on' $(DRC_OUT)$$1.log; \
	    case "$$status $$verdict" in "0 PASS "*) ;; *) failed=1 ;; esac; \
	    shift; \
	done; \
	test $$failed -eq 0
