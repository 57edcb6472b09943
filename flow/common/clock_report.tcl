# Insertion delay from the clock pin to every register, at the slow corner alone
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/corner_rc.tcl
set_propagated_clock [all_clocks]
set stage [file rootname [file tail $::env(DB_FILE)]]
if {[string index $stage 0] >= 5 && $stage != "5_1_grt"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_FILE).spef
  read_corner_spef $::env(REPORT_FILE).spef $::env(REPORT_FILE).spef
} else {
  estimate_parasitics -placement
}

# ARRIVALS
# Each register counts with the mean of its early and late rising arrival, derates and all. Macros
# and the clock gates are no sinks of the tree.
set report [open $::env(REPORT_FILE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    if {$master != "NULL" && [$master isBlock]} {
      puts $report [format "%s: block pin %s (%s) at %.3f to %.3f ns" $name [get_full_name $pin] \
        [$master getName] $early $late]
      continue
    }
    lappend arrivals [list [get_full_name $pin] $early $late]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set means [lmap item $arrivals {expr {([lindex $item 1] + [lindex $item 2]) / 2}}]
  set lates [lmap item $arrivals {lindex $item 2}]
  set earliest [lindex [lsort -real -index 1 $arrivals] 0]
  set latest [lindex [lsort -real -index 2 $arrivals] end]
  puts $report [format "%s: %d registers, mean arrival %.3f to %.3f ns, skew %.3f ns, latest %.3f ns at %s, earliest %.3f ns at %s" \
    $name [llength $arrivals] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
    [tcl::mathfunc::max {*}$lates] [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0]]
}
close $report
report_clock_latency -digits 3
