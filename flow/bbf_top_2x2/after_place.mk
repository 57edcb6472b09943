# The strip's settings after placement: clock tree, repair margins, wire estimates, diodes at the lane
# pins and decap.
include $(STRIP_DIR)/after_place.mk
export PRE_GLOBAL_ROUTE_TCL = $(STRIP_DIR)/lane_diodes.tcl

# HOLD REPAIR ON THE ROUTED DATABASE
# The read of a capture SRAM's data input from pending_data took 0.36 ns less after detailed
# routing than on the global route's wires, where the repair had left it 0.19 ns of hold slack, and
# it missed hold by 37 ps at the slow corner in the layout's extraction (28 ps at sign-off). Misses
# of the routed database are mended by a delay cell in front of the pin (flow/common/hold_eco.tcl),
# to 30 ps, over twice the largest clock arrival difference between the layout's extraction and the
# sign-off's.
export HOLD_ECO_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export HOLD_ECO_MARGIN = 0.03
