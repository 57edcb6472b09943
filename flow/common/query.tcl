proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "No macro instance matches $pattern."
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The edge of a macro's LEF outline that all its signal pins touch
proc pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] <= 0} {
          lappend edges south
        } elseif {[$box yMax] >= $height} {
          lappend edges north
        } elseif {[$box xMin] <= 0} {
          lappend edges west
        } elseif {[$box xMax] >= $width} {
          lappend edges east
        } else {
          lappend edges inside
        }
      }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    utl::error FLW 905 "[$master getName] has signal pins on [join $edges {, }], not on one edge."
  }
  return $edges
}

# The orientation that turns a macro's pin edge to the given side, upright ones first
proc orientation_facing {master side} {
  set normals {south {0 -1} north {0 1} east {1 0} west {-1 0}}
  lassign [dict get $normals [pin_edge $master]] x y
  set turned [dict create R0 [list $x $y] MX [list $x [expr {-$y}]] MY [list [expr {-$x}] $y] \
    R180 [list [expr {-$x}] [expr {-$y}]] R90 [list [expr {-$y}] $x] R270 [list $y [expr {-$x}]]]
  dict for {orient vector} $turned {
    if {$vector == [dict get $normals $side]} {
      return $orient
    }
  }
}

# The side that FP_MACRO_FACING gives an instance's pins
proc wanted_facing {inst} {
  foreach item $::env(FP_MACRO_FACING) {
    set split [string last : $item]
    if {[string match [string range $item 0 [expr {$split - 1}]] [$inst getName]]} {
      return [string range $item [expr {$split + 1}] end]
    }
  }
  utl::error FLW 906 "FP_MACRO_FACING has no side for [$inst getName]."
}
