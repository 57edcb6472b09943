source $::env(FLOW_COMMON)/query.tcl
source $::env(LEVEL_DIR)/regions.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set halo $::env(FP_HALO)

set state [find_macro $::env(FP_STATE_MEM)]
set kparam [find_macro $::env(FP_KPARAM_MEM)]
set gain [find_macro $::env(FP_GAIN_MEM)]
set cov [find_macro $::env(FP_COV_MEM)]

# Turned macros swap their LEF width and height.
set state_width [microns [[$state getMaster] getHeight]]
set gain_width [microns [[$gain getMaster] getHeight]]
set gain_height [microns [[$gain getMaster] getWidth]]
set cov_width [microns [[$cov getMaster] getHeight]]
set cov_height [microns [[$cov getMaster] getWidth]]
set kparam_width [microns [[$kparam getMaster] getWidth]]

set logic_width [expr {$core_width - $state_width - $gain_width - $cov_width - 4 * $halo}]
lassign [split_logic_width $logic_width $kparam_width] state_region gain_region

# STATE SRAM
# Against the west edge, pins facing east into the state-path region
place_macro -macro_name [$state getName] \
  -orientation [orientation_facing [$state getMaster] [wanted_facing $state]] \
  -exact -location [list $core_x $core_y]

# KICK-PARAMETER SRAM
# Along the south edge of the state-path region, pins facing north
set kparam_x [snap_up [expr {$state_width + $halo}] $site_width]
place_macro -macro_name [$kparam getName] \
  -orientation [orientation_facing [$kparam getMaster] [wanted_facing $kparam]] \
  -exact -location [list [expr {$core_x + $kparam_x}] $core_y]

# GAIN SRAM
# Above the channel, pins facing west
set gain_x [snap_up [expr {$state_width + 2 * $halo + $state_region}] $site_width]
set gain_y [snap_up [expr {$::env(FP_CHANNEL) + $halo}] $row_height]
place_macro -macro_name [$gain getName] \
  -orientation [orientation_facing [$gain getMaster] [wanted_facing $gain]] \
  -exact -location [list [expr {$core_x + $gain_x}] [expr {$core_y + $gain_y}]]

# COVARIANCE SRAM
# Against the east and north edges, pins facing west into the gain-pipeline region
set cov_x [expr {floor(($core_width - $cov_width) / $site_width + 1e-6) * $site_width}]
set cov_y [expr {floor(($core_height - $cov_height) / $row_height + 1e-6) * $row_height}]
place_macro -macro_name [$cov getName] \
  -orientation [orientation_facing [$cov getMaster] [wanted_facing $cov]] \
  -exact -location [list [expr {$core_x + $cov_x}] [expr {$core_y + $cov_y}]]

foreach inst [list $state $kparam $gain $cov] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# KEEP-OUTS
# Rows are cut a halo away from every macro face. A face on the core edge loses nothing by it, and
# between the state and kick-parameter SRAMs the two halos are one.
cut_rows -halo_width_x $halo -halo_width_y $halo

# CHANNEL
# The opening east of the kick-parameter SRAM and the channel under the gain SRAM carry every net
# between the two logic regions, so the cells there are held to a lower density to leave tracks.
# So are the cells of the state-path region in front of the opening, where those nets turn down.
set kparam_box [$kparam getBBox]
set gain_box [$gain getBBox]
set channel_top [expr {[microns [$gain_box yMin]] - $halo}]
create_blockage -region [list [microns [$kparam_box xMax]] $core_y \
  [expr {[microns [$gain_box xMax]] + $halo}] $channel_top] -max_density $::env(FP_CHANNEL_DENSITY)
create_blockage -region [list [microns [$kparam_box xMax]] $channel_top \
  [expr {[microns [$gain_box xMin]] - $halo}] [expr {$channel_top + $::env(FP_CHANNEL_JOIN)}]] \
  -max_density $::env(FP_CHANNEL_DENSITY)

# The gap above the gain SRAM is kept free of cells, which would take the tracks of the nets that
# cross there between the two logic regions.
create_blockage -region [list [expr {[microns [$gain_box xMin]] - $halo}] [microns [$gain_box yMax]] \
  [expr {[microns [$gain_box xMax]] + $halo}] [expr {$core_y + $core_height}]]
