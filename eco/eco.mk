# ECO of release 2.0 (release 2.1): the patched copy, the metal-only ECO
# stage on release 2.0's final database, and the ECO's sign-off

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCH := eco/bc_reset_rtl.patch
ECO_TEST_PATCH := eco/bc_stopped_test.patch
ECO_PATCHES := $(ECO_RTL_PATCH) $(ECO_TEST_PATCH)
ECO_CONFIG := signoff/rtmr_eco2.toml
ECO_MAP := eco/spare_map.txt
RELEASE_SUMS := runs/release-2.0.md5
RELEASE_CHECKED := $(ECO_DIR)/release-2.0.checked
ECO_SYNTH := $(ECO_DIR)/synth/rtmr.v
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/rtmr.def
ECO_RECORD := $(ECO_DIR)/spare_record.txt
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))
include tools/eco.mk

.PHONY: eco-source release-check eco eco-signoff eco-unit eco-netlist-test eco-ci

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

# Release 2.0 as rebuilt, against the sums of its clean rebuild
release-check: $(RELEASE_CHECKED)

$(RELEASE_CHECKED): $(SYNTH_NETLIST) $(FINAL_DEF) $(RELEASE_SUMS)
	mkdir -p $(@D)
	md5sum -c $(RELEASE_SUMS)
	touch $@

# Synthesis of the patched copy with the release's settings. The FEC block,
# which the patch leaves unchanged, is read as release 2.0's netlist of it
# and held as it is: any change of the sources draws every cell anew, and
# between two mappings of the Chien search the equivalence check leaves 16
# evaluator registers undecided, the ones that the rtl check leaves to random
# runs on every release. The block's cells then stand as in the start layout
ECO_KEPT_MODULE := rtmr_fec
ECO_KEPT_INSTANCE := u_fec
ECO_KEPT_NETLIST := $(ECO_DIR)/synth/$(ECO_KEPT_MODULE)_block.v
ECO_SYNTH_FILES = $(filter-out $(ECO_SRC)/rtl/$(ECO_KEPT_MODULE).sv,$(ECO_RTL_FILES)) $(ECO_KEPT_NETLIST)

$(SYNTH_DIR)/blocks.v: $(SYNTH_NETLIST)
	test -f $@

$(ECO_KEPT_NETLIST): $(SYNTH_DIR)/blocks.v eco/block_netlist.py
	mkdir -p $(@D)
	python3 eco/block_netlist.py $< $(ECO_KEPT_MODULE) --parameter P=$(DECODE_PARALLELISM) -o $@

$(ECO_SYNTH): private SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_SYNTH): private SYNTH_NETLIST = $(ECO_SYNTH)
$(ECO_SYNTH): private RTL_FILES = $(ECO_SYNTH_FILES)
$(ECO_SYNTH): $(ECO_DESIGN) $(ECO_KEPT_NETLIST) $(FLOW_SDC) tools/synth.tcl
	export SYNTH_KEEP_INSTANCES=$(ECO_KEPT_INSTANCE); $(SYNTHESIZE)

# The metal-only stage on release 2.0's final database and the flow's final
# report and GDS on its result
include eco/metal_eco.mk

eco: $(ECO_FINAL_DEF)

# The ECO's sign-off in all four modes, and the project's scripts on its
# layout, each in folders of the ECO's own. check-final holds the used
# spares to the stage's record and every other spare to release 2.0's rules
ECO_SIGNOFF_OUT := $(BUILD)/signoff/rtmr_eco2

eco-signoff: $(ECO_FINAL_DEF) $(ECO_SYNTH)
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) -k check-final FINAL_DIR=$(ECO_FINAL_DIR) SPARE_RECORD=$(abspath $(ECO_RECORD)) \
	  SPARE_BASE_DEF=$(abspath $(FINAL_DEF)) -o $(ECO_FINAL_DEF) || status=1; \
	$(MAKE) -k netsim NETLIST=$(ECO_FINAL_DIR)/rtmr.v NETSIM_DIR=$(ECO_DIR)/netsim || status=1; \
	$(MAKE) -k owncheck OWNCHECK_DEF=$(ECO_FINAL_DEF) OWNCHECK_NETLIST=$(ECO_FINAL_DIR)/rtmr.v \
	  OWNCHECK_DIR=$(ECO_DIR)/owncheck -o $(ECO_FINAL_DEF) || status=1; \
	$(MAKE) eco-netlist-test || status=1; \
	exit $$status

# The stopped-clock bc reset test on the patched RTL, where it must pass,
# and on release 2.0's RTL, where it must fail in every handshake of both
# clocks
ECO_TEST_SEEDS ?= 1 2
ECO_NETLIST_SEED ?= 1
ECO_TEST := tests/unit/run_bc_stopped.sh
ECO_TEST_CASES := configuration:core_clk configuration:tx_clk snapshot:core_clk snapshot:tx_clk status:core_clk status:tx_clk
ECO_TEST_ONLY := $(ECO_DIR)/src-2.0

eco-unit: $(ECO_DESIGN)
	cd $(ECO_SRC) && for seed in $(ECO_TEST_SEEDS); do \
	  UNIT_BUILD=$(abspath $(ECO_DIR))/unit $(ECO_TEST) $$seed || exit 1; \
	done
	rm -rf $(ECO_TEST_ONLY)
	mkdir -p $(ECO_TEST_ONLY)
	cp -r rtl tb tests design.json $(ECO_TEST_ONLY)
	cd $(ECO_TEST_ONLY) && UNIT_BUILD=$(abspath $(ECO_DIR))/unit-2.0 $(ECO_TEST) 1 \
	  > $(abspath $(ECO_DIR))/unit-2.0.log 2>&1; \
	  $(CURDIR)/eco/expect_failure.sh $$? $(abspath $(ECO_DIR))/unit-2.0.log "release 2.0's RTL" $(ECO_TEST_CASES)

# The same test and the STATUS core-reset test on the ECO's final netlist,
# and the new test on release 2.0's final netlist, where it must fail
eco-netlist-test: $(ECO_DESIGN) $(ECO_FINAL_DEF) $(RELEASE_CHECKED)
	cd $(ECO_SRC) && NETLIST=$(abspath $(ECO_FINAL_DIR))/rtmr.v UNIT_BUILD=$(abspath $(ECO_DIR))/netlist-eco \
	  NETLIST_SIMULATOR='$(SIMULATE_NETLIST)' $(ECO_TEST) $(ECO_NETLIST_SEED)
	cd $(ECO_SRC) && NETLIST=$(abspath $(FINAL_DIR))/rtmr.v UNIT_BUILD=$(abspath $(ECO_DIR))/netlist-2.0 \
	  NETLIST_SIMULATOR='$(SIMULATE_NETLIST)' $(ECO_TEST) $(ECO_NETLIST_SEED) \
	  > $(abspath $(ECO_DIR))/netlist-2.0.log 2>&1; \
	  $(CURDIR)/eco/expect_failure.sh $$? $(abspath $(ECO_DIR))/netlist-2.0.log "release 2.0's final netlist" $(ECO_TEST_CASES)

# Hand-off views of the ECO's layout beside release 2.0's, and the ECO's
# abstract held to release 1.0's pins and taps as release 2.0's is. The views
# are made afresh each time, since the layout is given to the inner make as
# old, so that its rules for release 2.0's layout leave it alone
ifndef ECO_VIEWS
views: eco-views
endif

.PHONY: eco-views
eco-views: $(ECO_FINAL_DEF) $(VIEWS_DIR)/rtmr.lef
	rm -rf $(ECO_FINAL_DIR)/views $(ECO_DIR)/views
	$(MAKE) views ECO_VIEWS=1 FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_FINAL_DIR)/views VIEWS_WORK=$(ECO_DIR)/views \
	  VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT) -o $(ECO_FINAL_DEF)
	python3 eco/compare_abstract.py $(VIEWS_DIR)/rtmr.lef $(ECO_FINAL_DIR)/views/rtmr.lef

# What CI runs of the ECO: the patched copy's design and bench in sign-off,
# its unit tests with the new one, and the new test on release 2.0's RTL
eco-ci: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco-ci
	cd $(ECO_SRC) && python3 tests/unit/run_all.py --build $(abspath $(ECO_DIR))/unit-all --jobs $(UNIT_JOBS)
	$(MAKE) eco-unit
