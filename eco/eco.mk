# ECO of release 1.0: the patched copy, the ECO stage on release 1.0's final
# database, and the ECO's sign-off

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/status_reset_test.patch eco/status_reset_rtl.patch
ECO_CONFIG := signoff/rtmr_eco1.toml
RELEASE_SUMS := runs/release-1.0.md5
RELEASE_CHECKED := $(ECO_DIR)/release-1.0.checked
ECO_SYNTH := $(ECO_DIR)/synth/rtmr.v
ECO_CONES := $(ECO_DIR)/cones.tcl
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/rtmr.def
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))
include tools/eco.mk

# Settings of the ECO stage: cells that stay out of the scan chains, the
# clock and scan-enable nets that new flops may join, and the fill taken
# out around each new cell to make room
ECO_SETTINGS = \
  ECO_PREFIX=eco1 \
  ECO_UNSCANNED="*/stage1* u_regs/status_core_caught*" \
  ECO_CLOCK_LEAVES="clknet_leaf_*_bc_clk" \
  ECO_SCAN_ENABLE="scan_en_net_*" \
  ECO_FILL_WINDOW=30 \
  ECO_HOLD_WIRES=1 \
  ECO_ACCESS_MARGIN=0 \
  ECO_ACCESS_LAYERS="Metal1 Metal2"

.PHONY: eco-source release-check eco eco-signoff eco-unit eco-ci

# The patched copy of the sources, with a design file that names its files
# for sign-off. The copy keeps its own design file, from which its tests run
ECO_DESIGN := $(ECO_DIR)/design.json

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) design.json eco/design_copy.py $(RTL_FILES) tb/*.sv tests/unit/* model/*.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model design.json $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.part
	mv $@.part $@

# Release 1.0 as rebuilt, against the sums of its release run
release-check: $(RELEASE_CHECKED)

$(RELEASE_CHECKED): $(SYNTH_NETLIST) $(FINAL_DEF) $(RELEASE_SUMS)
	mkdir -p $(@D)
	md5sum -c $(RELEASE_SUMS)
	touch $@

# Synthesis of the patched copy with the release's settings
$(ECO_SYNTH): SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_SYNTH): SYNTH_NETLIST = $(ECO_SYNTH)
$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_DESIGN) $(FLOW_SDC) tools/synth.tcl
	$(SYNTHESIZE)

# The changed registers' fan-in cones, taken from the patched netlist
$(ECO_CONES): $(ECO_SYNTH) $(RELEASE_CHECKED) eco/cones.py
	python3 eco/cones.py --new $(ECO_SYNTH) --start $(FINAL_DIR)/rtmr.v \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_VIEWS)/lef/$(SRAM_CELL).lef --tcl $@

# The ECO stage on release 1.0's final database, saved as a database of its
# own, then the flow's final report and GDS
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_CONES) $(RELEASE_CHECKED) eco/eco_stage.tcl
	mkdir -p $(@D) $(ECO_DIR)
	$(ECO_STAGE) > $(ECO_DIR)/eco_stage.log 2>&1 || (tail -30 $(ECO_DIR)/eco_stage.log; false)
	grep -e '^eco:' -e '^FAIL' $(ECO_DIR)/eco_stage.log
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FINISH)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/rtmr.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/rtmr.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL_DIR)/rtmr.sdc
	cp $(ECO_RESULTS)/6_final.def $@

eco: $(ECO_FINAL_DEF)

# The ECO's sign-off in all four modes, and the project's scripts on its
# layout, each in folders of the ECO's own
ECO_SIGNOFF_OUT := $(BUILD)/signoff/rtmr_eco1

eco-signoff: $(ECO_FINAL_DEF)
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) -k check-final FINAL_DIR=$(ECO_FINAL_DIR) -o $(ECO_FINAL_DEF) || status=1; \
	$(MAKE) -k netsim NETLIST=$(ECO_FINAL_DIR)/rtmr.v NETSIM_DIR=$(ECO_DIR)/netsim || status=1; \
	$(MAKE) -k owncheck OWNCHECK_DEF=$(ECO_FINAL_DEF) OWNCHECK_NETLIST=$(ECO_FINAL_DIR)/rtmr.v \
	  OWNCHECK_DIR=$(ECO_DIR)/owncheck -o $(ECO_FINAL_DEF) || status=1; \
	$(MAKE) eco-netlist-test || status=1; \
	exit $$status

# The STATUS core-reset test on the patched RTL and on release 1.0's RTL, and
# on the ECO's and release 1.0's final netlists: it must pass on the ECO and
# fail on release 1.0 by a stale read
ECO_TEST_SEEDS ?= 1 2 3 4
ECO_NETLIST_SEED ?= 1

ECO_TEST_ONLY := $(ECO_DIR)/src-1.0

eco-unit: $(ECO_DESIGN)
	cd $(ECO_SRC) && for seed in $(ECO_TEST_SEEDS); do \
	  UNIT_BUILD=$(abspath $(ECO_DIR))/unit tests/unit/run_status_reset.sh $$seed || exit 1; \
	done
	rm -rf $(ECO_TEST_ONLY)
	mkdir -p $(ECO_TEST_ONLY)
	cp -r rtl tb tests design.json $(ECO_TEST_ONLY)
	patch -p1 -s -d $(ECO_TEST_ONLY) < eco/status_reset_test.patch
	cd $(ECO_TEST_ONLY) && UNIT_BUILD=$(abspath $(ECO_DIR))/unit-1.0 tests/unit/run_status_reset.sh 1 \
	  > $(abspath $(ECO_DIR))/unit-1.0.log 2>&1; \
	  status=$$?; grep '^FAIL' $(abspath $(ECO_DIR))/unit-1.0.log | tail -2; \
	  if [ $$status -ne 0 ] && grep -q "not held since the fall" $(abspath $(ECO_DIR))/unit-1.0.log; then \
	    echo "release 1.0's RTL fails the STATUS core-reset test with stale reads, as it must"; \
	  else echo "FAIL: release 1.0's RTL does not fail the STATUS core-reset test by a stale read"; exit 1; fi

eco-netlist-test: $(ECO_DESIGN) $(ECO_FINAL_DEF) $(RELEASE_CHECKED)
	cd $(ECO_SRC) && NETLIST=$(abspath $(ECO_FINAL_DIR))/rtmr.v UNIT_BUILD=$(abspath $(ECO_DIR))/netlist-eco \
	  NETLIST_SIMULATOR='$(SIMULATE_NETLIST)' tests/unit/run_status_reset.sh $(ECO_NETLIST_SEED)
	cd $(ECO_SRC) && NETLIST=$(abspath $(FINAL_DIR))/rtmr.v UNIT_BUILD=$(abspath $(ECO_DIR))/netlist-1.0 \
	  NETLIST_SIMULATOR='$(SIMULATE_NETLIST)' tests/unit/run_status_reset.sh $(ECO_NETLIST_SEED) \
	  > $(abspath $(ECO_DIR))/netlist-1.0.log 2>&1; \
	  status=$$?; tail -3 $(abspath $(ECO_DIR))/netlist-1.0.log; \
	  if [ $$status -ne 0 ] && grep -q "not held since the fall" $(abspath $(ECO_DIR))/netlist-1.0.log; then \
	    echo "release 1.0's final netlist fails the STATUS core-reset test with stale reads, as it must"; \
	  else echo "FAIL: release 1.0's final netlist does not fail the STATUS core-reset test by a stale read"; exit 1; fi

# Hand-off views of the ECO's layout beside release 1.0's, and the ECO's
# abstract held to release 1.0's pins and taps
ifndef ECO_VIEWS
views: eco-views
endif

.PHONY: eco-views
eco-views: $(ECO_FINAL_DEF) $(VIEWS_DIR)/rtmr.lef
	$(MAKE) views ECO_VIEWS=1 FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_WORK=$(ECO_DIR)/views \
	  VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT) -o $(ECO_FINAL_DEF)
	python3 eco/compare_abstract.py $(VIEWS_DIR)/rtmr.lef $(ECO_FINAL_DIR)/views/rtmr.lef

# What CI runs of the ECO: the patched copy's design and bench in sign-off,
# and the new test on it
eco-ci: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco-ci
	$(MAKE) eco-unit
