# CLOCK TREE
# The stock repair after the tree is skipped, so that the hook can read the constraints again once
# the port budgets can follow the built tree. Every clock cell drives at most 8 loads, which is the
# fanout limit of the cell library.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/cts_repair.tcl
export CLOCK_GATE_CELLS = sg13g2_slgcp_1

# REPAIR
# Hold into the SRAMs needs a tenth of a nanosecond in hand at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so their capacity is cut deepest.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route_layers.tcl
export ROUTING_LAYER_CUTS = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15

# ANTENNAS
# The stock repair after global routing takes no margin, so it is replaced by the hook.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/antennas.tcl
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30

# FILL
# Decap cells break rule M1.b of the kit's deck, so the rows get plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# VIEWS
# Extraction rules are nominal. Each corner's parasitics scale the capacitance by the spread of
# the kit's other rule sets.
export VIEW_CORNERS = slow:1.12 typ:1.0 fast:0.88
