# Compact derivative, revision B: views and own checks

.PHONY: compact-eco-views checks-compact-eco targets-check-compact-eco checks-all-compact-eco

# The hand-off views, the spare list with the used spares marked, the list
# of changed masks and the layout picture with the change marked
compact-eco-views: $(COMPACT_ECO_STAMP) $(COMPACT_ECO_VIEWS)/stonewall_epe.lef

$(COMPACT_ECO_VIEWS)/stonewall_epe.lef: $(COMPACT_ECO_RESULTS)/6_final.gds flow/views.tcl flow/compact/spare_list.tcl \
        scripts/spare_marks.py scripts/mask_diff.py flow/compact_eco/change_picture.tcl
	$(call write_views,$(COMPACT_ECO_VIEWS),$(COMPACT_ECO_RESULTS))
	FINAL_DB=$(COMPACT_ECO_RESULTS)/6_final.odb SPARE_LIST=$(COMPACT_ECO_VIEWS)/spares_all.txt \
	    $(LAYOUT_EXE) -exit -no_init flow/compact/spare_list.tcl
	$(PYTHON) scripts/spare_marks.py $(COMPACT_ECO_VIEWS)/spares_all.txt $(COMPACT_ECO_REPORT) \
	    > $(COMPACT_ECO_VIEWS)/stonewall_epe_spares.txt
	rm $(COMPACT_ECO_VIEWS)/spares_all.txt
	$(PYTHON_EXE) scripts/mask_diff.py $(COMPACT_RESULTS)/6_final.gds $(COMPACT_ECO_RESULTS)/6_final.gds \
	    --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --allowed M1 M2 M3 M4 M5 V1 V2 V3 V4 \
	    --out $(COMPACT_ECO_VIEWS)/stonewall_epe_masks.txt
	mkdir -p $(COMPACT_ECO_FLOW)/pictures
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(COMPACT_ECO_RESULTS)/6_final.def SPARE_PATCH=$(COMPACT_ECO_PATCH) \
	    PICTURE=$(COMPACT_ECO_FLOW)/pictures/change_full.png $(OPENROAD) -gui -no_init flow/compact_eco/change_picture.tcl
	$(IMAGE_SCALE) $(COMPACT_ECO_FLOW)/pictures/change_full.png -resize 800x doc/images/change_compact_eco.png

# reset X on the patched RTL and its synthesis, scan shift through every
# chain of the change's layout
checks-compact-eco: $(COMPACT_ECO_RESULTS)/6_final.gds compact-eco-synth
	XCHECK_SIM="$(XCHECK_SIM)" scripts/xcheck --netlist $(COMPACT_ECO_SYNTH)/stonewall_epe.v --rtl "$(COMPACT_ECO_FILES)" \
	    --build build/checks/xcheck_compact_eco
	SCAN_NETLIST_TOOL="$(SCAN_NETLIST_TOOL)" SCAN_SIM="$(SCAN_SIM)" \
	    scripts/scan_shift --def $(COMPACT_ECO_RESULTS)/6_final.def --build build/checks/scan_compact_eco

# The targets in the derivative's outline: the cells and the die are the
# derivative's, so its synthesized netlist gives the start
targets-check-compact-eco: $(COMPACT_ECO_VIEWS)/stonewall_epe.lef
	FINAL_DEF=$(COMPACT_ECO_RESULTS)/6_final.def SYNTH_NETLIST=$(COMPACT_SYNTH)/stonewall_epe.v SPEF_DIR=$(COMPACT_ECO_VIEWS) \
	    REFERENCE_DEF=$(COMPACT_RESULTS)/6_final.def PIN_TABLE=$(COMPACT_PIN_TABLE) \
	    $(OPENROAD) -exit -no_init scripts/measure_targets.tcl

checks-all-compact-eco: checks-compact-eco targets-check-compact-eco compact-eco-patch-test def-compare-test mask-diff-test

.PHONY: mask-diff-test
mask-diff-test:
	PYTHON_EXE=$(PYTHON_EXE) MASK_DIFF_TEST_DIR=build/tests/mask_diff sh tests/mask_diff/run.sh
