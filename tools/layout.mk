# Router settings of the layout flow

# Bound the clock trees' skew, which the router's tree builder otherwise
# spends on timing. The arguments replace the flow's, so repeat the cluster size
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.2

# Timing repair on the routed design, which the detailed routing hook runs
export ROUTED_REPAIR_TCL := $(dir $(lastword $(MAKEFILE_LIST)))routed_repair.tcl
