# Layout settings of the retimer

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rtmr
export DESIGN_NICKNAME = rtmr

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Netlist and constraints, handed in by the project's make
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(FLOW_SDC)

# SRAM views, in both timing corners
SRAM_NAME = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Die and core for release 4.0's outline, at most 3,300,000 um2: a core of
# 4,660 sites of 0.48 um by 364 rows of 3.78 um (2,236.80 x 1,375.92 um)
# inside a margin of 30.24 um (63 sites, 8 rows) on each side, so the die
# is 2,297.28 x 1,436.40 um, 3,299,813 um2 and 1.599:1
export DIE_AREA = 0 0 2297.28 1436.40
export CORE_AREA = 30.24 30.24 2267.04 1406.16

# Floorplan: FEC fence, SRAMs, unit fences, pins, then scan flops ahead of
# the grid, and the grid's TopVia1 arrays after it
export MAKE_TRACKS = $(FLOW_SCRIPTS)tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)floorplan.tcl
export PRE_PDN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)grid_cuts.tcl

# Routing layers: TopMetal2 carries power only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_SCRIPTS)fastroute.tcl

# Placement: spare cells and reset trees laid, chains stitched by location,
# then new buffers sorted by domain
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)post_resize.tcl

# Hold margin at the SRAM inputs, whose address hold is up to 0.85 ns
export HOLD_SLACK_MARGIN = 0.1

# Repair slew and capacitance with a fifth to spare. Estimated wires left an
# SRAM output at 75 fF against its 64 fF limit once routed and extracted
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock trees: the scan ports get their buffers, each clock gate is split by
# place, core_clk's trunk is laid by hand through the south channel with
# taps for the south channel and the north strip, and the builder fills in
# below it. No buffer distance is given, because the trunk spans the die and
# a distance of 150 um doubled the tree's depth
export PRE_CTS_TCL = $(FLOW_SCRIPTS)pre_cts.tcl
export CTS_CLUSTER_SIZE = 8

# Port budgets follow the tree: the step repairs timing only after the
# constraints have been read again with the tree built, and in scan shift too
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)post_cts.tcl
export LAYOUT_SDC_FILE = $(FLOW_SDC)

# Global routing, with antenna repair, and detailed routing, which first
# repairs slew and capacitance once more and takes the always-on nets
# around the fence
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)physical_cells.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)pre_detail_route.tcl

# Setup margin of the repair on the routed wires. Sign-off's slow corner
# reads the wires later than the flow's own extraction: on the first
# release 4.0 layout the receive unit's sync search met by 0.01 ns in the
# flow and missed by 0.35 ns at sign-off, while 8 endpoints lay below
# 0.4 ns in the flow
export ROUTED_SETUP_MARGIN = 0.45
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)post_detail_route.tcl

# Fill cells only: decap cells placed after routing break Metal1 spacing.
# The fill step writes its database before its own hook, so the fill cells
# take their supply ahead of the final report instead
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)physical_cells.tcl

# Settings that only the router takes
-include $(ROUTER_SETTINGS)
