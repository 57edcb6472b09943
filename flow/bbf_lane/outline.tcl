source $::env(FLOW_COMMON)/query.tcl
source $::env(LEVEL_DIR)/regions.tcl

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
set halo $::env(FP_HALO)

# CELL AREA
# Flops count at the area of their scan twins, which replace them right after the floorplan, and each
# tie cell counts once for every pin it holds, since the floorplan gives each such pin a tie of its own.
set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set copies 1
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  } elseif {$name in $tie_cells} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set copies [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# SRAM SIZES
# The state, gain and covariance SRAMs are turned to stand north-south.
proc sram_size {pattern rotated} {
  set master [[find_macro $pattern] getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$rotated} {
    return [list $height $width]
  }
  return [list $width $height]
}

lassign [sram_size $::env(FP_STATE_MEM) 1] state_width state_height
lassign [sram_size $::env(FP_KPARAM_MEM) 0] kparam_width kparam_height
lassign [sram_size $::env(FP_GAIN_MEM) 1] gain_width gain_height
lassign [sram_size $::env(FP_COV_MEM) 1] cov_width cov_height

# HEIGHT
# The gain SRAM stands above the channel that joins the two logic regions, a gap short of the north
# edge. The SRAMs block every signal layer, so the gap is the only way over it.
set gain_y [snap_up [expr {$::env(FP_CHANNEL) + $halo}] $row_height]
set core_height [snap_up [expr {$gain_y + $gain_height + $::env(FP_NORTH_GAP)}] $row_height]

# KEEP-OUTS
# Each SRAM with its halo, clipped to the core. Only the state and kick-parameter keep-outs overlap,
# beside the state SRAM's east face.
set macro_area [expr {$state_width * $state_height + $kparam_width * $kparam_height \
  + $gain_width * $gain_height + $cov_width * $cov_height}]
set blocked [expr {($state_width + $halo) * ($state_height + $halo) \
  + ($kparam_width + 2 * $halo) * ($kparam_height + $halo) \
  + ($gain_width + 2 * $halo) * ($gain_height + $halo) \
  + ($cov_width + $halo) * ($cov_height + $halo) \
  - $halo * ($kparam_height + $halo)}]

# WIDTH
# The core is a whole number of sites and rows, and the covariance SRAM must land on a site, so the
# covariance and gain SRAMs can stand up to a site and a row short of the east and north edges.
set fixed_width [expr {$state_width + $gain_width + $cov_width + 4 * $halo}]
set logic_area [expr {$cell_area / $::env(FP_UTILIZATION)}]
set logic_width [expr {($logic_area + $blocked) / $core_height - $fixed_width}]
lassign [split_logic_width $logic_width $kparam_width] state_region gain_region
if {$gain_region < $::env(FP_GAIN_REGION_MIN)} {
  utl::warn FLW 902 "Gain-pipeline region widened from [format %.1f $gain_region] um."
  set gain_region $::env(FP_GAIN_REGION_MIN)
}
set cov_x [snap_up [expr {$fixed_width - $cov_width + $state_region + $gain_region}] $site_width]
set core_width [snap_up [expr {$cov_x + $cov_width}] $site_width]

# OUTLINE
set margin_x $::env(FP_MARGIN_X)
set margin_y $::env(FP_MARGIN_Y)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

set utilization [expr {$cell_area / ($core_width * $core_height - $blocked)}]
puts [format "Outline: cells %.0f um2 (with scan flops and tie cells), macros %.0f um2, keep-outs %.0f um2" \
  $cell_area $macro_area [expr {$blocked - $macro_area}]]
puts [format "Outline: state-path region %.1f um, gain-pipeline region %.1f um, core %.2f x %.2f um" \
  $state_region $gain_region $core_width $core_height]
puts [format "Outline: utilization %.1f%% of the core outside macros and keep-outs" [expr {100 * $utilization}]]
