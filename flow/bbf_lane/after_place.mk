include $(FLOW_COMMON)/after_place.mk
export CONSTRAINTS_SDC ?= $(PROJECT_DIR)/constraints/bbf_lane.flow.sdc

# CLOCK TREE
# The lane's tree must stay within 0.3 ns of skew at the slow corner. The builder spends skew on
# timing unless it is bounded, and its bound includes a reserve for routing, so it is set lower.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew 0.2
