set block [ord::get_db_block]

# GRID CONNECTIVITY
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning \
    -error_file $::env(REPORTS_DIR)/2_grid_[string tolower $net_name].rpt
}

# VIAS BY LAYER
# Via boxes are filed by their lowest layer and a 50 um bucket, so each bar looks at its neighbours only.
set bucket [expr {50 * [$block getDbUnitsPerMicron]}]
set vias [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via == "NULL"} {
        set via [$sbox getBlockVia]
      }
      set layer [[$via getBottomLayer] getName]
      set box [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      for {set bx [expr {[$sbox xMin] / $bucket}]} {$bx <= [$sbox xMax] / $bucket} {incr bx} {
        for {set by [expr {[$sbox yMin] / $bucket}]} {$by <= [$sbox yMax] / $bucket} {incr by} {
          dict lappend vias "$layer,$bx,$by" $box
        }
      }
    }
  }
}

# MACRO SUPPLY BARS
# The grid check passes a macro that one bar joins, so every bar of every supply pin must carry a via
# of its own net.
set open_bars 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {$net == "NULL"} {
      utl::warn FLW 930 "[$inst getName]/[$mterm getName] is on no net."
      incr open_bars
      continue
    }
    set bars 0
    set reached 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        set rect [$geometry getBox]
        $transform apply $rect
        incr bars
        set found 0
        for {set bx [expr {[$rect xMin] / $bucket}]} {!$found && $bx <= [$rect xMax] / $bucket} {incr bx} {
          for {set by [expr {[$rect yMin] / $bucket}]} {!$found && $by <= [$rect yMax] / $bucket} {incr by} {
            if {![dict exists $vias "$layer,$bx,$by"]} {
              continue
            }
            foreach box [dict get $vias "$layer,$bx,$by"] {
              lassign $box via_net x0 y0 x1 y1
              if {$via_net == [$net getName] && $x0 < [$rect xMax] && $x1 > [$rect xMin] \
                  && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                set found 1
                break
              }
            }
          }
        }
        incr reached $found
      }
    }
    puts [format "Supply %s/%s on %s: %d of %d bars reached" [$inst getName] [$mterm getName] \
      [$net getName] $reached $bars]
    incr open_bars [expr {$bars - $reached}]
  }
}
if {$open_bars > 0} {
  utl::error FLW 931 "$open_bars macro supply bars have no via."
}
