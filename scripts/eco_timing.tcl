# Slack of every path through the nets of the metal-only change, and the clock arrival at the
# capture SRAMs, on given parasitics. A second parasitics file, when given, is read in its own pass
# for the clock arrivals, so that the two extractions can be compared pin by pin.
set report $::env(REPORT)

foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(NETLIST) {
  read_verilog $netlist
}
link_design bbf_top
set_cmd_units -capacitance fF
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set channel [open $report w]
puts $channel "# parasitics $::env(SPEF)"
puts $channel "# constraints $::env(SDC)"

# CHANGED NETS
# The worst setup and hold slack of the paths through each net, for every net in the list.
set listing [open $::env(NETS_FILE)]
set names [split [string trim [read $listing]] "\n"]
close $listing
puts $channel "net\tsetup_ns\thold_ns"
set worst_setup {}
set worst_hold {}
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {![llength $net]} {
    error "net $name is not in the netlist"
  }
  set row [list $name]
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      lappend row [format %.3f $slack]
      if {$delay eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
        set worst_setup $slack
      }
      if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
        set worst_hold $slack
      }
    } else {
      lappend row -
    }
  }
  puts $channel [join $row \t]
}
puts $channel [format "worst\t%.3f\t%.3f" $worst_setup $worst_hold]

# CAPTURE SRAM CLOCKS
# Late arrival of the rising core clock at each capture SRAM clock pin, and the mean over the top's
# flops of the core clock, which the SRAM is timed against.
proc sram_arrivals {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[string match */A_CLK [get_full_name $pin]] || [string match u_lane* [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set rows [list [list "mean of $count flops" [expr {$sum / $count}]]]
  foreach pin [get_pins -hierarchical u_capture*/A_CLK] {
    lappend rows [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  return [lsort -index 0 $rows]
}
set first [sram_arrivals]
if {[info exists ::env(OTHER_SPEF)]} {
  # The layout's own extraction is nominal. Its capacitance is scaled to the corner, as the
  # layout's timing does.
  set source [open $::env(OTHER_SPEF)]
  set text [read $source]
  close $source
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(OTHER_SCALE) PF" text]} {
    error "$::env(OTHER_SPEF) gives its capacitance in another unit than 1 PF"
  }
  set copy [file rootname $report].spef
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_spef $copy
  file delete $copy
  set second [sram_arrivals]
  puts $channel "\n# second parasitics $::env(OTHER_SPEF)"
  puts $channel "pin\tarrival_ns\tsecond_ns\tdifference_ns"
  foreach row $first other $second {
    lassign $row pin arrival
    lassign $other - again
    puts $channel [format "%s\t%.3f\t%.3f\t%+.3f" $pin $arrival $again [expr {$again - $arrival}]]
  }
} else {
  puts $channel "\npin\tarrival_ns"
  foreach row $first {
    puts $channel [format "%s\t%.3f" {*}$row]
  }
}
close $channel
puts "eco timing: worst setup [format %.3f $worst_setup] ns, worst hold [format %.3f $worst_hold] ns over [llength $names] nets"
