source $::env(FLOW_COMMON)/query.tcl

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
set cov_width [microns [[$cov getMaster] getWidth]]
set cov_height [microns [[$cov getMaster] getHeight]]

proc place_facing {inst x y} {
  place_macro -macro_name [$inst getName] \
    -orientation [orientation_facing [$inst getMaster] [wanted_facing $inst]] \
    -exact -location [list $x $y]
}

# STATE SRAM
# West wall against the south edge, pins facing east into the state path
place_facing $state $core_x $core_y

# KICK-PARAMETER SRAM
# Along the south edge beside the west wall, pins facing north into the state path
set kparam_x [snap_up [expr {$state_width + $halo}] $site_width]
place_facing $kparam [expr {$core_x + $kparam_x}] $core_y

# GAIN SRAM
# East wall against the north edge, pins facing west into the gain pipeline. The core is a whole
# number of sites and rows, so the wall can stand up to a site and a row short of the east and
# north edges.
set gain_height [microns [[$gain getMaster] getWidth]]
set gain_x [expr {floor(($core_width - $gain_width) / $site_width + 1e-6) * $site_width}]
set gain_y [expr {floor(($core_height - $gain_height) / $row_height + 1e-6) * $row_height}]
place_facing $gain [expr {$core_x + $gain_x}] [expr {$core_y + $gain_y}]

# COVARIANCE SRAM
# Along the north edge beside the east wall, pins facing south into the gain pipeline
set cov_x [expr {floor(($gain_x - $halo - $cov_width) / $site_width + 1e-6) * $site_width}]
set cov_y [expr {floor(($core_height - $cov_height) / $row_height + 1e-6) * $row_height}]
place_facing $cov [expr {$core_x + $cov_x}] [expr {$core_y + $cov_y}]

foreach inst [list $state $kparam $gain $cov] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# KEEP-OUTS
# Rows are cut a halo away from every macro face. A face on the core edge loses nothing by it, and
# where an upright SRAM meets a wall the two halos are one.
cut_rows -halo_width_x $halo -halo_width_y $halo
