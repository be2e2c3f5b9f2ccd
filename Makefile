# Link retimer build

SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/rtmr.toml
SIGNOFF_CONFIG_G156 := signoff/rtmr_g156.toml
THREADS ?= 8

# Grade of the layout and of the project's checks: the period of core_clk and
# tx_clk in ns. The layout is built for 10 Gb/s and signed off at both grades
export LINK_PERIOD ?= 6.4

.PHONY: all ci refmodel-test cases cases-check bench signoff-function signoff-early check-floorplan-fault \
        synth floorplan place check-floorplan place-picture place-timing place-classes cts-classes layout-picture \
        cts global-route route final check-final check-final-fault wide-metal-space \
        wide-metal-space-fault route-picture clean

all: place

# Reference model and vectors
refmodel-test:
	python3 model/selftest.py

cases:
	python3 model/gen_cases.py tests/cases

cases-check:
	python3 model/gen_cases.py --check tests/cases

# The test command: everything that CI runs on a clean clone
ci: cases-check refmodel-test
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci
	signoff run $(SIGNOFF_CONFIG_G156) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_g156
	$(MAKE) unit
	$(MAKE) pin-table-check place check-floorplan check-floorplan-fault equiv signoff-early

# Bench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench
	signoff run $(SIGNOFF_CONFIG_G156) --only lock,design,bench --out $(BUILD)/signoff/bench_g156

# Unit testbenches in Verilator, or in the four-state simulator
UNIT_JOBS ?= 4
UNIT_DIR ?= $(BUILD)/unit
.PHONY: unit unit-4state

unit:
	@python3 tests/unit/run_all.py --build $(UNIT_DIR) --jobs $(UNIT_JOBS)

unit-4state:
	@python3 tests/unit/run_all.py --build $(UNIT_DIR) --jobs $(UNIT_JOBS) --simulator '$(SIMULATE_UNIT)'

# Sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# Layout through placement
FLOW_DIR ?= $(BUILD)/flow
FLOW_THREADS ?= $(THREADS)
DECODE_PARALLELISM ?= 2
FLOW_SDC ?= constraints/rtmr.sdc
RTL_PACKAGES := rtl/rtmr_pkg.sv rtl/rtmr_gf_pkg.sv
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
include tools/tools.mk
CELL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

FLOOR_DB := $(LAYOUT_RESULTS)/2_floorplan.odb
PLACE_DB := $(LAYOUT_RESULTS)/3_place.odb
PLACE_DEF := $(LAYOUT_RESULTS)/3_place.def

synth: $(SYNTH_NETLIST)
floorplan: $(FLOOR_DB)
place: $(PLACE_DEF)

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	$(SYNTHESIZE)

# Cells and area by unit: a second synthesis that keeps every module, in a
# folder of its own, and a count of its cells, flops and area by instance
# path. The layout never reads it
UNITS_DIR ?= $(FLOW_DIR)/synth_units
.PHONY: synth-units

synth-units: SYNTH_DIR = $(UNITS_DIR)
synth-units:
	export SYNTH_COUNT_UNITS=1; $(SYNTHESIZE)
	python3 scripts/area_by_unit.py $(UNITS_DIR)/rtmr.v $(CELL_LIBERTY) > $(UNITS_DIR)/cells_by_unit.txt
	@cat $(UNITS_DIR)/cells_by_unit.txt

# Pin and tap table of the outline, spread from release 1.0's, and the check
# that the committed table is the one the generator writes
PIN_TABLE := flow/pins.txt
PIN_TABLE_INPUTS := scripts/pin_table.py flow/pins_release1.txt flow/config.mk flow/floorplan.tcl
.PHONY: pin-table pin-table-check

pin-table: $(PIN_TABLE_INPUTS)
	python3 scripts/pin_table.py --out $(PIN_TABLE)

pin-table-check: $(PIN_TABLE_INPUTS)
	python3 scripts/pin_table.py --out $(PIN_TABLE) --check

# Floorplan, scan swap and grid, from the netlist
$(FLOOR_DB): $(SYNTH_NETLIST) flow/config.mk flow/tracks.tcl flow/fastroute.tcl \
             flow/floorplan.tcl $(PIN_TABLE) flow/domain_fix.tcl flow/scan_swap.tcl flow/pdn.tcl \
             flow/grid_cuts.tcl
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan

# Global placement, scan stitching, repair and legal placement, from the floorplan
$(PLACE_DEF): $(FLOOR_DB) flow/post_global_place.tcl flow/sram_read_registers.tcl flow/spares.tcl flow/reset_trees.tcl flow/scan_stitch.tcl flow/domain_fix.tcl flow/post_resize.tcl flow/tie_cells.tcl
	$(LAYOUT) do-place
	ODB_FILE=$(PLACE_DB) DEF_FILE=$@ $(LAYOUT_TCL) $(FLOW_HOME)/scripts/write_def.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DEF)
	$(LAYOUT_VIEWS) FLOW_CONFIG=flow/config.mk LAYOUT_STAGE=placed LAYOUT_DEF=$(PLACE_DEF) $(LAYOUT_TCL) scripts/check_floorplan.tcl

# The floorplan check on a copy of the layout with one FEC spare moved to
# VDD, which it must fail by its supply items alone
CHECK_FAULT_DEF ?= $(PLACE_DEF)
check-floorplan-fault: $(CHECK_FAULT_DEF)
	$(LAYOUT_VIEWS) LAYOUT_DEF=$(CHECK_FAULT_DEF) FAULT_DEF=$(FLOW_DIR)/spare_fault.def $(LAYOUT_TCL) scripts/spare_fault.tcl
	$(LAYOUT_VIEWS) FLOW_CONFIG=flow/config.mk LAYOUT_STAGE=placed LAYOUT_DEF=$(FLOW_DIR)/spare_fault.def $(LAYOUT_TCL) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/spare_fault.log 2>&1; status=$$?; grep '^FAIL' $(FLOW_DIR)/spare_fault.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL spares:supply' $(FLOW_DIR)/spare_fault.log && \
	   ! grep '^FAIL' $(FLOW_DIR)/spare_fault.log | grep -v -q -e '^FAIL supplies:' -e '^FAIL spares:supply:'; then \
	  echo "the floorplan check fails the FEC spare on VDD, as it must"; \
	else echo "FAIL: the floorplan check does not fail the FEC spare on VDD by its supply items alone"; exit 1; fi

# Pictures of the placed design
place-picture: $(PLACE_DEF)
	$(LAYOUT_VIEWS) PICTURE_DEF=$(PLACE_DEF) PICTURE_FILE=$(FLOW_DIR)/place.png $(PICTURE_TCL) flow/picture.tcl

# Placed timing at the slow corner in every mode
MODES := fec bypass shift mbist
place-timing: $(PLACE_DEF)
	rm -f $(FLOW_DIR)/place_timing.txt
	for mode in $(MODES); do \
	  $(LAYOUT_VIEWS) MODE=$$mode REPORT_DEF=$(PLACE_DEF) REPORT_SDC=$(FLOW_SDC) \
	    REPORT_FILE=$(FLOW_DIR)/place_timing.txt $(LAYOUT_TCL) flow/report_modes.tcl > $(FLOW_DIR)/place_timing_$$mode.log || exit 1; \
	done
	cat $(FLOW_DIR)/place_timing.txt

# Placed timing by class of path at the slow corner in the functional
# modes, with the SRAM clock offset that the clock script lays modelled on
# the ideal clocks
PLACE_OFFSET ?= 0.4
place-classes: $(PLACE_DEF) flow/timing_classes.tcl
	for mode in fec mbist; do \
	  $(LAYOUT_VIEWS) MODE=$$mode REPORT_DEF=$(PLACE_DEF) REPORT_SDC=$(FLOW_SDC) REPORT_IDEAL_OFFSET=$(PLACE_OFFSET) \
	    REPORT_FILE=$(FLOW_DIR)/place_classes_$$mode.txt $(LAYOUT_TCL) flow/timing_classes.tcl \
	    > $(FLOW_DIR)/place_classes_$$mode.log || exit 1; \
	  cat $(FLOW_DIR)/place_classes_$$mode.txt; \
	done

# The same after the clock trees, on propagated clocks with wires estimated
# from the placement
CTS_DB := $(LAYOUT_RESULTS)/4_cts.odb
CTS_DEF = $(LAYOUT_RESULTS)/4_cts.def
cts-classes: $(CTS_DB) flow/timing_classes.tcl
	ODB_FILE=$(CTS_DB) DEF_FILE=$(CTS_DEF) $(LAYOUT_TCL) $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
	for mode in fec mbist; do \
	  $(LAYOUT_VIEWS) MODE=$$mode REPORT_DEF=$(CTS_DEF) REPORT_SDC=$(FLOW_SDC) REPORT_PROPAGATED=1 \
	    REPORT_FILE=$(FLOW_DIR)/cts_classes_$$mode.txt $(LAYOUT_TCL) flow/timing_classes.tcl \
	    > $(FLOW_DIR)/cts_classes_$$mode.log || exit 1; \
	  cat $(FLOW_DIR)/cts_classes_$$mode.txt; \
	done

# Clock trees and timing repair behind them, from the placement
GRT_DB := $(LAYOUT_RESULTS)/5_1_grt.odb
ROUTE_DB := $(LAYOUT_RESULTS)/5_route.odb
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/rtmr.def

cts: $(CTS_DB)
global-route: $(GRT_DB)
route: $(ROUTE_DB)
final: $(FINAL_DEF)

$(CTS_DB): $(PLACE_DEF) flow/pre_cts.tcl flow/scan_port_buffers.tcl flow/clock_gates.tcl flow/clock_trunk.tcl \
           flow/domain_legalize.tcl flow/post_cts.tcl flow/clock_drive.tcl flow/clock_fence.tcl flow/clock_balance.tcl flow/fence_corners.tcl flow/scan_mode.tcl \
           flow/sram_hold.tcl flow/sram_clock_offset.tcl tools/layout.mk
	$(LAYOUT) do-cts

# Global routing with repair and antenna diodes, where a run is judged
# before detailed routing
$(GRT_DB): $(CTS_DB) flow/pre_global_route.tcl flow/scan_mode.tcl flow/sram_hold.tcl \
           flow/physical_cells.tcl
	$(LAYOUT) do-5_1_grt

# Detailed routing and fill cells
$(ROUTE_DB): $(GRT_DB) flow/pre_detail_route.tcl flow/late_repair.tcl flow/fence_routes.tcl \
              flow/post_detail_route.tcl flow/fence_wires.tcl tools/routed_repair.tcl
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's final database and its DEF
ROUTED_DEF := $(LAYOUT_RESULTS)/6_final.def
$(ROUTED_DEF): $(ROUTE_DB)
	$(LAYOUT) do-finish

# Sign-off's wires of that layout at the slow corner, from the extraction
# that the hand-off views use
TIMING_ECO_DIR := $(FLOW_DIR)/timing_eco
TIMING_ECO_SPEF := $(TIMING_ECO_DIR)/rtmr_slow.spef
$(TIMING_ECO_SPEF): $(ROUTED_DEF) flow/views.tcl
	mkdir -p $(TIMING_ECO_DIR)
	$(LAYOUT_VIEWS) VIEW_STEP=wires VIEW_DEF=$(ROUTED_DEF) VIEW_DIR=$(TIMING_ECO_DIR) VIEW_WORK=$(TIMING_ECO_DIR) \
	  VIEW_CORNERS=slow VIEW_CAPACITANCE_slow=$(VIEWS_CAPACITANCE_slow) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(VIEWS_EXTRACT) flow/views.tcl > $(TIMING_ECO_DIR)/wires.log || (tail -20 $(TIMING_ECO_DIR)/wires.log; false)

# Setup repair of the routed layout on those wires at 6.4 ns, then the
# TopMetal2 tie straps moved to their final place, as a variant of the
# flow's results, with the flow's final report and GDS merge on it
TIMING_ECO_DEF := $(TIMING_ECO_RESULTS)/6_final.def
TIMING_ECO_MARGIN := 0.15
$(TIMING_ECO_DEF): $(TIMING_ECO_SPEF) flow/timing_eco.tcl flow/fastroute.tcl flow/fence_wires.tcl flow/physical_cells.tcl \
                   flow/tie_straps.tcl
	mkdir -p $(TIMING_ECO_RESULTS)
	LINK_PERIOD=6.4 ECO_START_DB=$(LAYOUT_RESULTS)/6_final.odb ECO_OUT_DB=$(TIMING_ECO_RESULTS)/6_1_fill.odb \
	  ECO_THREADS=$(FLOW_THREADS) ECO_LIBS="$(SLOW_LIBS)" ECO_SDC=$(FLOW_SDC) ECO_SPEF=$(TIMING_ECO_SPEF) \
	  ECO_SETUP_MARGIN=$(TIMING_ECO_MARGIN) ECO_FASTROUTE=flow/fastroute.tcl ECO_FENCE_WIRES=flow/fence_wires.tcl \
	  ECO_PHYSICAL_CELLS=flow/physical_cells.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  $(LAYOUT_TCL) -threads $(FLOW_THREADS) flow/timing_eco.tcl > $(TIMING_ECO_DIR)/eco.log \
	  || (tail -20 $(TIMING_ECO_DIR)/eco.log; false)
	grep '^timing eco' $(TIMING_ECO_DIR)/eco.log
	TIE_DB=$(TIMING_ECO_RESULTS)/6_1_fill.odb $(LAYOUT_TCL) flow/tie_straps.tcl > $(TIMING_ECO_DIR)/tie_straps.log \
	  || (tail -20 $(TIMING_ECO_DIR)/tie_straps.log; false)
	grep '^tie straps' $(TIMING_ECO_DIR)/tie_straps.log
	cp $(LAYOUT_RESULTS)/6_final.sdc $(TIMING_ECO_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(TIMING_ECO_RESULTS)/6_final.sdc
	$(LAYOUT) FLOW_VARIANT=$(TIMING_ECO_VARIANT) do-6_report do-gds

# The copies that sign-off reads: DEF, netlist and the GDS merged with the SRAM's
$(FINAL_DEF): $(TIMING_ECO_DEF)
	mkdir -p $(FINAL_DIR)
	cp $(TIMING_ECO_RESULTS)/6_final.gds $(FINAL_DIR)/rtmr.gds
	cp $(TIMING_ECO_RESULTS)/6_final.v $(FINAL_DIR)/rtmr.v
	cp $(TIMING_ECO_RESULTS)/6_final.sdc $(FINAL_DIR)/rtmr.sdc
	cp $(TIMING_ECO_DEF) $@

# Hand-off views of the final layout: the GDS, the abstract, a timing model
# and the extracted wires of each corner, the netlist with its UPF, the
# constraints of each mode standing alone, and sign-off's IR reports with
# the supply trace. Each corner's model is written in a session of its own,
# because with several corners loaded the fast model takes the slow
# clock-to-output. The models take the fec mode, which holds test_mode and
# scan_en low, so neither has an arc and nor has scan_out. VIEWS_SIGNOFF
# names the sign-off run whose IR reports are handed over
VIEWS_DIR := $(FINAL_DIR)/views
VIEWS_WORK := $(FLOW_DIR)/views
VIEWS_MODE ?= fec
VIEWS_CORNERS := slow typ fast
VIEWS_THREADS ?= 4
VIEWS_SIGNOFF ?= $(BUILD)/signoff/rtmr
VIEWS_LIMITS ?= signoff/rtmr.limits.toml
VIEWS_LIBS_slow = $(SLOW_LIBS)
VIEWS_LIBS_typ = $(TYP_LIBS)
VIEWS_LIBS_fast = $(FAST_LIBS)

# Wire capacitance of each corner against the extraction, as sign-off's
# corners take it
VIEWS_CAPACITANCE_slow := 1.12
VIEWS_CAPACITANCE_typ := 1
VIEWS_CAPACITANCE_fast := 0.88
VIEWS_CAPACITANCES = $(foreach corner,$(VIEWS_CORNERS),VIEW_CAPACITANCE_$(corner)=$(VIEWS_CAPACITANCE_$(corner)))

# The wires are extracted in OpenROAD, as sign-off extracts them. On release
# 2.0's layout the router's own extraction gave 3% more wire capacitance
# than sign-off's, and the model's run 0.2 ns less setup slack
VIEWS_EXTRACT = openroad -exit -no_splash -no_init -threads $(VIEWS_THREADS)

VIEWS_SDC := $(VIEWS_WORK)/views_timing.sdc
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/rtmr_%.spef)
VIEWS_LAYOUT = $(LAYOUT_TCL) -threads $(VIEWS_THREADS)
VIEWS_ENV = $(LAYOUT_VIEWS) VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) VIEW_DEF=$(FINAL_DEF) \
  VIEW_LIBS_slow="$(VIEWS_LIBS_slow)" VIEW_LIBS_typ="$(VIEWS_LIBS_typ)" VIEW_LIBS_fast="$(VIEWS_LIBS_fast)"
VIEWS_FILES := $(VIEWS_DIR)/rtmr.gds $(VIEWS_DIR)/rtmr.lef $(VIEWS_DIR)/rtmr.v $(VIEWS_DIR)/rtmr.upf \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/rtmr_%.lib) $(VIEWS_SPEF) \
  $(MODES:%=$(VIEWS_DIR)/rtmr_%.sdc) $(VIEWS_DIR)/ir/drop.txt $(VIEWS_DIR)/supply_trace.txt
VIEWS_CHECKS := $(MODES:%=$(VIEWS_WORK)/sdc_%.pass)

# The abstract's pins and taps, size included, are held to the pin table,
# from which the floorplan placed the pins and the grid the taps
.PHONY: views views-grade

# One set of views for each grade, since the models, the constraints and the
# IR reports take the period
views: $(FINAL_DEF)
	$(MAKE) views-grade LINK_PERIOD=6.4 VIEWS_DIR=$(FINAL_DIR)/views_156 VIEWS_WORK=$(FLOW_DIR)/views_156 \
	  VIEWS_SIGNOFF=$(BUILD)/signoff/rtmr_g156 VIEWS_LIMITS=signoff/rtmr_g156.limits.toml
	$(MAKE) views-grade LINK_PERIOD=7.2727 VIEWS_DIR=$(FINAL_DIR)/views_138 VIEWS_WORK=$(FLOW_DIR)/views_138 \
	  VIEWS_SIGNOFF=$(BUILD)/signoff/rtmr VIEWS_LIMITS=signoff/rtmr.limits.toml

views-grade: $(VIEWS_FILES) $(VIEWS_CHECKS)
	$(VIEWS_ENV) $(VIEWS_CAPACITANCES) VIEW_MODES="$(MODES)" VIEW_PIN_TABLE=$(PIN_TABLE) \
	  $(VIEWS_LAYOUT) flow/check_views.tcl | tee $(VIEWS_WORK)/check_views.log
	python3 scripts/abstract_pins.py compare $(PIN_TABLE) $(VIEWS_DIR)/rtmr.lef
	grep -q '^PASS views' $(VIEWS_WORK)/check_views.log
	ls -l --time-style=+%H:%M:%S $(VIEWS_DIR) $(VIEWS_DIR)/ir

$(VIEWS_DIR)/rtmr.gds: $(FINAL_DEF)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/rtmr.gds $@

$(VIEWS_DIR)/rtmr.lef: $(FINAL_DEF) flow/abstract.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEW_LEF=$@ $(VIEWS_LAYOUT) flow/abstract.tcl > $(VIEWS_WORK)/abstract.log \
	  || (tail -20 $(VIEWS_WORK)/abstract.log; false)
	grep '^Wrote' $(VIEWS_WORK)/abstract.log

$(VIEWS_DIR)/rtmr.v: $(FINAL_DEF)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/rtmr.v $@

$(VIEWS_DIR)/rtmr.upf: constraints/rtmr.upf
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The models' constraints leave out the input drivers, which the model
# would add to every arc from a clock port
$(VIEWS_SDC): constraints/rtmr.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# The wires of every corner from one extraction
$(VIEWS_SPEF) &: $(FINAL_DEF) flow/views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEW_STEP=wires VIEW_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_CAPACITANCES) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(VIEWS_EXTRACT) flow/views.tcl > $(VIEWS_WORK)/wires.log \
	  || (tail -20 $(VIEWS_WORK)/wires.log; false)
	grep '^Wrote' $(VIEWS_WORK)/wires.log

# A timing model of one corner
$(VIEWS_DIR)/rtmr_%.lib: $(VIEWS_DIR)/rtmr_%.spef $(VIEWS_SDC) flow/views.tcl
	$(VIEWS_ENV) VIEW_STEP=model VIEW_CORNER=$* VIEW_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEW_MODE=$(VIEWS_MODE) VIEW_SDC=$(VIEWS_SDC) \
	  $(VIEWS_LAYOUT) flow/views.tcl > $(VIEWS_WORK)/views_$*.log \
	  || (tail -20 $(VIEWS_WORK)/views_$*.log; false)
	grep -e '^Timing' -e '^Worst' -e '^Wrote' $(VIEWS_WORK)/views_$*.log

# Each mode's constraints written out from the source with the sign-off
# helper, then read back alone in a fresh session and compared with the
# source: every port delay, clock, case value and exception, and the slack
# at every endpoint
$(VIEWS_DIR)/rtmr_%.sdc: $(VIEWS_SPEF) constraints/rtmr.sdc flow/views_sdc.tcl flow/sdc_facts.tcl
	$(VIEWS_ENV) VIEW_MODE=$* VIEW_SOURCE_SDC=constraints/rtmr.sdc \
	  $(VIEWS_LAYOUT) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log \
	  || (tail -20 $(VIEWS_WORK)/sdc_$*.log; false)
	grep -e '^Recorded' -e '^Wrote' $(VIEWS_WORK)/sdc_$*.log

$(VIEWS_WORK)/sdc_%.pass: $(VIEWS_DIR)/rtmr_%.sdc flow/check_sdc.tcl flow/sdc_facts.tcl
	rm -f $@
	$(VIEWS_ENV) VIEW_MODE=$* VIEW_SDC=$< $(VIEWS_LAYOUT) flow/check_sdc.tcl > $(VIEWS_WORK)/check_sdc_$*.log \
	  || (grep -e FAULT -e FAIL $(VIEWS_WORK)/check_sdc_$*.log | head -20; false)
	grep -e '^Facts' -e '^Slack' -e '^PASS' $(VIEWS_WORK)/check_sdc_$*.log
	touch $@

# Sign-off's static IR drop of each rail, with the limit that it was held to,
# and sign-off's report, which names the layout that it judged
VIEWS_IR_RAILS := VDD VDD_FEC VSS
$(VIEWS_DIR)/ir/drop.txt: $(VIEWS_IR_RAILS:%=$(VIEWS_SIGNOFF)/ir/%.log) $(VIEWS_SIGNOFF)/report.json \
                          $(VIEWS_LIMITS)
	mkdir -p $(@D)
	cp $(VIEWS_SIGNOFF)/report.json $(@D)
	for rail in $(VIEWS_IR_RAILS); do \
	  cp $(VIEWS_SIGNOFF)/ir/$$rail.log $(VIEWS_SIGNOFF)/ir/$$rail.voltage.csv $(@D) || exit 1; \
	done
	limit=$$(sed -n 's/^ir_drop_pct *= *//p' $(VIEWS_LIMITS)); \
	window=$$(python3 -c "import json, sys; f = json.load(open(sys.argv[1]))['figures']; \
	  print(f\"{f['bench_sustained_from_ns']:.0f} to {f['bench_sustained_to_ns']:.0f} ns ({f['workload_ns']:.0f} ns)\")" \
	  $(@D)/report.json) || exit 1; \
	{ echo "Static IR drop of the final layout under sustained FEC-on traffic, with core_clk and tx_clk at"; \
	  echo "$(LINK_PERIOD) ns, from sign-off's ir check. Power is the workload's from the first data word on"; \
	  echo "tx_data to the last on rx_data, $$window of the run, at the typical corner."; \
	  echo "The specification allows 2% at 1.25 times that power, which is $$limit% at that power,"; \
	  echo "because static drop is linear in current."; \
	  echo; \
	  printf '%-8s %10s %12s %16s %9s %10s\n' rail "power mW" "current mA" "worst drop mV" "drop %" "limit %"; \
	  for rail in $(VIEWS_IR_RAILS); do \
	    awk -F': *' -v rail=$$rail -v limit=$$limit '/^Total power/ { power = $$2 * 1000 } \
	      /^Worstcase IR drop/ { drop = $$2 * 1000 } /^Percentage drop/ { percent = $$2 + 0 } \
	      END { printf "%-8s %10.1f %12.1f %16.2f %9.2f %10s\n", rail, power, power / 1.2, drop, percent, limit }' $(@D)/$$rail.log; \
	  done; } > $@
	cat $@

# The supply trace with its cut counts
$(VIEWS_DIR)/supply_trace.txt: $(FINAL_DEF) scripts/supply_trace.tcl
	mkdir -p $(VIEWS_DIR)
	$(MAKE) -s --no-print-directory supply-trace OWNCHECK_DEF=$(FINAL_DEF) -o $(FINAL_DEF) > $@.part
	mv $@.part $@
	tail -1 $@

# Standard-cell area by kind at each saved stage of a layout, against the
# synthesized netlist: what each stage adds and what it removes
AREA_STAGES = synthesis:base/1_synth floorplan:base/2_floorplan placement:base/3_place clock-tree:base/4_cts \
  global-route:base/5_1_grt routed:base/6_final final:$(TIMING_ECO_VARIANT)/6_final
.PHONY: area-breakdown

area-breakdown: $(FINAL_DEF)
	mkdir -p $(FLOW_DIR)/area
	for stage in $(AREA_STAGES); do \
	  STAGE_DB=$(LAYOUT_RESULTS)/../$${stage#*:}.odb CELL_FILE=$(FLOW_DIR)/area/$${stage%%:*}.cells \
	    $(LAYOUT_TCL) scripts/area_stages.tcl | grep 'cells written' || exit 1; \
	done
	python3 scripts/area_breakdown.py $(foreach stage,$(AREA_STAGES),$(firstword $(subst :, ,$(stage)))=$(FLOW_DIR)/area/$(firstword $(subst :, ,$(stage))).cells) \
	  | tee $(FLOW_DIR)/area_breakdown.txt

# Power of each grade by kind of cell, by unit and by rail, from the instance
# tables of sign-off's power step. The record is kept only if every table adds up.
# Cells whose names carry no unit take the unit of the registers they drive in
# POWER_NETLIST, which must be the netlist that sign-off read. Set it empty to
# count them under top and u_fec instead
POWER_REPORTS ?= rtmr_g156=$(BUILD)/signoff/rtmr_g156/power/instances.tsv \
  rtmr=$(BUILD)/signoff/rtmr/power/instances.tsv
POWER_NETLIST ?= $(FINAL_DIR)/rtmr.v
POWER_LIBERTY ?= $(TYP_LIBS)
POWER_BREAKDOWN ?= $(BUILD)/power_breakdown.txt
.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	rm -f $(POWER_BREAKDOWN) $(POWER_BREAKDOWN:.txt=.csv)
	set -o pipefail; python3 scripts/power_breakdown.py $(POWER_REPORTS) \
	  $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY)) \
	  --csv $(POWER_BREAKDOWN:.txt=.csv) | tee $(POWER_BREAKDOWN).part
	mv $(POWER_BREAKDOWN).part $(POWER_BREAKDOWN)

# The power breakdown on damaged copies of the first 2,000 lines of a table,
# each of which it must fail with its own message: a header it does not know,
# a line cut short, a negative total, a total that is not the sum of its
# parts, an instance listed twice, and a missing table. The last case reads
# the undamaged copy with the first three quarters of the netlist's lines.
# The undamaged copy must pass first, alone and with the whole netlist
POWER_FAULT_TABLE ?= $(lastword $(subst =, ,$(firstword $(POWER_REPORTS))))
POWER_FAULT_NETLIST ?= $(POWER_NETLIST)
POWER_FAULT_DIR ?= $(BUILD)/power_fault
.PHONY: power-breakdown-fault

define power_fault
	python3 scripts/power_breakdown.py fault=$(POWER_FAULT_DIR)/$(1).tsv $(3) > $(POWER_FAULT_DIR)/$(1).log 2>&1; \
	status=$$?; grep '^FAIL' $(POWER_FAULT_DIR)/$(1).log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL power breakdown: .*$(2)' $(POWER_FAULT_DIR)/$(1).log; then \
	  echo "the power breakdown fails the $(1) copy, as it must"; \
	else echo "FAIL: the power breakdown does not fail the $(1) copy with '$(2)'"; exit 1; fi
endef

power-breakdown-fault:
	mkdir -p $(POWER_FAULT_DIR)
	rm -f $(POWER_FAULT_DIR)/*.tsv $(POWER_FAULT_DIR)/*.log $(POWER_FAULT_DIR)/*.v
	head -n 2000 $(POWER_FAULT_TABLE) > $(POWER_FAULT_DIR)/intact.tsv
	[ $$(wc -l < $(POWER_FAULT_DIR)/intact.tsv) -eq 2000 ] || { echo "FAIL: $(POWER_FAULT_TABLE) is too short"; exit 1; }
	[ -s $(POWER_FAULT_NETLIST) ] || { echo "FAIL: no netlist at $(POWER_FAULT_NETLIST)"; exit 1; }
	python3 scripts/power_breakdown.py intact=$(POWER_FAULT_DIR)/intact.tsv > $(POWER_FAULT_DIR)/intact.log 2>&1 \
	  || { cat $(POWER_FAULT_DIR)/intact.log; echo "FAIL: the power breakdown fails the undamaged copy"; exit 1; }
	python3 scripts/power_breakdown.py intact=$(POWER_FAULT_DIR)/intact.tsv --netlist $(POWER_FAULT_NETLIST) \
	  --liberty $(POWER_LIBERTY) > $(POWER_FAULT_DIR)/intact_netlist.log 2>&1 \
	  || { cat $(POWER_FAULT_DIR)/intact_netlist.log; echo "FAIL: the power breakdown fails the undamaged copy with the netlist"; exit 1; }
	sed '1s/total_w$$/total_mw/' $(POWER_FAULT_DIR)/intact.tsv > $(POWER_FAULT_DIR)/header.tsv
	awk 'NR < 2000 { print } NR == 2000 { print substr($$0, 1, index($$0, "\t") + 4) }' \
	  $(POWER_FAULT_DIR)/intact.tsv > $(POWER_FAULT_DIR)/cut.tsv
	awk 'BEGIN { FS = OFS = "\t" } NR == 1000 { $$3 = -0.001; $$6 = sprintf("%.17g", $$3 + $$4 + $$5) } { print }' \
	  $(POWER_FAULT_DIR)/intact.tsv > $(POWER_FAULT_DIR)/negative.tsv
	awk 'BEGIN { FS = OFS = "\t" } NR == 1000 { $$6 = sprintf("%.17g", $$6 + 0.001) } { print }' \
	  $(POWER_FAULT_DIR)/intact.tsv > $(POWER_FAULT_DIR)/parts.tsv
	awk '{ print } NR == 1000 { print }' $(POWER_FAULT_DIR)/intact.tsv > $(POWER_FAULT_DIR)/twice.tsv
	cp $(POWER_FAULT_DIR)/intact.tsv $(POWER_FAULT_DIR)/netlist.tsv
	head -n $$(( $$(wc -l < $(POWER_FAULT_NETLIST)) * 3 / 4 )) $(POWER_FAULT_NETLIST) > $(POWER_FAULT_DIR)/netlist.v
	$(call power_fault,header,is not the sign-off instance table)
	$(call power_fault,cut,cannot parse)
	$(call power_fault,negative,has a negative total)
	$(call power_fault,parts,leakage power add up to)
	$(call power_fault,twice,is listed twice)
	$(call power_fault,missing,no instance table at)
	$(call power_fault,netlist,before endmodule,--netlist $(POWER_FAULT_DIR)/netlist.v --liberty $(POWER_LIBERTY))

# Floorplan, domain and scan targets on the final layout
check-final: $(FINAL_DEF)
	$(LAYOUT_VIEWS) FLOW_CONFIG=flow/config.mk LAYOUT_STAGE=final LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT_TCL) scripts/check_floorplan.tcl

# The same check on a copy of the final layout whose rows at the west edge of
# the core start 50 sites (24 um) further west, in the margin. The check takes
# the core from the rows, so it must fail the utilization below 46.5% and
# nothing else
CORE_FAULT_DEF := $(FLOW_DIR)/core_fault.def
CORE_FAULT_SITES := 50
check-final-fault: $(FINAL_DEF)
	awk -v sites=$(CORE_FAULT_SITES) \
	  'FNR == NR { if ($$1 == "ROW" && (west == "" || $$4 < west)) west = $$4; next } \
	   $$1 == "ROW" && $$4 == west && $$11 == "STEP" { $$4 -= sites * $$12; $$8 += sites; moved++ } { print } \
	   END { if (moved == 0) { print "no rows in " FILENAME > "/dev/stderr"; exit 1 } \
	     printf "core fault: %d rows moved %d sites west of x %d\n", moved, sites, west > "/dev/stderr" }' \
	  $(FINAL_DEF) $(FINAL_DEF) > $(CORE_FAULT_DEF)
	$(LAYOUT_VIEWS) FLOW_CONFIG=flow/config.mk LAYOUT_STAGE=final LAYOUT_DEF=$(CORE_FAULT_DEF) $(LAYOUT_TCL) \
	  scripts/check_floorplan.tcl > $(FLOW_DIR)/core_fault.log 2>&1; status=$$?; \
	grep -e '^FAIL' -e '^[A-Z]* utilization:' $(FLOW_DIR)/core_fault.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL utilization:' $(FLOW_DIR)/core_fault.log && \
	   grep -q '^[0-9]* passed, 1 failed$$' $(FLOW_DIR)/core_fault.log; then \
	  echo "the final layout's check fails the widened core by its utilization alone, as it must"; \
	else echo "FAIL: the final layout's check does not fail the widened core by its utilization alone"; exit 1; fi

# TopMetal2 space beside wide lines on the final GDS: 5 um where a line is
# wider than 5 um and the run is longer than 50 um (kit rule TM2.bR), which
# the sign-off command's deck run does not report
WIDE_SPACE_GDS := $(FINAL_DIR)/rtmr.gds
wide-metal-space: $(FINAL_DEF)
	$(PYTHON_EXE) scripts/wide_metal_space.py $(WIDE_SPACE_GDS) --top rtmr

# The same check with one line 10 um wide and 200 um long added 4 um below
# the VDD header (y 1,336.40 to 1,356.40), which it must find alone
wide-metal-space-fault: $(FINAL_DEF)
	$(PYTHON_EXE) scripts/wide_metal_space.py $(WIDE_SPACE_GDS) --top rtmr --fault 1000 1322.4 1200 1332.4 \
	  > $(FLOW_DIR)/wide_space_fault.log; status=$$?; cat $(FLOW_DIR)/wide_space_fault.log; \
	if [ $$status -ne 0 ] && grep -q '^  4.00 um at (1100.00, 1334.40)$$' $(FLOW_DIR)/wide_space_fault.log && \
	   grep -q '^FAIL wide metal space: 1 place ' $(FLOW_DIR)/wide_space_fault.log; then \
	  echo "the wide metal check fails the added line alone, as it must"; \
	else echo "FAIL: the wide metal check does not fail the added line alone"; exit 1; fi

# Picture of the routed design
route-picture: $(FINAL_DEF)
	$(LAYOUT_VIEWS) PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(FLOW_DIR)/route.png PICTURE_WIRES=1 $(PICTURE_TCL) flow/picture.tcl

# The README's pictures, from the final layout unless PICTURE_DEF names
# another: the floorplan with its fences, SRAMs, pins and supply taps, drawn
# from the objects that a query of the layout writes out, and the routed
# layout with its signal wires
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_DATA ?= $(FLOW_DIR)/floorplan_picture.txt
PYTHON_EXE ?= python3
layout-picture: $(PICTURE_DEF)
	mkdir -p $(dir $(PICTURE_DATA))
	$(LAYOUT_VIEWS) PICTURE_DEF=$(PICTURE_DEF) PICTURE_DATA=$(PICTURE_DATA) $(PICTURE_TCL) flow/floorplan_picture.tcl
	$(PYTHON_EXE) flow/floorplan_picture.py $(PICTURE_DATA) doc/layout.png
	$(LAYOUT_VIEWS) PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=doc/layout_routed.png PICTURE_WIDTH=640 PICTURE_WIRES=1 \
	  $(PICTURE_TCL) flow/picture.tcl

# Constraints and taps on the placed design, in every mode
signoff-early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG_G156) --early $(PLACE_DEF) --out $(BUILD)/signoff/early_g156
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

# Placed netlist proved equal to the RTL
include tools/equiv.mk
PLACE_NETLIST := $(LAYOUT_RESULTS)/3_place.v
EQUIV_NETLIST ?= $(PLACE_NETLIST)
.PHONY: equiv

$(PLACE_NETLIST): $(PLACE_DEF)
	ODB_FILE=$(PLACE_DB) VERILOG_FILE=$@ $(LAYOUT_TCL) $(FLOW_HOME)/scripts/write_verilog.tcl

equiv: $(EQUIV_NETLIST)
	$(PROVE_NETLIST) $(EQUIV_NETLIST) $(FLOW_DIR)/equiv

# Mutants made by hand in copies under MUTANT_DIR: sign-off's survivors and
# those of the STATUS catch and of the stopped-clock fix, each judged by its
# unit test, the equivalence runs of their units, and the lockstep sweep of
# mutant 108, which must show no difference while core_clk runs
MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_PROOFS := 11 108 shown_ready clear_ready
.PHONY: mutant-check

mutant-check:
	MUTANT_BUILD=$(MUTANT_DIR) python3 tests/mutants/mutants.py catch all
	for name in $(MUTANT_PROOFS); do $(PROVE_MUTANT) $$name $(MUTANT_DIR)/equiv_$$name || exit 1; done
	MUTANT_BUILD=$(MUTANT_DIR) tests/mutants/run_lockstep.sh 108 +phases=4

# Project checks of the final layout that sign-off does not make: idle
# power, supply trace with cut count, and utilization with the clock trees
OWNCHECK_DIR ?= $(BUILD)/owncheck
OWNCHECK_DEF ?= $(FINAL_DIR)/rtmr.def
OWNCHECK_NETLIST ?= $(FINAL_DIR)/rtmr.v
OWNCHECK_SDC ?= constraints/rtmr.sdc
OWNCHECK_THREADS ?= 4
OWNCHECK_LAYOUT = $(LAYOUT_TCL) -threads $(OWNCHECK_THREADS)
OWNCHECK_VIEWS = $(LAYOUT_VIEWS) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
.PHONY: idle-power supply-trace clock-report reset-report clock-report-fault owncheck owncheck-layout

# Standard-cell power with the link sending fill against the workload's, at
# each grade
OWNCHECK_GRADES := 7.2727 6.4
idle-power: $(OWNCHECK_DEF) $(OWNCHECK_NETLIST)
	status=0; for period in $(OWNCHECK_GRADES); do \
	  $(OWNCHECK_VIEWS) TYP_LIBS="$(TYP_LIBS)" LINK_PERIOD=$$period python3 scripts/idle_power.py \
	    --netlist $(OWNCHECK_NETLIST) --def $(OWNCHECK_DEF) --sdc $(OWNCHECK_SDC) --build $(OWNCHECK_DIR)/idle_power/$$period \
	    --simulator "$(SIMULATE_NETLIST)" --layout "$(OWNCHECK_LAYOUT)" || status=1; \
	done; exit $$status

# Static drop of each rail from sign-off's instance powers, and where its
# worst cell pin and macro pin spend it, by layer and cut. GRID_TRIAL_DEF
# takes a layout's cells under the current grid scripts' grid instead
GRID_TRACE_DIR ?= $(BUILD)/grid_trace
GRID_TRACE_POWER ?= $(BUILD)/signoff/rtmr_g156/power/instances.tsv
GRID_TRACE_DEF ?= $(OWNCHECK_DEF)
GRID_TRIAL_DEF ?=
.PHONY: grid-trace

grid-trace:
	mkdir -p $(GRID_TRACE_DIR)
	rm -rf $(GRID_TRACE_DIR)/*.sp $(GRID_TRACE_DIR)/*.txt $(GRID_TRACE_DIR)/VDD $(GRID_TRACE_DIR)/VDD_FEC $(GRID_TRACE_DIR)/VSS
	if [ -n "$(GRID_TRIAL_DEF)" ]; then \
	  $(LAYOUT_VIEWS) LAYOUT_DEF=$(GRID_TRIAL_DEF) TRIAL_DEF=$(GRID_TRACE_DIR)/trial.def \
	    $(LAYOUT_TCL) scripts/regrid.tcl > $(GRID_TRACE_DIR)/regrid.log 2>&1 || { tail -20 $(GRID_TRACE_DIR)/regrid.log; exit 1; }; \
	  grep '^Strap' $(GRID_TRACE_DIR)/regrid.log; fi
	$(LAYOUT_VIEWS) TYP_LIBS="$(TYP_LIBS)" POWER_TABLE=$(GRID_TRACE_POWER) PROBE_DIR=$(GRID_TRACE_DIR) \
	  LAYOUT_DEF=$(if $(GRID_TRIAL_DEF),$(GRID_TRACE_DIR)/trial.def,$(GRID_TRACE_DEF)) \
	  $(LAYOUT_TCL) scripts/ir_probe.tcl > $(GRID_TRACE_DIR)/probe.log 2>&1 || { tail -20 $(GRID_TRACE_DIR)/probe.log; exit 1; }
	grep '^Instance powers\|^Sources\|^Drop' $(GRID_TRACE_DIR)/probe.log
	status=0; for rail in VDD VDD_FEC VSS; do \
	  python3 scripts/grid_share.py $(GRID_TRACE_DIR)/$$rail.sp $(GRID_TRACE_DIR)/$$rail > $(GRID_TRACE_DIR)/$$rail.txt 2>&1 & \
	done; for rail in VDD VDD_FEC VSS; do wait -n || status=1; done; \
	cat $(GRID_TRACE_DIR)/VDD.txt $(GRID_TRACE_DIR)/VDD_FEC.txt $(GRID_TRACE_DIR)/VSS.txt | grep -v ': solving'; exit $$status

# Each rail from its taps to every supply pin, and the cuts at each crossing.
# The trace reads no constraints, so one run holds for both grades
supply-trace: $(OWNCHECK_DEF)
	$(LAYOUT_VIEWS) LAYOUT_DEF=$(OWNCHECK_DEF) $(OWNCHECK_LAYOUT) scripts/supply_trace.tcl

# The wires of each corner for the clock and reset reports, extracted and
# scaled as for the hand-off views. The layout's path is kept beside them, so
# that another layout given the same folder is extracted anew
OWNCHECK_WIRES = $(OWNCHECK_DIR)/wires
OWNCHECK_SPEF = $(VIEWS_CORNERS:%=$(OWNCHECK_WIRES)/rtmr_%.spef)

$(OWNCHECK_WIRES)/layout.txt: owncheck-layout
	@mkdir -p $(@D)
	@echo $(abspath $(OWNCHECK_DEF)) | cmp -s - $@ || echo $(abspath $(OWNCHECK_DEF)) > $@

$(OWNCHECK_SPEF) &: $(OWNCHECK_DEF) $(OWNCHECK_WIRES)/layout.txt flow/views.tcl
	$(LAYOUT_VIEWS) VIEW_STEP=wires VIEW_DEF=$(OWNCHECK_DEF) VIEW_DIR=$(OWNCHECK_WIRES) VIEW_WORK=$(OWNCHECK_WIRES) \
	  VIEW_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_CAPACITANCES) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(VIEWS_EXTRACT) flow/views.tcl > $(OWNCHECK_WIRES)/wires.log || (tail -20 $(OWNCHECK_WIRES)/wires.log; false)
	grep '^Wrote' $(OWNCHECK_WIRES)/wires.log

# Utilization, skew and insertion delay of each clock and domain, and the
# SRAM clock offsets
clock-report: $(OWNCHECK_DEF) $(OWNCHECK_SPEF)
	$(LAYOUT_VIEWS) SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" CLOCK_SDC=$(OWNCHECK_SDC) \
	  WIRES_DIR=$(OWNCHECK_WIRES) LAYOUT_DEF=$(OWNCHECK_DEF) $(OWNCHECK_LAYOUT) scripts/clock_report.tcl

reset-report: $(OWNCHECK_DEF) $(OWNCHECK_SPEF)
	$(LAYOUT_VIEWS) SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" RESET_SDC=$(OWNCHECK_SDC) \
	  WIRES_DIR=$(OWNCHECK_WIRES) LAYOUT_DEF=$(OWNCHECK_DEF) $(OWNCHECK_LAYOUT) scripts/reset_report.tcl

# The clock report on a copy of the layout whose first delay SRAM takes port
# B's clock through a delay cell, which it must fail at every corner by that
# port's offset
SRAM_FAULT_DIR = $(OWNCHECK_DIR)/sram_fault
SRAM_FAULT_PORT := u_fec/u_lane0/u_delay/u_ram/u_macro port B
clock-report-fault: $(OWNCHECK_DEF)
	mkdir -p $(SRAM_FAULT_DIR)
	$(LAYOUT_VIEWS) LAYOUT_DEF=$(OWNCHECK_DEF) FAULT_DEF=$(SRAM_FAULT_DIR)/rtmr.def $(OWNCHECK_LAYOUT) scripts/sram_clock_fault.tcl
	$(MAKE) --no-print-directory clock-report OWNCHECK_DEF=$(SRAM_FAULT_DIR)/rtmr.def OWNCHECK_DIR=$(SRAM_FAULT_DIR) \
	  > $(SRAM_FAULT_DIR)/clock_report.log 2>&1; status=$$?; grep '^FAULT' $(SRAM_FAULT_DIR)/clock_report.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c '^FAULT $(SRAM_FAULT_PORT) at ' $(SRAM_FAULT_DIR)/clock_report.log) -eq 3 ]; then \
	  echo "the clock report fails the SRAM clock offset of $(SRAM_FAULT_PORT) at every corner, as it must"; \
	else echo "FAIL: the clock report does not fail the SRAM clock offset of $(SRAM_FAULT_PORT) at every corner"; exit 1; fi

owncheck: idle-power supply-trace clock-report reset-report

# The project's netlist simulations: scan shift through every chain and the
# four-state runs, on the final netlist unless NETLIST names another
NETSIM_DIR := $(BUILD)/netsim
NETLIST ?= $(FINAL_DIR)/rtmr.v
.PHONY: scan-shift xprop-bypass xprop-reset status-reset-netlist bc-stopped-netlist fill-gap-netlist netsim

scan-shift:
	python3 scripts/scan_shift.py --simulator "$(SIMULATE_NETLIST)" --build $(NETSIM_DIR)/scan_shift $(NETLIST)

xprop-bypass:
	python3 scripts/xprop_bypass.py --simulator "$(SIMULATE_NETLIST)" --build $(NETSIM_DIR)/xprop_bypass $(NETLIST)

xprop-reset:
	python3 scripts/xprop_reset.py --simulator "$(SIMULATE_NETLIST)" --build $(NETSIM_DIR)/xprop_reset $(NETLIST)

# STATUS core-reset test on a netlist at each grade, since the first load
# after a core reset waits a count of core_clk cycles against bc_clk edges
NETSIM_GRADES := 7.2727 6.4
status-reset-netlist:
	status=0; for period in $(NETSIM_GRADES); do \
	  NETLIST=$(abspath $(NETLIST)) UNIT_BUILD=$(abspath $(NETSIM_DIR))/status_reset/$$period CORE_PERIOD=$$period \
	    NETLIST_SIMULATOR='$(SIMULATE_NETLIST)' tests/unit/run_status_reset.sh 1 || status=1; \
	done; exit $$status

# Stopped-clock bc reset test on a netlist, its whole sweep
bc-stopped-netlist:
	NETLIST=$(abspath $(NETLIST)) UNIT_BUILD=$(abspath $(NETSIM_DIR))/bc_stopped \
	  NETLIST_SIMULATOR='$(SIMULATE_NETLIST)' tests/unit/run_bc_stopped.sh 1

# First data block after fill gaps of 0 to 3 blocks on a netlist
fill-gap-netlist:
	NETLIST=$(abspath $(NETLIST)) UNIT_BUILD=$(abspath $(NETSIM_DIR))/fill_gap \
	  NETLIST_SIMULATOR='$(SIMULATE_NETLIST)' tests/unit/run_fill_gap.sh 1

netsim: scan-shift xprop-bypass xprop-reset status-reset-netlist bc-stopped-netlist fill-gap-netlist

# Whole sign-off from a clean checkout: every layout stage to GDS, the sign-off
# command in all four modes at 156.25 MHz and at 137.5 MHz on the same layout,
# and the project's own scripts on the final layout, with idle power at both
# grades, the reset report's recovery at 137.5 MHz too, and the power
# breakdown and the grid trace from sign-off's instance powers.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change of the figures
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(FINAL_DEF)
	status=0; \
	signoff run $(SIGNOFF_CONFIG_G156) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k check-final check-final-fault wide-metal-space wide-metal-space-fault netsim owncheck power-breakdown power-breakdown-fault grid-trace || status=1; \
	$(MAKE) -k reset-report LINK_PERIOD=7.2727 || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/eco
