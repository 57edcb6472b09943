# Detailed routing of the nets that a change of a routed database touched (flow/common/hold_eco.tcl,
# and release 1.5's change of the routed top), with laypnr's own option that cures antennas by metal
# bridges, so that no diode cell is added.
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
