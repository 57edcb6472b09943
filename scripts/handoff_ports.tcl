# Moves the port budgets of a plain SDC view so that each port gives the slack that it has behind the
# sign-off drivers, and writes the reset arcs for the Liberty view.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# SLACKS BEHIND THE DRIVERS
set stream [open $::env(PORTS_IN)]
gets $stream
set driven {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] port side edge slack
  dict set driven $port,$side,$edge $slack
}
close $stream

# SLACKS AT THE PINS
# A setup slack that is larger from the pins than behind the drivers moves the -max budget up, and
# a hold slack moves the -min budget down by the same amount.
set stream [open $::env(SDC_FILE)]
set lines [split [read $stream] \n]
close $stream
set largest {input 0.0 output 0.0}
set moved {input 0 output 0}
set result {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay (\S+) -(rise|fall) -(max|min) (.*\[get_ports \{([^\}]*)\}\])$} $line \
      -> direction value edge side rest port] && [dict exists $driven $port,$side,$edge]} {
    set option [expr {$direction eq "input" ? "from" : "to"}]
    set end [lindex [find_timing_paths -${edge}_$option [get_ports $port] -path_delay $side] 0]
    if {$end eq "" || [$end is_unconstrained]} {
      error "$port has a $side path behind the drivers and none from its pin"
    }
    set change [expr {[$end slack] * 1e9 - [dict get $driven $port,$side,$edge]}]
    set value [expr {$side eq "max" ? $value + $change : $value - $change}]
    dict set largest $direction [expr {max([dict get $largest $direction], abs($change))}]
    dict incr moved $direction
    set line "set_${direction}_delay [format %.4f $value] -$edge -$side $rest"
  }
  lappend result $line
}
set stream [open $::env(SDC_FILE) w]
puts -nonewline $stream [join $result \n]
close $stream
dict for {direction count} $moved {
  puts "moved $count $direction budgets, the largest by [format %.4f [dict get $largest $direction]] ns"
}

# RESET ARCS
# The timing model has no recovery or removal arcs. Each reset pin that reaches flops straight is
# timed from the clock edge at the pin, with the slew of the plain SDC, no uncertainty and no
# exception of its own, and the worst check per clock becomes the arc: recovery is the period less
# the slack, removal the negative slack.
set stream [open $::env(ARCS_OUT) w]
puts $stream "pin\tclock\ttype\tvalue\tend"
set_clock_uncertainty 0 [all_clocks]
foreach name $::env(RESET_PINS) {
  set port [get_ports $name]
  unset_path_exceptions -from $port
  set add {}
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $port
    set add -add_delay
  }
  foreach clock [all_clocks] {
    foreach {side check type} {max recovery recovery_rising min removal removal_rising} {
      set worst ""
      foreach end [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1] {
        if {[$end check_role] eq $check && ($worst eq "" || [$end slack] < [$worst slack])} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        continue
      }
      set slack [expr {[$worst slack] * 1e9}]
      set period [expr {[[get_clocks $clock] period] * 1e9}]
      set value [expr {$check eq "recovery" ? $period - $slack : -$slack}]
      puts $stream [join [list $name [get_name $clock] $type [format %.5f $value] [get_full_name [$worst pin]]] \t]
    }
  }
}
close $stream
