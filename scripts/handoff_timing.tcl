# Writes the Liberty view, the plain SDC view and the reset arcs of one level, mode and corner.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# CONSTRAINTS AS THE SIGN-OFF TIMED THEM
# The effective SDC gives its loads in fF and names the register that each port budget counts
# from. Its driving cells are held back until the Liberty view is written, because the timing
# model would count the clock driver into every arc. The session SDC without them is kept, so
# that scripts/handoff_checks.tcl times the check tables under the model's own constraints.
set stream [open $::env(SDC_IN)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set commands {}
set drivers {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    lappend drivers $line
  } else {
    lappend commands $line
  }
}
set clock_ports [lmap line [lsearch -all -inline -regexp $commands {^create_clock }] {
  if {![regexp {\[get_ports \{(\S+)\}\]$} $line -> port]} {
    error "clock source not understood: $line"
  }
  set port
}]
set data_drivers {}
foreach line $drivers {
  if {![regexp {\[get_ports \{(\S+)\}\]$} $line -> port]} {
    error "driver not understood: $line"
  }
  if {$port ni $clock_ports} {
    lappend data_drivers $line
  }
}
set session_sdc [file rootname $::env(SDC_OUT)].session.sdc
set stream [open $session_sdc w]
puts $stream [join $commands \n]
close $stream
set_cmd_units -capacitance fF
read_sdc $session_sdc
set_cmd_units -capacitance pF
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# LIBERTY VIEW
# The view carries the tree from the clock pin, so the source latency is taken out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(LIB_OUT)

# CLOCK PINS
# With the sign-off drivers in place, each clock reaches its pin after the driver's delay and with
# its slew. The plain SDC gives the pins that slew and counts every budget from the pin. The delay
# at the pin is read from the capture side of a path, which is early in a setup check and late in a
# hold check.
foreach line $drivers {
  eval $line
}
proc rising_arrival {pin clock} {
  with_output_to_variable report {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $report -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $report"
  }
  return [dict create -min $early -max $late]
}

set pin_arrivals {}
set slews {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_property $clock sources]
  if {[llength $ports] != 1} {
    error "$name has [llength $ports] source pins"
  }
  set port [lindex $ports 0]
  foreach {check side} {max -min min -max} {
    set end [lindex [find_timing_paths -to $clock -path_delay $check] 0]
    if {$end eq ""} {
      error "no $check path is captured by $name"
    }
    set source [[$end target_clk_path] start_path]
    if {[get_full_name [$source pin]] ne [get_full_name $port]} {
      error "the capture path of $name starts at [get_full_name [$source pin]]"
    }
    dict set pin_arrivals $name $side [expr {[$source arrival] * 1e9}]
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${side}_$edge]
      lappend slews "set_input_transition -$edge -$side [format %.4f $slew] \[get_ports {[get_full_name $port]}\]"
    }
  }
}

# PORT BUDGETS
# A budget counts from the register that the sign-off names, late for -max and early for -min.
# Seen from the clock pin, the clock edge that checks or launches the port is moved by the early or
# late arrival at that pin, as each side of the check takes it.
# A data input is pinned the same way: the driver's delay on the sign-off's wire goes into the
# budget, edge by edge, and its slew is given at the pin. A lumped pin load would make the driver
# slower than on the real wire.
proc drive_delays {port side} {
  set found {}
  foreach edge {rise fall} {
    with_output_to_variable report {report_checks -${edge}_from [get_ports $port] -path_delay $side -format full -digits 6}
    set name [string map {\[ \\\[ \] \\\]} $port]
    if {[regexp -line "^\\s*(\[-0-9.e]+)\\s+\[-0-9.e]+ \[\\^v\] $name \\(in\\)" $report -> delay]} {
      dict set found $edge $delay
    }
  }
  return $found
}

set pinned {}
set sourced {}
set delays {}
set kept {}
set dropped 0
set references {}
set other_side {-max -min -min -max}
foreach line $commands {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*?)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
      -> command value before pin after]} {
    if {![regexp {\[get_clocks \{(\S+)\}\]} $before -> clock]} {
      error "no clock in: $line"
    }
    if {[regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $line]} {
      error "unexpected option in: $line"
    }
    set sides [regexp -all -inline -- {-min|-max} "$before $after"]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set reference [dict get [rising_arrival [get_pins $pin] $clock] $side]
      dict set references $clock $side $pin $reference
      if {$command eq "set_input_delay"} {
        set shifted [expr {$value + $reference - [dict get $pin_arrivals $clock [dict get $other_side $side]]}]
      } else {
        set shifted [expr {$value - $reference + [dict get $pin_arrivals $clock $side]}]
      }
      set rest [regsub -all -- { -(min|max)(?= |$)} " [regsub -all { +} [string trim "$before $after"] " "]" ""]
      if {![regexp {\[get_ports \{([^\}]*)\}\]$} $rest -> port] || [llength $port] != 1} {
        error "not one port in: $line"
      }
      set drives {}
      if {$command eq "set_input_delay"} {
        set drives [drive_delays $port [string trimleft $side -]]
      } else {
        dict set sourced $port $clock $side [expr {$value - $reference}]
      }
      if {[dict size $drives] == 2} {
        dict set pinned $port 1
      } else {
        set drives {rise 0 fall 0}
      }
      dict for {edge drive} $drives {
        lappend delays "$command [format %.4f [expr {$shifted + $drive}]] -$edge $side$rest"
      }
    }
  } elseif {[regexp {^(current_design|set_propagated_clock|set_driving_cell)\M} $line]} {
    continue
  } elseif {[regexp {\[get_(cells|pins|nets) } $line]} {
    incr dropped
  } elseif {[regexp {^set_load (.*) ([-0-9.e]+) (\[get_ports .*)$} $line -> options load ports]} {
    lappend kept "set_load $options [format %.6f [expr {$load / 1000.0}]] $ports"
  } else {
    lappend kept $line
  }
}

# PLAIN SDC
set pins {}
foreach line $data_drivers {
  regexp {\[get_ports \{(\S+)\}\]$} $line -> port
  if {![dict exists $pinned $port]} {
    lappend pins $line
    continue
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [get_property [get_ports $port] slew_${side}_$edge]
      lappend pins "set_input_transition -$edge -$side [format %.4f $slew] \[get_ports {$port}\]"
    }
  }
}
set clocks [lsearch -all -inline -regexp $kept {^(create_clock|set_clock_uncertainty)}]
set derates [lsearch -all -inline -regexp $kept {^set_timing_derate}]
set cases [lsearch -all -inline -regexp $kept {^set_case_analysis}]
set loads [lsearch -all -inline -regexp $kept {^set_load}]
set exceptions [lsearch -all -inline -regexp $kept {^set_(false_path|max_delay|min_delay|multicycle_path)}]
set limits [lsearch -all -inline -regexp $kept {^set_max_transition}]
foreach line $kept {
  if {$line ni [concat $clocks $derates $limits $cases $loads $exceptions]} {
    error "no section for: $line"
  }
}

# A bound that ignores the clock latency ends on flops at many arrivals, which no arc from the
# clock pin can stand for. It is left out and named, and the reset arcs time those pins instead.
set unbound {}
foreach line [lsearch -all -inline -regexp $exceptions {-ignore_clock_latency}] {
  foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
    lappend unbound $port
  }
}
set exceptions [lsearch -all -inline -not -regexp $exceptions {-ignore_clock_latency}]
set stream [open $::env(SDC_OUT) w]
puts $stream "# Generated by scripts/handoff_timing.tcl from the routed $::env(LEVEL), $::env(MODE) mode, $::env(CORNER) corner."
puts $stream "# Budgets count from the clock pins, and scripts/handoff_ports.tcl then moves them by the effect of"
puts $stream "# the sign-off drivers. The Liberty view of the same mode and corner carries the clock tree,"
puts $stream "# and $dropped exceptions on the block's own cells are left to it."
puts $stream "\n# CLOCKS"
puts $stream "# Each clock reaches its pin after the sign-off's driver, given as source latency from its early"
puts $stream "# arrival at the pin, so that a path launched by one clock and captured by another (scan_en in"
puts $stream "# shift) sees the two pins as far apart as in the sign-off. Within one clock it cancels."
set latencies [lmap clock [lsort [dict keys $pin_arrivals]] {
  format "set_clock_latency -source %.4f \[get_clocks {%s}\]" [dict get $pin_arrivals $clock -min] $clock
}]
puts $stream [join [concat $clocks $latencies $slews] \n]
puts $stream "\n# DERATES"
puts $stream [join $derates \n]
puts $stream "\n# TRANSITION LIMITS"
puts $stream [join $limits \n]
puts $stream "\n# MODE"
puts $stream [join $cases \n]
puts $stream "\n# DATA INPUTS AND LOADS"
puts $stream "# Inputs with a budget carry their driver's delay in it and its slew at the pin."
puts $stream [join [concat $pins $loads] \n]
puts $stream "\n# REFERENCE EDGES"
foreach clock [lsort [dict keys $pin_arrivals]] {
  foreach side {-max -min} {
    if {![dict exists $references $clock $side]} {
      continue
    }
    dict for {pin reference} [dict get $references $clock $side] {
      set arrival [dict get $pin_arrivals $clock $side]
      puts $stream [format "# %s %s: %.4f ns at %s, %.4f ns at the clock pin" $clock $side $reference $pin $arrival]
    }
  }
}
puts $stream "\n# PORT BUDGETS"
puts $stream [join [lsort -unique $delays] \n]
if {[llength $unbound]} {
  puts $stream "\n# BOUNDS LEFT OUT"
  puts $stream "# Not carried: the sign-off bound that ignores the clock latency, from [lsort -unique $unbound]"
}
puts $stream "\n# PORT EXCEPTIONS"
puts $stream [join $exceptions \n]
close $stream

# PORT SLACKS WITH THE DRIVERS
# The port wire reaches its loads later behind a driver than behind a ramp at the pin. On the clock
# pin the driver gives the first tree buffer a sharper edge than the ramp does, so the registers see
# the clock sooner, counted from the pin. These slacks, with the sign-off's uncertainty, let
# scripts/handoff_ports.tcl move each pinned input budget and each output budget by the difference.
foreach line [lsearch -all -inline -regexp $commands {^set_clock_uncertainty }] {
  eval $line
}

# The timer checks an output budget on a reference pin from the register's early arrival, with a
# pessimism credit on the common clock path, where the sign-off takes the late arrival. The output
# budgets are therefore set again as plain numbers, counted from the clock source.
dict for {port clocks} $sourced {
  dict for {clock sides} $clocks {
    unset_output_delay -clock [get_clocks $clock] [get_ports $port]
    dict for {side value} $sides {
      set_output_delay $value $side -clock [get_clocks $clock] -add_delay [get_ports $port]
    }
  }
}

set stream [open $::env(PORTS_OUT) w]
puts $stream "port\tside\tedge\tslack"
foreach {ports option} [list [dict keys $pinned] from [dict keys $sourced] to] {
  foreach port [lsort -dictionary $ports] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_$option [get_ports $port] -path_delay $side] 0]
        if {$end ne "" && ![$end is_unconstrained]} {
          puts $stream [join [list $port $side $edge [format %.6f [expr {[$end slack] * 1e9}]]] \t]
        }
      }
    }
  }
}
close $stream
