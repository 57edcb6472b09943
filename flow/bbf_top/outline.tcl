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
# Four lanes in a row east of the west region, with a channel before each lane and a band above and
# below them
set lane [[find_macro $::env(FP_LANES)] getMaster]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set lane_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $lane} {
    incr lane_count
  }
}

set west_region [snap_up $::env(FP_WEST_REGION) $site_width]
set channel [expr {floor($::env(FP_CHANNEL) / $site_width + 1e-6) * $site_width}]
set core_width [snap_up [expr {$west_region + $lane_count * ($lane_width + $channel)}] $site_width]

# BANDS
# As tall as the strip's aspect asks, but never below the band that routing needs
set margin_x $::env(FP_MARGIN_X)
set margin_y $::env(FP_MARGIN_Y)
set aspect_band [expr {((2 * $margin_x + $core_width) / $::env(FP_ASPECT) - 2 * $margin_y - $lane_height) / 2}]
set band [snap_up [expr {max($::env(FP_BAND), $aspect_band)}] $row_height]
set core_height [snap_up [expr {$lane_height + 2 * $band}] $row_height]

# OUTLINE
set die_width [expr {2 * $margin_x + $core_width}]
set die_height [expr {2 * $margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

set aspect [expr {$die_width / $die_height}]
puts [format "Outline: %d lanes of %.2f x %.2f um, bands %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $lane_count $lane_width $lane_height $band $die_width $die_height $aspect]
if {abs($aspect / $::env(FP_ASPECT) - 1) > $::env(FP_ASPECT_TOLERANCE)} {
  utl::warn FLW 907 [format "Aspect %.2f is off the %g:1 strip by more than %g%%." \
    $aspect $::env(FP_ASPECT) [expr {100 * $::env(FP_ASPECT_TOLERANCE)}]]
}
