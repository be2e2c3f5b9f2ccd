# Metal-only ECO stage of release 2.1

# New wires keep to Metal2 to Metal4, with Metal1 for pin access, and the
# always-on nets' global routes keep 15 um off the FEC fence. Nets that keep
# wire above Metal4 are joined up to the flow's top layer with the upper
# layers closed 20 um around them. The thread count is pinned, because the
# router's wires follow it
ECO2_THREADS := 8
ECO2_STAGE_DIR = $(ECO_DIR)/metal
ECO2_CONNECT_DB = $(ECO2_STAGE_DIR)/1_connect.odb
ECO2_FILL_DB = $(ECO2_RESULTS)/6_1_fill.odb
ECO2_STAGE_SCRIPTS := eco/metal_eco.tcl eco/route_held.tcl
ECO2_STAGE_ENV = \
  ECO2_START_DB=$(LAYOUT_RESULTS)/6_final.odb \
  ECO2_MAP=$(ECO_MAP) \
  ECO2_DIR=$(ECO2_STAGE_DIR) \
  ECO2_RECORD=$(ECO_RECORD) \
  ECO2_OUT_DB=$(ECO2_FILL_DB) \
  ECO2_THREADS=$(ECO2_THREADS) \
  ECO2_FASTROUTE=flow/fastroute.tcl \
  ECO2_FENCE_MARGIN=15 \
  ECO2_CLOSE_MARGIN=20 \
  MIN_ROUTING_LAYER=Metal2 \
  MAX_ROUTING_LAYER=Metal4 \
  ECO2_FLOW_TOP_LAYER=TopMetal1 \
  ECO2_ROUTE_ARGS="$(ECO2_ROUTE_ARGS)"

# Masks that the ECO must leave as release 2.0 has them
ECO2_HELD_MASKS := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: eco-connect eco-route eco-masks

eco-connect: $(ECO2_CONNECT_DB)
eco-route: $(ECO2_FILL_DB)

# Connections of the map on release 2.0's final database, once its rebuild
# has matched the release's sums
$(ECO2_CONNECT_DB): $(ECO_MAP) $(RELEASE_CHECKED) eco/spare_connect.tcl $(ECO2_STAGE_SCRIPTS)
	mkdir -p $(@D)
	$(ECO2_STAGE_ENV) ECO2_STEP=connect $(ECO2_LAYOUT_TCL) eco/metal_eco.tcl > $(ECO2_STAGE_DIR)/connect.log 2>&1 \
	  || (tail -30 $(ECO2_STAGE_DIR)/connect.log; false)
	grep '^eco2:' $(ECO2_STAGE_DIR)/connect.log

# The changed nets and their neighbours routed with every other wire held,
# checked, and written with the record as the variant's filled database
$(ECO2_FILL_DB) $(ECO_RECORD) &: $(ECO2_CONNECT_DB) $(ECO2_STAGE_SCRIPTS)
	mkdir -p $(ECO2_RESULTS)
	$(ECO2_STAGE_ENV) ECO2_STEP=route $(ECO2_LAYOUT_TCL) eco/metal_eco.tcl > $(ECO2_STAGE_DIR)/route.log 2>&1 \
	  || (tail -30 $(ECO2_STAGE_DIR)/route.log; false)
	grep '^eco2:' $(ECO2_STAGE_DIR)/route.log
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc

# The flow's final report and GDS, their copies in the ECO's final folder,
# the wires of each corner as the hand-off views extract them, the new
# connections timed at the slow corner, and the masks against release 2.0's
$(ECO_FINAL_DEF): $(ECO2_FILL_DB) $(ECO_RECORD) flow/views.tcl eco/connection_timing.tcl eco/compare_masks.py
	$(ECO2_FINISH)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO2_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/rtmr.gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO_FINAL_DIR)/rtmr.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO_FINAL_DIR)/rtmr.sdc
	$(LAYOUT_VIEWS) VIEW_STEP=wires VIEW_DEF=$(ECO2_RESULTS)/6_final.def VIEW_DIR=$(ECO_FINAL_DIR) \
	  VIEW_WORK=$(ECO2_STAGE_DIR) VIEW_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_CAPACITANCES) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(VIEWS_EXTRACT) flow/views.tcl > $(ECO2_STAGE_DIR)/wires.log \
	  || (tail -20 $(ECO2_STAGE_DIR)/wires.log; false)
	grep '^Wrote' $(ECO2_STAGE_DIR)/wires.log
	$(LAYOUT_VIEWS) ECO2_DB=$(ECO2_RESULTS)/6_final.odb ECO2_RECORD=$(ECO_RECORD) ECO2_FINAL_DIR=$(ECO_FINAL_DIR) \
	  ECO2_SLOW_LIBS="$(SLOW_LIBS)" $(ECO2_LAYOUT_TCL) eco/connection_timing.tcl > $(ECO2_STAGE_DIR)/timing.log 2>&1 \
	  || (tail -30 $(ECO2_STAGE_DIR)/timing.log; false)
	grep '^eco2:' $(ECO2_STAGE_DIR)/timing.log
	python3 eco/compare_masks.py --held "$(ECO2_HELD_MASKS)" --out $(ECO2_STAGE_DIR)/masks.txt \
	  $(LAYOUT_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds
	cp $(ECO2_RESULTS)/6_final.def $@

eco-masks: $(ECO_FINAL_DEF)
	cat $(ECO2_STAGE_DIR)/masks.txt
