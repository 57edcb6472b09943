source $::env(FLOW_COMMON)/query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set halo $::env(FP_HALO)

proc macros_matching {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set insts {}
  foreach name [lsort $names] {
    lappend insts [[ord::get_db_block] findInst $name]
  }
  return $insts
}

# LANES
# West to east in name order, upright, with their pins on the north and south edges, between
# bands of the same height. A channel lies before each lane, so that the west region reaches the bands past lane 0.
set lanes [macros_matching $::env(FP_LANES)]
set channel [expr {floor($::env(FP_CHANNEL) / $site_width + 1e-6) * $site_width}]
set lane_x [expr {$core_x + [snap_up $::env(FP_WEST_REGION) $site_width] + $channel}]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set band [expr {floor(([microns [$core dy]] - $lane_height) / 2 / $row_height + 1e-6) * $row_height}]
set lane_y [expr {$core_y + $band}]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -orientation R0 -exact -location [list $lane_x $lane_y]
  set lane_x [expr {$lane_x + [microns [[$lane getMaster] getWidth]] + $channel}]
}

# CAPTURE SRAMS
# Against the west edge, the first at the south edge and the second at the north edge, with their
# pins facing the capture logic in the west region between them
set captures [macros_matching $::env(FP_CAPTURE_MEM)]
set core_height [microns [$core dy]]
lassign $captures south_capture north_capture
place_macro -macro_name [$south_capture getName] \
  -orientation [orientation_facing [$south_capture getMaster] [wanted_facing $south_capture]] \
  -exact -location [list $core_x $core_y]
set north_y [expr {floor(($core_height - [microns [[$north_capture getMaster] getHeight]]) / $row_height \
  + 1e-6) * $row_height}]
place_macro -macro_name [$north_capture getName] \
  -orientation [orientation_facing [$north_capture getMaster] [wanted_facing $north_capture]] \
  -exact -location [list $core_x [expr {$core_y + $north_y}]]

foreach inst [concat $lanes $captures] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# KEEP-OUTS
# Rows are cut a halo away from the lanes too, which leaves the 40 um channels mostly plain.
cut_rows -halo_width_x $halo -halo_width_y $halo
