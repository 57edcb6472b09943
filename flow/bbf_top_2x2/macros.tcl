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
# North row upright, south row mirrored about the x axis, so that every lane's kick pins face the
# middle band and its input pins an outer band. Each row runs west to east in the order given,
# from the plain channel east of the west region, with the column region between its two lanes.
set channel [expr {floor($::env(FP_CHANNEL) / $site_width + 1e-6) * $site_width}]
set column [snap_up $::env(FP_COLUMN) $site_width]
set west_x [expr {$core_x + [snap_up $::env(FP_WEST_REGION) $site_width] + $channel}]
set lane_master [[find_macro $::env(FP_LANES)] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set south [snap_up $::env(FP_BAND_SOUTH) $row_height]
set middle [snap_up $::env(FP_BAND_MIDDLE) $row_height]
set rows [list \
  [list $::env(FP_SOUTH_ROW) $::env(FP_SOUTH_ORIENT) [expr {$core_y + $south}]] \
  [list $::env(FP_NORTH_ROW) $::env(FP_NORTH_ORIENT) [expr {$core_y + $south + $lane_height + $middle}]]]
set lanes {}
foreach row $rows {
  lassign $row names orient y
  set x $west_x
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst == "NULL" || [$inst getMaster] != $lane_master} {
      utl::error FLW 909 "$name is not a lane of this level."
    }
    place_macro -macro_name $name -orientation $orient -exact -location [list $x $y]
    lappend lanes $inst
    set x [expr {$x + $lane_width + $column}]
  }
}

# CAPTURE SRAMS
# Against the west edge, the first at the south edge and the second at the north edge, with their
# pins facing the capture logic between them. The open part of the west region between them is
# the register bus's way from one band to another.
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

# COLUMN REGION
# The placed region between the lane columns, from the core's south edge to the north row's north
# edge, carries the nets that cross a row and the buffers on them. It holds no group, so every cell may
# stand in it.
set dbu [$block getDbUnitsPerMicron]
set column_x0 [expr {$west_x + $lane_width}]
set column_x1 [expr {$column_x0 + $column}]
set column_y1 [expr {[lindex [lindex $rows 1] 2] + $lane_height}]
set region [odb::dbRegion_create $block $::env(FP_COLUMN_REGION)]
odb::dbBox_create $region [expr {round($column_x0 * $dbu)}] [$core yMin] [expr {round($column_x1 * $dbu)}] \
  [expr {round($column_y1 * $dbu)}]
utl::info FLW 916 [format "Region %s (%.2f, %.2f) to (%.2f, %.2f)" $::env(FP_COLUMN_REGION) $column_x0 \
  [microns [$core yMin]] $column_x1 $column_y1]

# COLUMN ENTRANCES
# The column's first stretch inside each row, next to the middle band, takes no cell. There the
# through-nets between the bands already fill about two thirds of the vertical tracks, and the
# placer spilled the merge into that room, so that its local wiring overflowed Metal2 and Metal4.
set entrance $::env(FP_COLUMN_KEEPOUT)
set south_top [expr {[lindex [lindex $rows 0] 2] + $lane_height}]
set north_bottom [lindex [lindex $rows 1] 2]
foreach {y0 y1} [list [expr {$south_top - $entrance}] $south_top $north_bottom [expr {$north_bottom + $entrance}]] {
  odb::dbBlockage_create $block [expr {round($column_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($column_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  utl::info FLW 917 [format "Placement blockage (%.2f, %.2f) to (%.2f, %.2f)" $column_x0 $y0 $column_x1 $y1]
}

# UNIT BOXES
# A few units are held to boxes of their own: the sample FIFO and the distributor in the north band
# under the sample pins, the kick FIFO with its output registers in the south band over the kick pins,
# and the distributor's transport registers of the south row in the south band at those lanes' pins,
# so that their long wires lie in the full period before them and not in the half period at the lane
# pins. The placer keeps every other cell out of a box, so each box leaves a strip of its band free
# along the lane edge for the long nets and their repeaters.
# Names are matched with their escapes taken out and their brackets written as parentheses, so that a
# pattern can name a bit, as in smp_data([34][0-9])*.
proc unit_of {name patterns} {
  set plain [string map {\\ "" [ ( ] )} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

set groups {}
set member [dict create]
foreach fence $::env(FP_REGIONS) {
  lassign [split $fence =] name box patterns
  set patterns [split $patterns ,]
  lassign [split $box :] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  lappend groups $name $group
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $member [$inst getName]]} {
      continue
    }
    if {[unit_of [$inst getName] $patterns]} {
      dict set member [$inst getName] $name
      incr count
    }
  }
  utl::info FLW 910 [format "Region %s (%.2f, %.2f) to (%.2f, %.2f): %d cells of %s" $name $x0 $y0 $x1 $y1 \
    $count [join $patterns {, }]]
  if {$count == 0} {
    utl::error FLW 911 "No cell matches [join $patterns {, }] for region $name."
  }
}

# UNNAMED LOGIC
# Synthesis names registers only. A gate joins a region when, on its nets of up to FP_REGION_FANOUT
# pins, that region's cells are at least as many as the cells of no region and no other region's
# cell is among them. Rounds repeat while gates join, so that logic between registers follows them.
set max_pins $::env(FP_REGION_FANOUT)
for {set round 1} {$round <= $::env(FP_REGION_ROUNDS)} {incr round} {
  set joining [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [dict exists $member $name]} {
      continue
    }
    set tally [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] > $max_pins} {
        continue
      }
      foreach other $terms {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name} {
          dict incr tally [expr {[dict exists $member $other_name] ? [dict get $member $other_name] : ""}]
        }
      }
    }
    set regions [lsearch -all -inline -not -exact [dict keys $tally] ""]
    if {[llength $regions] == 1} {
      set region [lindex $regions 0]
      set outside [expr {[dict exists $tally ""] ? [dict get $tally ""] : 0}]
      if {[dict get $tally $region] >= $outside} {
        dict set joining $name $region
      }
    }
  }
  if {[dict size $joining] == 0} {
    break
  }
  dict for {name region} $joining {
    dict set member $name $region
  }
  utl::info FLW 914 "Round $round: [dict size $joining] gates join the regions of their nets."
}

set counts [dict create]
dict for {name region} $member {
  [dict get $groups $region] addInst [$block findInst $name]
  dict incr counts $region
}
dict for {region count} $counts {
  utl::info FLW 915 "Region $region holds $count cells."
}

# KEEP-OUTS
# Rows are cut a halo away from every macro, which leaves the west channels plain.
cut_rows -halo_width_x $halo -halo_width_y $halo
