# SIGN-OFF RESISTANCES
# The platform's setRC.tcl sets each via layer to 2 ohm (TopVia1 0.4, TopVia2 0.22), a tenth of
# the technology LEF, and set_layer_rc writes that into the database, where the final extraction
# reads the vias' resistance. The sign-off sets the cut layers back to the LEF and extracts with the
# same rules file, whose table gives each metal's resistance; a metal's resistance in the database
# is not read by the extraction. So that the estimates and the final extraction agree with the
# sign-off, every layer here takes the sign-off's value: a via layer the LEF's RESISTANCE per cut,
# a metal layer the rules' RESOVER value per length. The clock's non-default rule keeps the default
# width (it only doubles the spacing), so its wires take the same values.
proc signoff_layer_resistances {} {
  set found {}
  # Cut layers: RESISTANCE in ohm per cut in the technology LEF, given here in kOhm.
  set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$::env(PLATFORM_DIR)/lef/sg13g2_tech.lef"}]
  set source [open $tech_lef]
  set layer ""
  set type ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> kind]} {
      set type $kind
    } elseif {$type == "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer [expr {$ohms * 1e-3}]
    }
  }
  close $source
  # Metal layers: the rules' RESOVER table, in ohm per nm, which is kOhm per um. The table has one
  # width per layer and the same value at every spacing; the first row is taken.
  set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
  set source [open $rules]
  set level ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^Metal (\d+) RESOVER 0\s*$} $line -> number]} {
      set level $number
    } elseif {$level != "" && [regexp {^\s*[0-9.eE+-]+\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s+([0-9.eE+-]+)\s*$} $line -> value]} {
      dict set found "Metal$level" $value
      set level ""
    }
  }
  close $source
  foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2 Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $found $layer]} {
      utl::error FLW 951 "No sign-off resistance found for $layer in $tech_lef or $rules."
    }
  }
  return $found
}
set signoff_resistance [signoff_layer_resistances]

# Wires of the estimates before routing, per um of wire: WIRE_RESISTANCE of the level, as
# clock:OHMS signal:OHMS, measured on the sign-off's extraction of the level (resistance of its
# clock and signal nets over their routed length, vias included).
if {![info exists ::env(WIRE_RESISTANCE)]} {
  utl::error FLW 952 "WIRE_RESISTANCE is not set."
}
set signoff_wire_resistance {}
foreach item $::env(WIRE_RESISTANCE) {
  lassign [split $item :] kind ohms
  dict set signoff_wire_resistance -$kind [expr {$ohms * 1e-3}]
}

# The platform's lines with the sign-off's resistance in place of its own.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines {}
foreach line [split [read $rc_file] "\n"] {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
    continue
  }
  set words [lrange $line 1 end]
  set at [lsearch -exact $words -resistance]
  set layer_at [lsearch -regexp $words {^-(layer|via)$}]
  if {$at >= 0 && $layer_at >= 0} {
    lset words [expr {$at + 1}] [dict get $signoff_resistance [lindex $words [expr {$layer_at + 1}]]]
  } elseif {$at >= 0} {
    set kind [lsearch -inline -regexp $words {^-(clock|signal)$}]
    if {![dict exists $signoff_wire_resistance $kind]} {
      utl::error FLW 953 "WIRE_RESISTANCE gives no value for '$line'."
    }
    lset words [expr {$at + 1}] [dict get $signoff_wire_resistance $kind]
  }
  lappend rc_lines [list [lindex $line 0] {*}$words]
}
close $rc_file
foreach line $rc_lines {
  {*}$line
}

# CORNER SPREAD
# The platform's values are nominal. Each corner gets them again with its capacitance scaled as in
# its views, so that repair sees the slow corner with the wires that sign-off times. A session of
# one corner (CORNER) scales the values of all.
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
    set words [lrange $line 1 end]
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
    }
    [lindex $line 0] {*}$words {*}$scene
  }
}

# EXTRACTED PARASITICS
# The nominal SPEF of this corner, with the corner's scale and the level's calibration
# (EXTRACTION_CAPACITANCE, as leaf:FACTOR other:FACTOR) on its capacitance. The leaf nets are the
# clock nets into registers' clock pins. The capacitance unit carries the corner and the factor of
# the other nets, and the values of the leaf nets take the ratio of the two factors.
proc read_corner_spef {nominal copy} {
  set scale [dict get [string map {: " "} $::env(VIEW_CORNERS)] $::env(CORNER)]
  if {![info exists ::env(EXTRACTION_CAPACITANCE)]} {
    utl::error FLW 954 "EXTRACTION_CAPACITANCE is not set."
  }
  set factors [string map {: " "} $::env(EXTRACTION_CAPACITANCE)]
  foreach kind {leaf other} {
    if {![dict exists $factors $kind]} {
      utl::error FLW 955 "EXTRACTION_CAPACITANCE gives no factor for $kind nets."
    }
  }
  set unit [expr {$scale * [dict get $factors other]}]
  set leaf_ratio [expr {double([dict get $factors leaf]) / [dict get $factors other]}]

  # Leaf nets
  set db [ord::get_db]
  set block [ord::get_db_block]
  set leaf_nets {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [$db findMaster [get_property [$pin instance] ref_name]]
    set net [get_nets -quiet -of_objects $pin]
    if {$master == "NULL" || [$master isBlock] || $net == ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net != "NULL" && [$db_net getSigType] == "CLOCK"} {
      dict set leaf_nets [get_full_name $net] 1
    }
  }
  if {[dict size $leaf_nets] == 0} {
    utl::error FLW 958 "No clock net reaches a register."
  }

  set source [open $nominal]
  set text [read $source]
  close $source
  if {![regsub {\*C_UNIT 1 PF\n} $text "*C_UNIT $unit PF\n" text]} {
    utl::error FLW 950 "$nominal gives its capacitance in another unit than 1 PF."
  }
  set at [string first "\n*D_NET " $text]
  if {$at < 0} {
    utl::error FLW 956 "$nominal holds no net."
  }
  set names {}
  foreach {-> key name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text 0 $at]] {
    dict set names $key [string map {\\ ""} $name]
  }

  # Total and capacitors of each leaf net
  set sections [split [string map {"\n*D_NET " "\n\x01*D_NET "} $text] "\x01"]
  set found 0
  for {set index 1} {$index < [llength $sections]} {incr index} {
    set section [lindex $sections $index]
    regexp {^\*D_NET (\S+)} $section -> key
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
    if {![dict exists $leaf_nets $name]} {
      continue
    }
    set lines {}
    set in_caps 0
    foreach line [split $section "\n"] {
      if {[string index $line 0] == "*" && ![string match {\*D_NET *} $line]} {
        set in_caps [string match {\*CAP*} $line]
      } elseif {($in_caps || [string match {\*D_NET *} $line])
                && [regexp {^(.*\s)(\S+)(\s*)$} $line -> head value tail]} {
        set line "$head[expr {$value * $leaf_ratio}]$tail"
      }
      lappend lines $line
    }
    lset sections $index [join $lines "\n"]
    incr found
  }
  if {$found != [dict size $leaf_nets]} {
    utl::error FLW 957 "$nominal holds $found of the [dict size $leaf_nets] leaf nets."
  }

  set target [open $copy w]
  puts -nonewline $target [join $sections ""]
  close $target
  read_spef $copy
}
