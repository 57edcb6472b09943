include $(FLOW_COMMON)/after_place.mk
export CONSTRAINTS_SDC ?= $(PROJECT_DIR)/constraints/bbf_top.flow.sdc

# CLOCK TREE
# Each lane clock pin is a sink that carries the lane's own insertion delay from its timing view,
# so the tree is balanced at the flops. Skew over all core flops may reach 0.6 ns, and the bound
# leaves room for the skew inside the lanes.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew 0.4

# REPAIR
# The common hold margin holds here too (flow/common/after_place.mk). Before the layout took the
# sign-off's via resistance, its extraction put the capture SRAMs' clock pins up to 0.09 ns early
# against the sign-off's, and this level carried 0.3 ns.
#
# Repair sees estimated wires, and an inverter that it left at 300 fF read 302.7 fF once extracted,
# over the Liberty limit of 300 fF. Capacitance is repaired to 10% below the limit.
export CAP_MARGIN = 10
# Transitions likewise: an OAI gate that repair left driving a 280 um wire to a clock gate's enable
# read 1.17 ns at sign-off against the 1.0 ns bound (run 018).
export SLEW_MARGIN = 20
# Timing repair at global routing drove 600 um of the band with a buf_1, which read 1.004 ns at
# sign-off (run 018), so repair buffers start at buf_2 here.
export DONT_USE_CELLS += sg13g2_buf_1

# WIRE ESTIMATES
# Resistance per um of the wires that placement and the clock tree estimate (WIRE_RESISTANCE, read
# by corner_rc.tcl), from the sign-off's extraction of this level: clock nets 2.83 and signal nets
# 1.75 ohm per um of routed wire, the signal nets with one via every 15 um on their long runs.
export WIRE_RESISTANCE = clock:2.8 signal:1.8

# EXTRACTED CAPACITANCE
# Sign-off's capacitance over the layout's on the same nets of release 1.3's routed top, as on the
# lane: leaf nets 6630 over 7202 fF, all other nets 291260 over 296232 fF.
export EXTRACTION_CAPACITANCE = leaf:0.921 other:0.983

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/lane_diodes.tcl

# DECOUPLING
# The bands hold far more free sites than the top's logic needs. The decap is sized at ten times the
# capacitance that the top's logic switches in a core cycle ("Antares-BBF specification", section
# "Decoupling"), where the lane's rows take all they can hold.
export DECAP_TARGET_CAP = 1250
