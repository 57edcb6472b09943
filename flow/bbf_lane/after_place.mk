include $(FLOW_COMMON)/after_place.mk

# WIRE ESTIMATES
# Resistance per um of the wires that placement and the clock tree estimate (WIRE_RESISTANCE, read
# by corner_rc.tcl), from the sign-off's extraction of this level: clock nets 3.55 and signal nets
# 3.58 ohm per um of routed wire, nine tenths of it in about one 20-ohm via every 6.4 um.
export WIRE_RESISTANCE = clock:3.6 signal:3.6

# EXTRACTED CAPACITANCE
# The layout's extractor counts the cells' own Metal1 (obstructions and supply pins) as ground
# under Metal2, which the sign-off's extractor leaves out. Each factor is the sign-off's capacitance
# over the layout's on the same nets of release 1.3's routed lane (nominal SPEF totals): the clock
# nets into register clock pins (leaf) 3517 over 3870 fF, all other nets 149027 over 154750 fF.
export EXTRACTION_CAPACITANCE = leaf:0.909 other:0.963

export CONSTRAINTS_SDC ?= $(PROJECT_DIR)/constraints/bbf_lane.flow.sdc

# CLOCK TREE
# The lane's tree must stay within 0.3 ns of skew at the slow corner. The builder spends skew on
# timing unless it is bounded, and its bound includes a reserve for routing, so it is set lower.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew 0.2

# SRAM CLOCK
# Each SRAM's clock pins hang two tree stages above their leaf, about 0.25 ns ahead of the flops
# ("Antares-BBF specification", section "SRAM clock advance").
export SRAM_CLOCK_LEVELS = 2
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
