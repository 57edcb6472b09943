# Times the setup and hold checks of each input on the routed design at the slews of its check tables.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# SESSION OF THE TIMING MODEL
# The constraints are those that the timing model was written under, with loads in fF and no
# drivers, so each pin is driven by an ideal ramp as in the model's tables.
set_cmd_units -capacitance fF
read_sdc $::env(SDC_FILE)
set_cmd_units -capacitance pF
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# POINTS
set stream [open $::env(POINTS_IN)]
gets $stream
set points {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "point not understood: $line"
  }
  lassign $fields pin clock type edge related constrained
  if {![regexp {^(setup|hold)_(rising|falling)$} $type] || $edge ni {rise fall}} {
    error "check not understood: $line"
  }
  dict lappend points $pin [list $clock $type $edge $related [split $constrained ,]]
}
close $stream

# CHECKS
# The arc of a check is the data delay plus the library time less the clock insertion, read from a
# zero budget on the table's clock. A setup table stands for every setup and recovery check behind
# the pin, and a hold table for every hold and removal check, so the worst of each is taken.
proc worst_arc {port edge clock clock_edge check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set roles [expr {$check eq "setup" ? {setup recovery} : {hold removal}}]
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -${clock_edge}_to $clock -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end check_role] ni $roles} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    set edge_time [expr {[$end target_clk_time] * 1e9}]
    set arc [expr {$check eq "setup" ? $edge_time - $slack : -$slack - $edge_time}]
    if {$worst eq "" || $arc > $worst} {
      set worst $arc
    }
  }
  return $worst
}

# The port's own exceptions are lifted, because the timing model leaves the bounds on its pins out
# of the arcs. The clock pin takes the table's first slew.
set output [open $::env(CHECKS_OUT) w]
puts $output [join {pin clock type edge related constrained arc} \t]
set clock_slews {}
set count 0
suppress_msg 3442
dict for {pin tables} $points {
  set port [get_ports $pin]
  if {[llength $port] != 1} {
    error "no input $pin in the design"
  }
  unset_path_exceptions -from $port
  foreach table $tables {
    lassign $table clock_name type edge related constrained
    regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge
    set clock [get_clocks $clock_name]
    set clock_port [get_property $clock sources]
    if {[llength $clock_port] != 1} {
      error "$clock_name has [llength $clock_port] source pins"
    }
    # Most inputs have a budget on one clock only, so the notes on the others are muted.
    foreach other [all_clocks] {
      unset_input_delay -clock $other $port
    }
    set_input_delay 0 -clock $clock $port
    if {![dict exists $clock_slews $clock_name] || [dict get $clock_slews $clock_name] != $related} {
      set_input_transition $related $clock_port
      dict set clock_slews $clock_name $related
    }
    foreach slew $constrained {
      set_input_transition $slew $port
      set arc [worst_arc $port $edge $clock [expr {$clock_edge eq "rising" ? "rise" : "fall"}] $check]
      if {$arc eq ""} {
        error "no $check check from $pin ($edge) at $clock_name with $slew ns at the pin"
      }
      puts $output [join [list $pin $clock_name $type $edge $related $slew [format %.6f $arc]] \t]
      incr count
    }
  }
  set_input_transition 0 $port
}
close $output
puts "timed $count checks of [dict size $points] inputs"
