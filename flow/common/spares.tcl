# SPARE CELLS
# Clusters of spare gates for metal-only changes, about one cell in a hundred of the level's logic.
# Their inputs are tied low and their outputs left open. They are placed after scan stitching, so
# no chain reaches them. The flop is not marked dont_touch, because the tree builder stops on a
# dont_touch flop.
set block [ord::get_db_block]
set spare_kinds {
  inv sg13g2_inv_2 {A} 1
  nand sg13g2_nand2_2 {A B} 1
  nor sg13g2_nor2_2 {A B} 1
  mux sg13g2_mux2_2 {A0 A1 S} 2
  buf sg13g2_buf_4 {A} 2
  flop sg13g2_dfrbpq_1 {D CLK RESET_B} 1
}
set spare_tie sg13g2_tielo

set cluster_size 0
foreach {kind cell inputs count} $spare_kinds {
  incr cluster_size $count
}

# ANCHORS
# The clusters follow the logic that a later change is likely to touch. SPARE_UNITS names those
# units by instance prefix; without it every logic cell counts.
set units {}
if {[info exists ::env(SPARE_UNITS)]} {
  set units $::env(SPARE_UNITS)
}
set logic_cells 0
set anchors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  incr logic_cells
  set name [$inst getName]
  set wanted_unit [expr {[llength $units] == 0}]
  foreach unit $units {
    if {[string match "${unit}.*" $name] || [string match "${unit}/*" $name]} {
      set wanted_unit 1
      break
    }
  }
  if {$wanted_unit} {
    lassign [$inst getLocation] x y
    lappend anchors [list $x $y]
  }
}
set wanted [expr {max(1, int(ceil(0.01 * $logic_cells / $cluster_size)))}]
if {[info exists ::env(SPARE_CLUSTERS)]} {
  set wanted [expr {max($wanted, $::env(SPARE_CLUSTERS))}]
}
if {[llength $anchors] < $wanted} {
  utl::error FLW 981 "Only [llength $anchors] cells of the units $units for $wanted spare clusters."
}

# CENTRES
# Lloyd's k-means over the anchor cells, started from anchors spread evenly through the list,
# which holds the units in netlist order. Each cluster then stands amid the cells it serves.
set centres {}
set step [expr {double([llength $anchors]) / $wanted}]
for {set index 0} {$index < $wanted} {incr index} {
  lappend centres [lindex $anchors [expr {int(($index + 0.5) * $step)}]]
}
for {set round 0} {$round < 30} {incr round} {
  set sums [lrepeat $wanted {0 0 0}]
  foreach anchor $anchors {
    lassign $anchor x y
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $sums $best] sx sy count
    lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set moved 0
  set index 0
  foreach sum $sums {
    lassign $sum sx sy count
    if {$count > 0} {
      set centre [list [expr {round(double($sx) / $count)}] [expr {round(double($sy) / $count)}]]
      if {$centre ne [lindex $centres $index]} {
        set moved 1
      }
      lset centres $index $centre
    }
    incr index
  }
  if {!$moved} {
    break
  }
}

# REACH
# Where SPARE_REACH is set, a cluster is added at the flop farthest from every centre until no flop
# of the level is farther than that (um, Manhattan), since k-means leaves sparse logic far from
# the clusters that dense units draw.
if {[info exists ::env(SPARE_REACH)]} {
  set reach [expr {$::env(SPARE_REACH) * [$block getDbUnitsPerMicron]}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
      lappend flops [$inst getLocation]
    }
  }
  while {1} {
    set farthest {}
    set farthest_distance -1
    foreach flop $flops {
      lassign $flop x y
      set nearest inf
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$nearest > $farthest_distance} {
        set farthest_distance $nearest
        set farthest $flop
      }
    }
    if {$farthest_distance <= $reach} {
      break
    }
    lappend centres $farthest
    utl::info FLW 985 [format "Spare cluster %d added at (%.1f, %.1f) um, %.0f um from the others." \
      [llength $centres] {*}[lmap value $farthest {expr {$value / double([$block getDbUnitsPerMicron])}}] \
      [expr {$farthest_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# CLUSTERS
# Each cluster starts on the row nearest its centre, where the row leaves room for it, and the
# detailed placement below makes room among the logic.
set micron [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set room [expr {40 * $micron}]
proc spare_spot {block x y room site_width} {
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $room} {
      continue
    }
    set sx [expr {min(max($x, [$box xMin]), [$box xMax] - $room)}]
    set sx [expr {$sx - ($sx - [$box xMin]) % $site_width}]
    set distance [expr {abs($sx - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $sx [$box yMin]]
    }
  }
  return $best
}
set db [ord::get_db]
set index 0
foreach centre $centres {
  lassign [spare_spot $block {*}$centre $room $site_width] x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_tie_$index]
  set net [odb::dbNet_create $block spare_tie_net_$index]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$tie findITerm L_LO] connect $net
  set x [expr {$x + [[$tie getMaster] getWidth]}]
  foreach {kind cell inputs count} $spare_kinds {
    for {set member 0} {$member < $count} {incr member} {
      set name [expr {$count > 1 ? "spare_${kind}_${index}_$member" : "spare_${kind}_$index"}]
      set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach pin $inputs {
        [$inst findITerm $pin] connect $net
      }
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  incr index
}
global_connect
set_dont_touch [get_cells -quiet {spare_tie_* spare_inv_* spare_nand_* spare_nor_* spare_mux_* spare_buf_*}]
set_dont_touch [get_nets spare_tie_net_*]
utl::info FLW 980 [format "Placed %d spare clusters of %d cells amid %d anchor cells, for %d logic cells." \
  $index $cluster_size [llength $anchors] $logic_cells]
detailed_placement
check_placement -verbose
