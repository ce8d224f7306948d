# Compact derivative, revision B: the change routed with every other wire held

# The patched DEF and its list of touched nets come from the change's own
# step; any other pair can stand in on make's command line.
HELD_START_DB ?= $(COMPACT_RESULTS)/6_final.odb
HELD_START    ?= $(HELD_DIR)/start.def
HELD_PATCHED  ?= $(COMPACT_ECO_RESULTS)/6_patched.def
HELD_TOUCHED  ?= $(COMPACT_ECO_RESULTS)/touched_nets.txt
HELD_DIR      ?= $(BUILD)/compact_eco/held
HELD_TOP      ?= M5
HELD_THREADS  ?= 8

# Every anchor that the router refuses costs a route. The branch of net223
# by the register block refused four in turn before input223/Y took it,
# and closed on the seventh route, so six were too few.
HELD_ATTEMPTS ?= 10

# Anchors that the held route must not take. The branch of _045219_ to
# guard_hold_n anchored on its driver's output, and the router set the
# branch's V1 diagonally beside the held V1 on that pin: corner to corner
# 20 nm, where the rule deck's V1.S.3 wants 30 nm for vias without an M2
# end cap. The router's rules have no such corner rule, and it reads a
# branch against its own net as no violation, so the layout check saw it
# only at sign-off.
HELD_REFUSED_ANCHORS ?= _079267_/Y

# Nets that lose pins are trimmed (all) or, with high, only those with
# wiring above HELD_TOP, the others being routed whole. With all, a net
# with no wiring above HELD_TOP is routed whole too where trimming would
# end its metal inside its old wire. Where trimming reaches wiring above
# HELD_TOP, that wiring stays as a stub and a new pin of the net is
# branched to its cut point (branch), or the run stops (stop).
HELD_TRIM       ?= all
HELD_HIGH_STUBS ?= branch

HELD_LEF_DIR   = $(FLOW_HOME)/platforms/asap7/lef
HELD_TECH_LEF  = $(HELD_LEF_DIR)/asap7_tech_1x_201209.lef
HELD_LEFS      = $(foreach vt,R L SL,$(HELD_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(HELD_LEF_DIR)/$(macro).lef)
HELD_LEF_ARGS  = --tech-lef $(HELD_TECH_LEF) $(foreach lef,$(HELD_LEFS),--lef $(lef))
HELD_ENV       = ECO_TECH_LEF=$(HELD_TECH_LEF) ECO_LEFS="$(HELD_LEFS)" ECO_THREADS=$(HELD_THREADS) \
                 ECO_ROUTE_ATTEMPTS=$(HELD_ATTEMPTS) ECO_REFUSED_ANCHORS="$(HELD_REFUSED_ANCHORS)" ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=$(HELD_TOP)

.PHONY: compact-eco-held def-compare-test

compact-eco-held: $(HELD_DIR)/compare.log

# The start as its database holds it. The flow's final DEF leaves out the
# monitor corner's obstructions on M1 to M4, which the patched DEF keeps.
$(HELD_DIR)/start.def: $(HELD_PATCHED) $(HELD_START_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $(HELD_START_DB) $@.new > $(HELD_DIR)/write_start.tcl
	$(LAYOUT_EXE) -threads $(HELD_THREADS) -exit $(HELD_DIR)/write_start.tcl
	mv $@.new $@

# cut from the nets that lose pins the wiring that served only those pins
$(HELD_DIR)/trimmed.def: $(HELD_PATCHED) $(HELD_TOUCHED) scripts/def_splice.py
	@mkdir -p $(@D)
	rm -f $@ $(HELD_DIR)/trimmed.txt $(HELD_DIR)/stubs.txt
	set -o pipefail; $(PYTHON) scripts/def_splice.py trim --patched $(HELD_PATCHED) --touched $(HELD_TOUCHED) \
	    $(HELD_LEF_ARGS) --held-above $(HELD_TOP) --mode $(HELD_TRIM) --high-stubs $(HELD_HIGH_STUBS) \
	    --out $@.new --report $(HELD_DIR)/trimmed.txt --stubs $(HELD_DIR)/stubs.txt 2>&1 | tee $(HELD_DIR)/trim.log
	mv $@.new $@

# route the touched nets alone, on M2 to the top layer
$(HELD_DIR)/routed.def: $(HELD_DIR)/trimmed.def $(HELD_TOUCHED) flow/compact_eco/route_held.tcl
	rm -f $@
	set -o pipefail; $(HELD_ENV) ECO_DEF=$< ECO_TOUCHED=$(HELD_TOUCHED) ECO_TRIMMED=$(HELD_DIR)/trimmed.txt \
	    ECO_STUBS=$(HELD_DIR)/stubs.txt ECO_OUT=$(HELD_DIR) $(LAYOUT_EXE) -exit flow/compact_eco/route_held.tcl 2>&1 \
	    | tee $(HELD_DIR)/route_held.log

# their wiring into the trimmed DEF
$(HELD_DIR)/spliced.def: $(HELD_DIR)/routed.def scripts/def_splice.py
	$(PYTHON) scripts/def_splice.py splice --patched $(HELD_DIR)/trimmed.def --routed $< --touched $(HELD_TOUCHED) \
	    --trimmed $(HELD_DIR)/trimmed.txt --branches $(HELD_DIR)/branches.txt --out $@.new --wiring $(HELD_DIR)/wiring.def
	mv $@.new $@

# opens of the touched nets and the router's rule check on the spliced layout
$(HELD_DIR)/check.log: $(HELD_DIR)/spliced.def flow/compact_eco/check_spliced.tcl $(WIRING_FAULTS_TCL)
	set -o pipefail; $(HELD_ENV) ECO_SPLICED=$< ECO_TOUCHED=$(HELD_TOUCHED) ECO_OUT=$(HELD_DIR) \
	    WIRING_FAULTS_TCL=$(WIRING_FAULTS_TCL) $(LAYOUT_EXE) -exit flow/compact_eco/check_spliced.tcl 2>&1 | tee $@.new
	mv $@.new $@

# everything but the touched nets' low wiring as in the start
$(HELD_DIR)/compare.log: $(HELD_START) $(HELD_DIR)/spliced.def $(HELD_DIR)/check.log scripts/def_compare.py
	set -o pipefail; $(PYTHON) scripts/def_compare.py $(HELD_START) $(HELD_DIR)/spliced.def $(HELD_LEF_ARGS) \
	    --held-above $(HELD_TOP) --touched $(HELD_TOUCHED) --trimmed $(HELD_DIR)/trimmed.txt \
	    --net-report $(HELD_DIR)/net_metal.txt | tee $@.new
	mv $@.new $@

def-compare-test:
	TEST_DIR=$(BUILD)/checks/def_compare_bad sh tests/def_compare/bad_input.sh
