# Times the ports of one level through its views alone and holds each slack against the sign-off.
set failures {}
set tolerance 0.010

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc verdict {} {
  if {[llength $::failures]} {
    puts "PORT CHECK FAIL ($::env(LABEL), [llength $::failures] of the checks)"
    exit 1
  }
  puts "PORT CHECK PASS ($::env(LABEL))"
  exit 0
}

# VIEWS
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(BLOCK_LEF)] {
  if {[catch {read_lef $lef} message]} {
    fail "LEF $lef does not read: $message"
    verdict
  }
}
foreach lib [list $::env(CELL_LIB) $::env(BLOCK_LIB)] {
  if {[catch {read_liberty $lib} message]} {
    fail "Liberty $lib does not read: $message"
    verdict
  }
}
if {[catch {read_verilog $::env(WRAPPER)} message] || [catch {link_design $::env(WRAPPER_TOP)} message]} {
  fail "the wrapper $::env(WRAPPER_TOP) does not link: $message"
  verdict
}
set instance [get_cells -quiet $::env(INSTANCE)]
if {[llength $instance] != 1 || [get_property [get_lib_cells -of_objects $instance] name] ne $::env(LEVEL)} {
  fail "$::env(WRAPPER_TOP) holds no $::env(INSTANCE) of $::env(LEVEL)"
  verdict
}

# The plain SDC must stand alone.
set stream [open $::env(BLOCK_SDC)]
set text [read $stream]
close $stream
if {[regexp -line {^\s*(source|read_sdc|include)\s} $text]} {
  fail "$::env(BLOCK_SDC) reads another file"
}
if {[catch {read_sdc $::env(BLOCK_SDC)} message]} {
  fail "$::env(BLOCK_SDC) does not read: $message"
  verdict
}
set_propagated_clock [all_clocks]
set uncompared {}
regexp -line {^# Not carried: .*, from (.*)$} $text -> uncompared

# SIGN-OFF SLACKS
# Each line of the sign-off facts gives the worst path of one end point. A port's slack is the worst
# line that ends at it (outputs) or starts from it (inputs).
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
if {[catch {open $::env(SIGNOFF_FACTS)} stream]} {
  fail "no sign-off facts: $stream"
  verdict
}
set signoff [dict create]
set lines 0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $::env(SIDE)} {
    continue
  }
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    fail "sign-off line not understood: $line"
    continue
  }
  incr lines
  lassign $fields - - role - slack end start
  set port ""
  if {[dict exists $ports $end] && [dict get $ports $end] eq "output"} {
    set port $end
  } elseif {[dict exists $ports $start] && [dict get $ports $start] eq "input"} {
    set port $start
  }
  if {$port eq ""} {
    continue
  }
  if {![dict exists $signoff $port] || $slack < [lindex [dict get $signoff $port] 0]} {
    dict set signoff $port [list $slack $role]
  }
}
close $stream
if {!$lines} {
  fail "$::env(SIGNOFF_FACTS) holds no $::env(SIDE) slacks"
  verdict
}

# PORT SLACKS THROUGH THE VIEWS
proc view_slack {port direction} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option [get_ports $port] -path_delay $::env(SIDE) -group_path_count 1000 \
      -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [$end check_role]]
    }
  }
  return $worst
}

set compared 0
set largest 0.0
puts [format "%-16s %-13s %10s %10s %8s" port role sign-off views diff]
foreach port [lsort -dictionary [dict keys $signoff]] {
  lassign [dict get $signoff $port] expected role
  set found [view_slack $port [dict get $ports $port]]
  if {$port in $uncompared} {
    puts [format "%-16s %-13s %10.4f %10s   not compared, bound left out of the view" $port $role $expected \
      [expr {$found eq "" ? "-" : [format %.4f [lindex $found 0]]}]]
    continue
  }
  if {$found eq ""} {
    fail "$port has a $::env(SIDE) path in the sign-off ($role, $expected ns) and none through the views"
    continue
  }
  set slack [lindex $found 0]
  set difference [expr {$slack - $expected}]
  set largest [expr {max($largest, abs($difference))}]
  incr compared
  puts [format "%-16s %-13s %10.4f %10.4f %8.4f" $port $role $expected $slack $difference]
  if {abs($difference) > $tolerance} {
    fail "$port: [format %.4f $slack] ns through the views, [format %.4f $expected] ns in the sign-off"
  }
}
puts "compared $compared ports, largest difference [format %.4f $largest] ns"

# Ports that the views time and the sign-off does not report are listed, not judged.
set extra {}
dict for {port direction} $ports {
  if {![dict exists $signoff $port] && [view_slack $port $direction] ne ""} {
    lappend extra $port
  }
}
puts "timed through the views only: [expr {[llength $extra] ? [lsort -dictionary $extra] : "none"}]"

# SCAN SHIFT
# Every scan input and scan_en need a check at the clock pin of their domain, and every scan output
# an arc from it.
foreach name $::env(SCAN_PORTS) {
  foreach port [get_ports $name] {
    set label [get_full_name $port]
    set found [view_slack $label [get_property $port direction]]
    if {$found eq ""} {
      fail "scan port $label has no $::env(SIDE) arc through the views"
    } else {
      puts [format "scan %-14s %-13s %10.4f" $label [lindex $found 1] [lindex $found 0]]
    }
  }
}

# RESET RELEASE
# The release is timed with the port exceptions lifted, from the budget of the SDC where it gives
# one and else from each clock edge at the pin. Every reset pin needs a recovery or removal check
# (by side) against some clock.
set check [expr {$::env(SIDE) eq "max" ? "recovery" : "removal"}]
foreach name $::env(RESET_PINS) {
  set port [get_ports $name]
  unset_path_exceptions -from $port
  if {![regexp "set_input_delay \[^\n\]*\\{$name\\}" $text]} {
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock -add_delay $port
    }
  }
  set timed 0
  foreach clock [all_clocks] {
    foreach end [find_timing_paths -from $port -to $clock -path_delay $::env(SIDE) -group_path_count 1000 \
        -endpoint_path_count 1] {
      if {[$end check_role] ne $check} {
        continue
      }
      incr timed
      puts [format "reset %-12s %-10s %-9s slack %8.4f ns" $name [get_name $clock] $check [expr {[$end slack] * 1e9}]]
    }
  }
  if {!$timed} {
    fail "reset pin $name has no $check arc through the views"
  }
}

verdict
