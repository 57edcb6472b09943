# CLOCK TREE
# The stock repair after the tree is skipped, so that the hook can read the constraints again once
# the port budgets can follow the built tree. Every clock cell drives at most 8 loads, which is the
# fanout limit of the cell library.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/cts_repair.tcl
export CLOCK_GATE_CELLS = sg13g2_slgcp_1

# REPAIR
# Hold margin, at both levels: the fall of hold slack at the fast corner from the repair after the
# tree to the layout's final extraction (up to 72 ps in the layout's own reports, on the lane), the
# most that two clock arrivals of the final extraction differ from the sign-off's at the fast
# corner (4 ps on the lane, 6 ps on the top; make correlation), and 20 ps in reserve, rounded up
# to 10 ps.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
# Metal2 carries most pin access, so its capacity is cut deepest. The SRAMs and the lanes block
# every signal layer, so the nets between logic regions crowd into channels along Metal2 to Metal4
# (lane) or the bands along Metal3 and Metal5 (top). Cuts of 0.65 on Metal2 and 0.5 on Metal3
# overflowed there at both levels.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route_layers.tcl
export ROUTING_LAYER_CUTS = Metal2:0.4 Metal3:0.15 Metal4:0.15 Metal5:0.15

# ANTENNAS
# The stock repair after global routing takes no margin, so it is replaced by the hook.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/antennas.tcl
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30

# DECOUPLING
# Decap cells take the free sites before detailed routing. The capacitances, in pF at the typical
# corner, come from scripts/decap_capacitance.py. The target is more than the rows can hold.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/decap.tcl
export DECAP_NET = VDD
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_TARGET_CAP = 100000

# FILL
# The gaps that no decap cell fits get plain fill cells. Fill that includes decap cells, placed
# after routing, breaks rule M1.b of the kit's deck.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# PARASITICS BY CORNER
# The platform's wire values and extraction rules are nominal. Each corner scales the capacitance
# by the spread of the kit's other rule sets, in the estimates of the run and in the views. At the
# nominal value a 5 mm register-bus wire at the top met with 0.31 ns in the flow and missed by
# 0.19 ns at sign-off.
export VIEW_CORNERS = slow:1.12 typ:1.0 fast:0.88
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/corner_rc.tcl
