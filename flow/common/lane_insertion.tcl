# One corner a session, as for the views.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/corner_rc.tcl
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# MEAN INSERTION
# Late rising arrival of the core clock at every flop from the clock pin. SRAMs and clock gates are
# no sinks of the tree.
set arrivals {}
foreach pin [all_registers -clock [get_clocks $::env(CLOCK)] -rise_clock [get_clocks $::env(CLOCK)] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  utl::error FLW 970 "No flop of $::env(CLOCK) found."
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set output [open $::env(INSERTION_FILE) w]
puts $output [format "%s %s %d %.4f" $::env(CORNER) $::env(CLOCK) [llength $arrivals] $mean]
close $output
utl::info FLW 971 [format "Mean late insertion of %s over %d flops: %.4f ns" $::env(CLOCK) [llength $arrivals] $mean]
