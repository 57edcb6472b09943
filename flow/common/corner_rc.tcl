source $::env(PLATFORM_DIR)/setRC.tcl

# CORNER SPREAD
# The platform's values are nominal. Each corner gets them again with its capacitance scaled as in
# its views, so that repair sees the slow corner with the wires that sign-off times. A session of
# one corner (CORNER) scales the values of all.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach item $::env(VIEW_CORNERS) {
  lassign [split $item :] corner scale
  if {[info exists ::env(CORNER)]} {
    if {$corner != $::env(CORNER)} {
      continue
    }
    set scene {}
  } elseif {$corner in $::env(CORNERS)} {
    set scene [list -corner $corner]
  } else {
    continue
  }
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [lrange $line 1 end]
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
    }
    [lindex $line 0] {*}$words {*}$scene
  }
}

# Extracted parasitics of this corner: the nominal SPEF with its capacitance unit scaled
proc read_corner_spef {nominal copy} {
  set scale [dict get [string map {: " "} $::env(VIEW_CORNERS)] $::env(CORNER)]
  set source [open $nominal]
  set text [read $source]
  close $source
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 950 "$nominal gives its capacitance in another unit than 1 PF."
  }
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_spef $copy
}
