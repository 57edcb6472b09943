# GLOBAL CONNECTIONS
# Each SRAM's array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the lane's supply pins. At a 30 um pitch every rotated SRAM's VDD and
# VDDARRAY bars, 39 um and 73 um long at the least, cross a strap of each net.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# UPRIGHT SRAMS
# Their Metal4 bars run north-south, so Metal5 straps cross them and join the TopMetal1 straps above.
# Metal5 lies along the Metal1 rails, so it is kept to the macros, where there are no rails.
define_pdn_grid -macro -name sram_upright -orient {R0 MX R180 MY} -cells {RM_IHPSG13_.*} \
  -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 1.8 -spacing 1.98 -pitch 15.12 -offset 2.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# ROTATED SRAMS
# Their bars run east-west along Metal5, so each TopMetal1 strap reaches them by a via stack.
define_pdn_grid -macro -name sram_rotated -orient {R90 R270 MXR90 MYR90} -cells {RM_IHPSG13_.*} \
  -grid_over_boundary
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
