source $::env(FLOW_COMMON)/query.tcl

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# LANES
# Two rows of two lanes east of the west region: a plain channel before each row's west lane, and
# the column region between the two lane columns.
set lane [[find_macro $::env(FP_LANES)] getMaster]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]

set west_region [snap_up $::env(FP_WEST_REGION) $site_width]
set channel [expr {floor($::env(FP_CHANNEL) / $site_width + 1e-6) * $site_width}]
set column [snap_up $::env(FP_COLUMN) $site_width]
set core_width [expr {$west_region + $channel + 2 * $lane_width + $column}]

# BANDS
# South, middle and north, each a whole number of rows
set bands {}
foreach name {FP_BAND_SOUTH FP_BAND_MIDDLE FP_BAND_NORTH} {
  lappend bands [snap_up $::env($name) $row_height]
}
lassign $bands south middle north
set core_height [expr {2 * $lane_height + $south + $middle + $north}]

# OUTLINE
set margin_x $::env(FP_MARGIN_X)
set margin_y $::env(FP_MARGIN_Y)
set die_width [expr {2 * $margin_x + $core_width}]
set die_height [expr {2 * $margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "Outline: lanes %.2f x %.2f um, west region %.2f, channel %.2f, column %.2f, bands %.2f %.2f %.2f, die %.2f x %.2f um" \
  $lane_width $lane_height $west_region $channel $column $south $middle $north $die_width $die_height]
foreach {limit value} [list FP_DIE_WIDTH_MAX $die_width FP_DIE_HEIGHT_MAX $die_height] {
  if {[info exists ::env($limit)] && $value > $::env($limit) + 1e-6} {
    utl::error FLW 908 [format "The die is %.2f um on the side that %s holds to %g um." $value $limit $::env($limit)]
  }
}
