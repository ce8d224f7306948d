# Compact derivative: the low-power variant's function in a die of its own

COMPACT_FLOW     ?= build/flow_compact
COMPACT_SYNTH    ?= build/synth_compact
COMPACT_RESULTS  := $(COMPACT_FLOW)/results/asap7/stonewall_epe/base
COMPACT_VIEWS    := build/views/compact
COMPACT_INVERTED := compact/inverted_registers.txt

# Each target runs the revision A flow's target of the same stage with the
# derivative's sources, settings and folders.
COMPACT = $(MAKE) --no-print-directory DESIGN_JSON=low_power/design.json \
          FLOW_BUILD=$(COMPACT_FLOW) SYNTH_BUILD=$(COMPACT_SYNTH) \
          COMPACT_SYNTH=$(COMPACT_SYNTH) SYNTH_EXTRA_TCL=tools/low_power_synth.tcl \
          SYNTH_POST="sh compact/synth_post.sh $(COMPACT_SYNTH) $(COMPACT_INVERTED)" \
          GRADE_SYNTH="tools/low_power_synth.tcl $(COMPACT_INVERTED) compact/synth_post.sh scripts/invert_registers.py scripts/netlist.py scripts/area_by_cause.py compact/spares.txt scripts/spare_cells.py" \
          FLOW_CONFIG=flow/compact/config.mk VIEWS=$(COMPACT_VIEWS) \
          PLACE_PICTURE=doc/images/placed_compact.png ROUTED_PICTURE=doc/images/routed_compact.png \
          GRADE_FLOOR="flow/compact/spare_keep.tcl flow/compact/config.mk flow/compact/pins.tcl compact/pin_table.txt flow/compact/floorplan.tcl flow/compact/regions.tcl flow/low_power/scan_swap.tcl" \
          GRADE_PLACE="flow/compact/post_place.tcl flow/compact/capture_pull.tcl" \
          ROUTE_POST="sh compact/route_post.sh $(COMPACT_RESULTS) $(LAYOUT_EXE)" \
          GRADE_ROUTE="compact/route_post.sh flow/compact/clock_balance.tcl flow/compact/hold_repair.tcl" \
          GRADE_CTS="flow/compact/cts.mk flow/compact/post_cts.tcl flow/compact/scan_restitch.tcl flow/low_power/cts.tcl flow/low_power/post_cts.tcl"

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-global-route compact compact-views

compact-synth: $(LOW_POWER_STAMP)
	$(COMPACT) synth

compact-floorplan: $(LOW_POWER_STAMP)
	$(COMPACT) floorplan

compact-place: $(LOW_POWER_STAMP)
	$(COMPACT) place

compact-cts: $(LOW_POWER_STAMP)
	$(COMPACT) cts

compact-global-route: $(LOW_POWER_STAMP)
	$(COMPACT) global-route

compact: $(LOW_POWER_STAMP)
	$(COMPACT) final

# The hand-off views, the spare list beside them and the picture of the
# spares
compact-views: $(LOW_POWER_STAMP)
	$(COMPACT) views routed-picture
	FINAL_DB=$(COMPACT_RESULTS)/6_final.odb SPARE_LIST=$(COMPACT_VIEWS)/stonewall_epe_spares.txt \
	    $(LAYOUT_EXE) -exit -no_init flow/compact/spare_list.tcl
	cp $(COMPACT_INVERTED) $(COMPACT_VIEWS)/stonewall_epe_inverted_registers.txt
	mkdir -p $(COMPACT_FLOW)/pictures
	QT_QPA_PLATFORM=offscreen SPARE_DEF=$(COMPACT_RESULTS)/6_final.def PICTURE=$(COMPACT_FLOW)/pictures/spares_full.png \
	    $(OPENROAD) -gui -no_init flow/compact/spare_picture.tcl
	$(IMAGE_SCALE) $(COMPACT_FLOW)/pictures/spares_full.png -resize 800x doc/images/spares_compact.png

# The placed netlist against the variant's RTL, registers stored inverted
# and all
.PHONY: compact-equivalence
compact-equivalence: $(LOW_POWER_STAMP)
	$(COMPACT) equivalence EQUIV_DB=$(COMPACT_RESULTS)/3_3_place_gp.odb EQUIV_DIR=build/equivalence_compact

# The reset X check on the variant's RTL and the derivative's netlist, whose
# listed registers start from the complement of their reset value, and the
# scan shift through every chain. COMPACT_SCAN_DEF picks the layout: the
# final one by default, the placed one for a trial.
COMPACT_SCAN_DEF ?= $(COMPACT_RESULTS)/6_final.def
.PHONY: checks-compact
checks-compact: $(LOW_POWER_STAMP)
	XCHECK_SIM="$(XCHECK_SIM)" scripts/xcheck --netlist $(COMPACT_SYNTH)/stonewall_epe.v --rtl "$(LOW_POWER_FILES)" \
	    --build build/checks/xcheck_compact
	SCAN_NETLIST_TOOL="$(SCAN_NETLIST_TOOL)" SCAN_SIM="$(SCAN_SIM)" \
	    scripts/scan_shift --def $(COMPACT_SCAN_DEF) --build build/checks/scan_compact

# Revision B's added cells on the derivative's spares, with each guard
# path's estimate at SS against revision B's slack (DR-24), and the spare
# checks on bad inputs. They read revision A's and revision B's final
# layouts and the derivative's.
COMPACT_SPARE_INPUTS = START_V=$(RESULTS)/6_final.v REVISED_V=$(ECO_RESULTS)/6_final.v \
    START_DEF=$(RESULTS)/6_final.def REVISED_DEF=$(ECO_RESULTS)/6_final.def \
    SPARE_LIST=$(COMPACT_VIEWS)/stonewall_epe_spares.txt LAYOUT_DEF=$(COMPACT_RESULTS)/6_final.def \
    SYNTH_NETLIST=$(COMPACT_SYNTH)/stonewall_epe_synthesized.v
.PHONY: compact-spare-assignment compact-spare-test
COMPACT_GUARD_REPORT ?= compact/label_guard_spares.txt
compact-spare-assignment: $(ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/spare_assignment.py assign $(RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v \
	    $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(COMPACT_VIEWS)/stonewall_epe_spares.txt \
	    $(COMPACT_RESULTS)/6_final.def --report $(COMPACT_GUARD_REPORT) --work build/compact/spare_assignment

compact-spare-test: $(ECO_RESULTS)/6_final.gds
	$(COMPACT_SPARE_INPUTS) SPARE_TEST_DIR=build/compact/spare_test sh tests/spares/run.sh

# The targets that sign-off leaves to the project, in the derivative's own
# outline (52% within a point at the start) with its pin table, and the
# macro gate check of the low-power variant on its layout
.PHONY: targets-check-compact compact-macro-gates-check compact-clock-report
targets-check-compact: $(LOW_POWER_STAMP)
	$(COMPACT) targets-check PIN_TABLE=$(COMPACT_PIN_TABLE)

compact-macro-gates-check: $(LOW_POWER_STAMP)
	$(COMPACT) final
	CHECK_DEF=$(COMPACT_RESULTS)/6_final.def $(OPENROAD) -exit -no_init scripts/check_macro_gates.tcl

# Macro clock arrivals against their request registers, the label guard's
# provisions and the clock arrivals by branch, one corner a session
compact-clock-report: $(LOW_POWER_STAMP)
	for corner in slow fast; do \
	    FINAL_DEF=$(COMPACT_RESULTS)/6_final.def SPEF_DIR=$(COMPACT_VIEWS) REPORT_CORNER=$$corner \
	        $(OPENROAD) -exit -no_init scripts/macro_clock_report.tcl || exit 1; \
	    FINAL_DEF=$(COMPACT_RESULTS)/6_final.def SPEF_FILE=$(COMPACT_VIEWS)/stonewall_epe_$$corner.spef REPORT_CORNER=$$corner \
	        $(OPENROAD) -exit -no_init scripts/clock_branches.tcl || exit 1; \
	done

# The derivative's own checks, as make signoff runs them. The spare
# assignment is a listed miss (README, "Open"): the derivative's spares,
# planned from release 1.3's revision B, have no AND5 for the AND5x1 of
# revision B's ECO on the new layouts. It runs and must fail with that one
# message; if it passes, or stops for any other reason, the target fails.
COMPACT_SPARE_MISS ?= spare_assignment: FAIL 1 cells need a spare AND5x2_ASAP7_75t_R, the layout has 0
.PHONY: checks-all-compact
checks-all-compact: checks-compact targets-check-compact compact-macro-gates-check compact-spare-test
	@mkdir -p build/compact
	@log=build/compact/spare_assignment.log; \
	if $(MAKE) --no-print-directory compact-spare-assignment COMPACT_GUARD_REPORT=build/compact/label_guard_spares.txt > $$log 2>&1; then \
	    tail -n 3 $$log; echo "checks-all-compact: FAIL, the spare assignment passed: take it off the listed misses"; exit 1; \
	elif [ "$$(grep -c FAIL $$log)" = 1 ] && grep -qxF "$(COMPACT_SPARE_MISS)" $$log; then \
	    grep FAIL $$log; echo "checks-all-compact: the spare assignment fails as listed (a listed miss, README)"; \
	else \
	    tail -n 5 $$log; echo "checks-all-compact: FAIL, the spare assignment stopped otherwise than listed"; exit 1; \
	fi

# Setup at global placement with the scan ports held at 0, beside the flow's
# own figure, which includes the scan enable's paths
.PHONY: compact-placed-slack
compact-placed-slack:
	$(COMPACT) place
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/compact/config.mk \
	    WORK_HOME=$(CURDIR)/$(COMPACT_FLOW) PROJECT=$(CURDIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=4 \
	    RUN_SCRIPT=$(CURDIR)/scripts/placed_functional_slack.tcl run
