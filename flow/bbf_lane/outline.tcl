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
# The state and gain SRAMs are turned to stand north-south as the west and east walls. The
# kick-parameter and covariance SRAMs lie upright along the south and north edges.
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
lassign [sram_size $::env(FP_GAIN_MEM) 1] gain_width gain_height
lassign [sram_size $::env(FP_KPARAM_MEM) 0] kparam_width kparam_height
lassign [sram_size $::env(FP_COV_MEM) 0] cov_width cov_height

# HEIGHT
# Each wall leaves a few rows free at one end, the state SRAM's at the north and the gain SRAM's at
# the south. The grid's straps over a wall join the rest of the grid only through those rows' rails.
set wall_height [expr {max($state_height, $gain_height)}]
set core_height [snap_up [expr {$wall_height + $halo + $::env(FP_WALL_ROWS) * $row_height}] $row_height]

# KEEP-OUTS
# Each SRAM with the halo on its faces that border logic. The kick-parameter SRAM starts at the
# state SRAM's halo and the covariance SRAM ends at the gain SRAM's, so those halos are shared.
set macro_area [expr {$state_width * $state_height + $gain_width * $gain_height \
  + $kparam_width * $kparam_height + $cov_width * $cov_height}]
set blocked [expr {($state_width + $halo) * ($state_height + $halo) + ($gain_width + $halo) * ($gain_height + $halo) \
  + ($kparam_width + $halo) * ($kparam_height + $halo) + ($cov_width + $halo) * ($cov_height + $halo)}]

# WIDTH
# The logic between the walls takes the cell area at the target utilization. The kick-parameter
# and covariance SRAMs must both fit in that width, each with its halo.
set wall_width [expr {$state_width + $gain_width + 2 * $halo}]
set logic_area [expr {$cell_area / $::env(FP_UTILIZATION)}]
set core_width [snap_up [expr {($logic_area + $blocked) / $core_height}] $site_width]

# A revision of the base layers keeps the outline of the footprint's pin table, so that the top's
# floorplan stays. The logic between the walls then takes what is left at a lower utilization.
if {[info exists ::env(FP_PIN_TABLE)]} {
  set table [open $::env(FP_PIN_TABLE)]
  set size [lsearch -inline -regexp [split [read $table] "\n"] {^size\t}]
  close $table
  lassign [split $size "\t"] - die_width die_height
  set core_width [expr {$die_width - 2 * $::env(FP_MARGIN_X)}]
  if {abs($die_height - 2 * $::env(FP_MARGIN_Y) - $core_height) > 0.001} {
    utl::error FLW 904 [format "Core height %.2f um differs from the footprint's %.2f um." \
      $core_height [expr {$die_height - 2 * $::env(FP_MARGIN_Y)}]]
  }
}
set logic_width [expr {$core_width - $wall_width}]
if {$logic_width < max($kparam_width, $cov_width) + $halo} {
  utl::error FLW 903 [format "Logic width %.1f um is narrower than the upright SRAMs." $logic_width]
}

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
puts [format "Outline: logic %.1f um between the walls, core %.2f x %.2f um" \
  $logic_width $core_width $core_height]
puts [format "Outline: utilization %.1f%% of the core outside macros and keep-outs" [expr {100 * $utilization}]]
