# The strip's settings after placement: clock tree, repair margins, wire estimates, diodes at the lane
# pins and decap.
include $(STRIP_DIR)/after_place.mk
export PRE_GLOBAL_ROUTE_TCL = $(STRIP_DIR)/lane_diodes.tcl
