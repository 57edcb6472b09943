include $(FLOW_COMMON)/after_place.mk
export CONSTRAINTS_SDC ?= $(PROJECT_DIR)/constraints/bbf_top.flow.sdc

# CLOCK TREE
# Each lane clock pin is a sink that carries the lane's own insertion delay from its timing view,
# so the tree is balanced at the flops. Skew over all core flops may reach 0.6 ns, and the bound
# leaves room for the skew inside the lanes.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew 0.4

# REPAIR
# The capture SRAMs' data pins lose hold between the repair at global routing and the sign-off's
# extraction at the fast corner, because that extraction puts the SRAM clock pins up to 0.09 ns
# later against the flops than the layout's own does. One missed by 0.03 ns at a margin of 0.1 ns,
# and with the decap and spare cells in place one missed by 0.055 ns at 0.2 ns.
export HOLD_SLACK_MARGIN = 0.3
# Repair sees estimated wires, and an inverter that it left at 300 fF read 302.7 fF once extracted,
# over the Liberty limit of 300 fF. Capacitance is repaired to 10% below the limit.
export CAP_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/lane_diodes.tcl

# DECOUPLING
# The bands hold far more free sites than the top's logic needs. The decap is sized at ten times the
# capacitance that the top's logic switches in a core cycle ("Antares-BBF specification", section
# "Decoupling"), where the lane's rows take all they can hold.
export DECAP_TARGET_CAP = 1250
