include $(FLOW_COMMON)/after_place.mk
export CONSTRAINTS_SDC ?= $(PROJECT_DIR)/constraints/bbf_lane.flow.sdc

# CLOCK TREE
# The lane's tree must stay within 0.3 ns of skew at the slow corner. The builder spends skew on
# timing unless it is bounded, and its bound includes a reserve for routing, so it is set lower.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew 0.2

# GLOBAL ROUTE
# Signals have no Metal5 here, so Metal3 is the only layer along x and Metal2 one of two along y,
# and both keep more of their capacity than at the top. At 0.5 on Metal3, the 320 nets between the
# state-path region and the channel under the gain SRAM found 158 tracks, and at 0.65 on Metal2
# the opening into the channel overflowed.
export ROUTING_LAYER_CUTS = Metal2:0.4 Metal3:0.15 Metal4:0.15
