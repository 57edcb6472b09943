# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps cross the whole die; TopMetal1 straps stay in the top's own areas, since over a lane
# that layer holds the lane's supply pins. The TopMetal2 pairs are shifted to stand as far as they can
# from the north and south edges of both rows, where the bands' TopMetal1 straps end. The south row
# is mirrored about the x axis, which maps each lane's TopMetal1 pins onto themselves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pair_pitch 45.36
set pair_width 12.0
set core_y [[$block getCoreArea] yMin]
set lane_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(FP_LANE_MASTER)} {
    lappend lane_edges [expr {double([[$inst getBBox] yMin] - $core_y) / $dbu}] \
      [expr {double([[$inst getBBox] yMax] - $core_y) / $dbu}]
  }
}
set lane_edges [lsort -real -unique $lane_edges]
set pair_offset 0.0
set best_gap -1.0
for {set step 0} {$step * 0.02 < $pair_pitch} {incr step} {
  set offset [expr {$step * 0.02}]
  set gap $pair_pitch
  foreach edge $lane_edges {
    set phase [expr {fmod($edge - $offset + $pair_pitch, $pair_pitch)}]
    set gap [expr {min($gap, $phase < $pair_width ? 0 : min($phase - $pair_width, $pair_pitch - $phase))}]
  }
  if {$gap > $best_gap} {
    set best_gap $gap
    set pair_offset $offset
  }
}
utl::info FLW 912 [format "TopMetal2 pairs at offset %.2f um, %.2f um from the nearest of the lane edges %s." \
  $pair_offset $best_gap $lane_edges]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 30.0 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch $pair_pitch -offset $pair_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANES
# Each lane's TopMetal1 straps are its supply pins, joined by the TopMetal2 straps that cross them,
# in either row.
define_pdn_grid -macro -name lanes -cells $::env(FP_LANE_MASTER) -orient {R0 MX} -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# CAPTURE SRAMS
# Upright, so Metal5 straps cross their Metal4 bars and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram_upright -orient {R0 MX R180 MY} -cells {RM_IHPSG13_.*} \
  -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 1.8 -spacing 1.98 -pitch 15.12 -offset 2.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
