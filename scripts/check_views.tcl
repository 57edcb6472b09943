set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc verdict {} {
  if {[llength $::failures]} {
    puts "VIEWS CHECK FAIL ([llength $::failures] of the checks)"
    exit 1
  }
  puts "VIEWS CHECK PASS"
  exit 0
}

# VIEWS
# A file that does not read ends the check here, since nothing after it would mean anything.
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

# WRAPPER
if {[catch {read_verilog $::env(WRAPPER)} message] || [catch {link_design views_wrapper} message]} {
  fail "the wrapper does not link: $message"
  verdict
}
set block [ord::get_db_block]
set top [$block findInst u_top]
if {$top eq "NULL" || [[$top getMaster] getName] ne "bbf_top"} {
  fail "the wrapper holds no instance u_top of bbf_top"
  verdict
}
set master [$top getMaster]
set cell [get_lib_cells -quiet */bbf_top]
if {[llength $cell] != 1} {
  fail "bbf_top is in [llength $cell] Liberty libraries, not one"
  verdict
}
puts "linked views_wrapper: u_top is a [$master getType] of [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um"

# PINS
# The wrapper's named connections are read from its text, because a connection to a pin that
# the LEF lacks is dropped with a warning at link time.
set stream [open $::env(WRAPPER)]
set text [read $stream]
close $stream
if {![regexp {bbf_top\s+u_top\s*\(([^;]*)\);} $text -> connections]} {
  fail "no instance u_top of bbf_top in $::env(WRAPPER)"
  verdict
}
set connected [regexp -all -inline {\.(\w+)\s*\(} $connections]
set connected [lmap {match name} $connected {set name}]

foreach name $connected {
  if {[$master findMTerm $name] eq "NULL" && [$master findMTerm "$name\[0\]"] eq "NULL"} {
    fail "wrapper pin $name is not in the LEF of bbf_top"
  }
  if {[$cell find_liberty_port $name] eq "NULL" && [$cell find_liberty_port "$name\[0\]"] eq "NULL"} {
    fail "wrapper pin $name is not in the Liberty of bbf_top"
  }
}

set signal_pins 0
foreach iterm [$top getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL"} {
    fail "u_top/$name is left open by the wrapper"
  }
  if {[[get_pins "u_top/$name"] liberty_port] eq "NULL"} {
    fail "u_top/$name has a LEF pin but no Liberty pin"
  }
}
puts "u_top: [llength $connected] wrapper connections, $signal_pins signal pins in the LEF"

# Ports without any arc are noted, because the chip cannot time them through this view.
set timed {}
foreach edge [get_timing_edges -of_objects [get_cells u_top]] {
  dict set timed [get_full_name [$edge from_pin]] 1
  dict set timed [get_full_name [$edge to_pin]] 1
}
set untimed [lmap pin [get_pins u_top/*] {
  if {[dict exists $timed [get_full_name $pin]]} continue
  get_full_name $pin
}]
puts "u_top pins without a timing arc in the Liberty: [expr {[llength $untimed] ? $untimed : "none"}]"

# CHIP CLOCKS
# Periods and uncertainty as the top's functional constraints give them. The wrapper has no clock
# tree, so propagated clocks reach the top's pins and the chip flops at the same time, and the top's
# own insertion stays inside its arcs.
set design_file [open design.json]
if {![regexp {"period_ns":\s*([0-9.]+)} [read $design_file] -> core_period]} {
  error "design.json gives no core clock period"
}
close $design_file
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period 8.006 [get_ports sample_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# PORT PATHS
set paths {
  {reg_wdata[0] {-from u_wdata_reg/CLK -to u_top/reg_wdata[0]}}
  {kick_data[0] {-through u_top/kick_data[0] -to u_kick_reg/D}}
}
foreach path $paths {
  lassign $path port points
  set arguments {}
  foreach {option pin} $points {
    lappend arguments $option [get_pins $pin]
  }
  foreach {side label} {max setup min hold} {
    if {[catch {find_timing_paths {*}$arguments -path_delay $side -unconstrained} ends]} {
      fail "$port $label: $ends"
      continue
    }
    if {![llength $ends]} {
      fail "$port $label: no timed path reaches the pin"
      continue
    }
    set end [lindex $ends 0]
    if {[$end is_unconstrained]} {
      fail "$port $label: the path is unconstrained"
      continue
    }
    set slack [get_property $end slack]
    puts [format "%-14s %-5s slack %8.3f ns (%s to %s)" $port $label $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
      fail "$port $label: negative slack $slack ns"
    }
  }
}
report_checks -path_delay max -from [get_pins u_wdata_reg/CLK] -to [get_pins {u_top/reg_wdata[0]}] -format full_clock_expanded
report_checks -path_delay max -through [get_pins {u_top/kick_data[0]}] -to [get_pins u_kick_reg/D] -format full_clock_expanded

verdict
