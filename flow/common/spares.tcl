# SPARE CELLS
# Clusters of spare gates for metal-only changes stand on a regular grid over the rows, about one
# cell in a hundred of the level's logic. Their inputs are tied low and their outputs left open.
# They are placed after scan stitching, so no chain reaches them. The flop is not marked
# dont_touch, because the tree builder stops on a dont_touch flop.
set block [ord::get_db_block]
set spare_kinds {
  inv sg13g2_inv_2 {A}
  nand sg13g2_nand2_2 {A B}
  nor sg13g2_nor2_2 {A B}
  mux sg13g2_mux2_2 {A0 A1 S}
  buf sg13g2_buf_4 {A}
  flop sg13g2_dfrbpq_1 {D CLK RESET_B}
}
set spare_tie sg13g2_tielo

set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set cluster_size [expr {[llength $spare_kinds] / 3}]
set wanted [expr {int(ceil(0.01 * $logic_cells / $cluster_size))}]

# GRID
# The pitch is the largest that puts at least the wanted number of grid points on rows. Rows are
# cut around the macros and their keep-outs, so no cluster lands there.
set micron [$block getDbUnitsPerMicron]
set rows [lmap row [$block getRows] {$row getBBox}]
proc row_at {rows x y} {
  set room [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $rows {
    if {$x >= [$box xMin] && $x < [$box xMax] - $room && $y >= [$box yMin] && $y < [$box yMax]} {
      return $box
    }
  }
  return {}
}
proc grid_points {core rows pitch} {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      set box [row_at $rows $x $y]
      if {$box ne ""} {
        lappend points [list $x [$box yMin]]
      }
    }
  }
  return $points
}
set core [$block getCoreArea]
set low [expr {10 * $micron}]
set high [expr {max([$core dx], [$core dy])}]
while {$high - $low > $micron} {
  set pitch [expr {($low + $high) / 2}]
  if {[llength [grid_points $core $rows $pitch]] >= $wanted} {
    set low $pitch
  } else {
    set high $pitch
  }
}
set pitch $low
set points [grid_points $core $rows $pitch]

# CLUSTERS
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set db [ord::get_db]
set index 0
foreach point $points {
  lassign $point x y
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_tie_$index]
  set net [odb::dbNet_create $block spare_tie_net_$index]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$tie findITerm L_LO] connect $net
  set x [expr {$x + [[$tie getMaster] getWidth]}]
  foreach {kind cell inputs} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${kind}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach pin $inputs {
      [$inst findITerm $pin] connect $net
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr index
}
global_connect
set_dont_touch [get_cells -quiet {spare_tie_* spare_inv_* spare_nand_* spare_nor_* spare_mux_* spare_buf_*}]
set_dont_touch [get_nets spare_tie_net_*]
utl::info FLW 980 [format "Placed %d spare clusters of %d cells on a %.1f um grid, for %d logic cells." \
  $index $cluster_size [expr {double($pitch) / $micron}] $logic_cells]
detailed_placement
check_placement -verbose
