# Tool commands of the ECO

# The ECO stage: a script of the router's own on the start database, with
# the flow's routing layers and fill cells
ECO_FLOW_VARIANT := eco1
ECO_RESULTS = $(abspath $(FLOW_DIR))/results/ihp-sg13g2/rtmr/$(ECO_FLOW_VARIANT)
ECO_STAGE_ENV = \
  ECO_START_DB=$(LAYOUT_RESULTS)/6_final.odb \
  ECO_OUT_DB=$(ECO_RESULTS)/6_1_fill.odb \
  ECO_CONES=$(ECO_CONES) \
  ECO_CHANGES=$(ECO_DIR)/changes.txt \
  ECO_THREADS=$(FLOW_THREADS) \
  ECO_FASTROUTE=flow/fastroute.tcl \
  MIN_ROUTING_LAYER=Metal2 \
  MAX_ROUTING_LAYER=TopMetal1 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
  ECO_BUFFER=sg13g2_buf_2 \
  ECO_CLOCK_BUFFER=sg13g2_buf_8
ECO_STAGE = $(ECO_STAGE_ENV) $(ECO_SETTINGS) $(LAYOUT_TCL) eco/eco_stage.tcl

# The flow's final report and GDS merge, on the ECO's database as a variant
# of its own
ECO_FINISH = $(LAYOUT) FLOW_VARIANT=$(ECO_FLOW_VARIANT) do-6_report do-gds
