# Speed grade at 1.2 GHz: build targets

include flow/grade_1200/period.mk
GRADE_1200_BUILD  := build/flow_1200
GRADE_1200_RESULTS := $(GRADE_1200_BUILD)/results/asap7/stonewall_epe/base
GRADE_1200_VIEWS  := build/views/speed_1200

# Each target runs the revision A flow's target of the same stage with the
# speed grade's period, settings and folders.
GRADE_1200 = $(MAKE) --no-print-directory CORE_CLK_PERIOD=$(GRADE_1200_PERIOD) \
             FLOW_BUILD=$(GRADE_1200_BUILD) SYNTH_BUILD=build/synth_1200 \
             FLOW_CONFIG=flow/grade_1200/config.mk VIEWS=$(GRADE_1200_VIEWS) \
             PLACE_PICTURE=doc/images/placed_1200.png ROUTED_PICTURE=doc/images/routed_1200.png \
             GRADE_SYNTH=flow/grade_1200/period.mk \
             GRADE_FLOOR="flow/grade_1200/period.mk flow/grade_1200/config.mk flow/grade_1200/pins.tcl flow/grade_1200/pin_places.tcl" \
             GRADE_PLACE=flow/grade_1200/place.mk GRADE_CTS=flow/grade_1200/cts.mk \
             GRADE_GRT=flow/grade_1200/route.mk

# Regenerate the pin places after a change to revision A's pins.
grade-1200-pins: $(RESULTS)/6_final.gds
	$(PYTHON) scripts/pin_places.py $(RESULTS)/6_final.def --out flow/grade_1200/pin_places.tcl

.PHONY: grade-1200-pins grade-1200-synth targets-check-1200 grade-1200-place grade-1200-cts grade-1200-global-route grade-1200 grade-1200-views

grade-1200-synth:
	$(GRADE_1200) synth

grade-1200-place:
	$(GRADE_1200) place

grade-1200-cts:
	$(GRADE_1200) cts

grade-1200-global-route:
	$(GRADE_1200) global-route

grade-1200:
	$(GRADE_1200) final

grade-1200-views:
	$(GRADE_1200) views routed-picture

# The targets of revision A, and revision A's outline, pins and top straps,
# measured on the speed grade
targets-check-1200: $(RESULTS)/6_final.gds
	$(GRADE_1200) targets-check TARGETS_REFERENCE=$(abspath $(RESULTS)/6_final.def)
