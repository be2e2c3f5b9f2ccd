# Tool commands

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL := RM_IHPSG13_2P_256x16_c2_bm_bist

# Synthesis: gatesyn runs tools/synth.tcl, which takes its inputs from these
SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/rtmr.v
SYNTH_ENV = \
  SLOW_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  SRAM_SLOW_LIB=$(SRAM_VIEWS)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  SRAM_LEF=$(SRAM_VIEWS)/lef/$(SRAM_CELL).lef \
  NUM_CORES=$(FLOW_THREADS) \
  DECODE_PARALLELISM=$(DECODE_PARALLELISM) \
  RTL_FILES="$(RTL_FILES)" \
  SDC_DIR=/opt/signoff \
  SDC_FILE=$(FLOW_SDC) \
  SYNTH_DIR=$(SYNTH_DIR) \
  SYNTH_NETLIST=$(SYNTH_NETLIST)
SYNTHESIZE = mkdir -p $(SYNTH_DIR) && $(SYNTH_ENV) gatesyn --run-record $(SYNTH_DIR)/run.json \
  tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)

# Layout: the stock OpenROAD flow, run by laypnr with the project's settings.
# The synthesized netlist is handed in as the flow's own, which make must not rebuild
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_RESULTS = $(abspath $(FLOW_DIR))/results/ihp-sg13g2/rtmr/base
TIMING_ECO_VARIANT := timing
TIMING_ECO_RESULTS = $(abspath $(FLOW_DIR))/results/ihp-sg13g2/rtmr/$(TIMING_ECO_VARIANT)
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  ROUTER_SETTINGS=$(abspath tools/layout.mk) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# A layout script of the project's own, in the router's Tcl, and the views
# that a script reading a DEF needs
LAYOUT_TCL = $(LAYOUT_EXE) -exit -no_splash
LAYOUT_VIEWS = \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS=$(SRAM_VIEWS)/lef/$(SRAM_CELL).lef

# Pictures of a layout, which the router does not draw
PICTURE_TCL = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Simulation: one run of the simulator on a file list, in four states
SIMULATE = poppy sim

# Simulation of a gate-level netlist, with the kit's cell models and
# without their timing blocks
SIMULATE_NETLIST = $(SIMULATE) -nospecify --threads 4

# Simulation of one unit testbench, as a command in which {files}, {top} and
# {seed} stand for the file list, the bench and the seed. The decoder benches
# set no time unit, so they get the one of their Verilator build
SIMULATE_UNIT = $(SIMULATE) -f {files} --top {top} --seed {seed} --timescale 1ns/1ps \
  --threads 2 --build-threads 2
