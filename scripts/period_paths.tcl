# Setup endpoints of a signed-off layout at another core period, from the sign-off's own
# netlists, parasitics and effective constraints. The core period and the port budgets that are
# half of it are scaled to PERIOD before the constraints are read.
set table $::env(TABLE)

# DESIGN
foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(NETLIST) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# PARASITICS
read_spef $::env(SPEF)
set lanes [get_cells -quiet -filter "ref_name == bbf_lane" *]
if {[info exists ::env(LANE_SPEF)]} {
  if {![llength $lanes]} {
    error "LANE_SPEF is set but $::env(DESIGN) holds no bbf_lane instance"
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
}

# CONSTRAINTS
set source [open $::env(SDC)]
set text [read $source]
close $source
if {![regexp {create_clock -name (core_clk|clk) -period ([\d.]+)} $text -> clock old_period]} {
  error "$::env(SDC) has no core clock"
}
set new_period $::env(PERIOD)
set old_half [format %.6f [expr {$old_period / 2.0}]]
set new_half [format %.6f [expr {$new_period / 2.0}]]
set text [regsub "(create_clock -name $clock -period )$old_period" $text "\\1$new_period"]
set pattern [format {(set_(input|output)_delay )%s( -clock \[get_clocks \{%s\}\] -max)} $old_half $clock]
set halves [regsub -all -- $pattern $text "\\1$new_half\\3" text]
set copy [open $table.sdc w]
puts -nonewline $copy $text
close $copy
set_cmd_units -capacitance fF
read_sdc $table.sdc
puts "core clock $clock: period $old_period -> $new_period ns, $halves port budgets $old_half -> $new_half ns"

# ENDPOINTS
# One line per endpoint: slack, start and end pins, their cells' masters, the clock arrivals at the
# launching and capturing registers, and the lane pins that the path crosses.
proc clock_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach name {CLK CLK_A CLK_B A_CLK B_CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $clock_pin]} {
      return [format %.4f [get_property $clock_pin arrival_max_rise]]
    }
  }
  return ""
}

proc master_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# SLACK_MAX widens the list to endpoints that pass by less than it.
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set channel [open $table w]
puts $channel "slack\tstart\tend\tstart_master\tend_master\tlaunch_clock\tcapture_clock\tlane_pins"
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set crossed {}
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^u_lane\d/[a-z_]+} $name base] && [regexp {^u_lane\d/[^/]+$} $name]} {
      lappend crossed $name
    }
  }
  puts $channel [join [list [format %.4f [get_property $end slack]] $start $finish [master_of $start] \
    [master_of $finish] [clock_arrival $start] [clock_arrival $finish] [join $crossed ,]] "\t"]
}
close $channel
puts "[llength $ends] endpoints under $slack_max ns of slack in $table"
