# Detailed routing of the nets that the release 1.5 change touched, with laypnr's own option that
# cures antennas by metal bridges, so that no diode cell is added.
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
