set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 5.1}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.7}]

# ARRIVALS
# Macros and clock gates are no sinks of the tree and are left out. A flop counts with its late
# arrival for insertion and with the mean of early and late for skew, so that the derates do not
# show up as skew. Only the rising clock at the pin counts, because the worst arrival of either
# edge is the falling one, half a period later. The arrivals exist only once a timing search has
# run, hence the slack query.
worst_slack -max
set clock [get_clocks core_clk]
set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
set arrivals {}
set unreached 0
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match RM_IHPSG13_* $master] || [string match *slgcp* $master]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    incr unreached
    continue
  }
  set late [expr {[sta::time_sta_ui [$late arrival]] - $edge_time}]
  set early [expr {[sta::time_sta_ui [$early arrival]] - $edge_time}]
  lappend arrivals [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
}

# FIGURES BY GROUP
set groups {top {} u_lane0 {} u_lane1 {} u_lane2 {} u_lane3 {}}
foreach item $arrivals {
  set group top
  regexp {^(u_lane\d)/} [lindex $item 0] -> group
  dict lappend groups $group $item
}
set tree_report $report_dir/clock_tree_$corner.rpt
set report [open $tree_report w]
dict for {group items} $groups {
  if {![llength $items]} {
    puts "FIGURE clock_${group}_flops 0"
    continue
  }
  set means [lmap item $items {lindex $item 3}]
  set lates [lmap item $items {lindex $item 2}]
  set line [format "%s: %d flops, late insertion %.3f to %.3f ns, mean %.3f to %.3f ns, skew %.3f ns" \
    $group [llength $items] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  puts "FIGURE clock_$line"
  puts $report $line
}

# LANE CLOCK PINS
# A hierarchical pin has no timing vertex, so the lane pin is timed at the first cells inside the
# lane on the same net.
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set entries {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {![string match $lane/* [get_full_name $pin]] || [get_property $pin direction] ne "input"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend entries [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
    }
  }
  if {[llength $entries]} {
    puts [format "FIGURE clock_%s_pin_late_ns %.3f" $lane [tcl::mathfunc::max {*}$entries]]
  }
}

# CHECKS
if {![llength $arrivals]} {
  verdict "$corner core flops reached by core_clk" 0 ">0" 0
} else {
  set by_late [lsort -real -index 2 $arrivals]
  set by_mean [lsort -real -index 3 $arrivals]
  set latest [lindex $by_late end]
  set earliest [lindex $by_mean 0]
  set last [lindex $by_mean end]
  set insertion [lindex $latest 2]
  set skew [expr {[lindex $last 3] - [lindex $earliest 3]}]
  puts [format "FIGURE clock_core_flops %d, %d without an arrival" [llength $arrivals] $unreached]
  puts [format "FIGURE clock_latest_ns %.3f at %s" $insertion [lindex $latest 0]]
  puts [format "FIGURE clock_skew_ns %.3f between %s (%.3f) and %s (%.3f)" $skew \
    [lindex $earliest 0] [lindex $earliest 3] [lindex $last 0] [lindex $last 3]]
  verdict "$corner core flops without a clock arrival" $unreached "0" [expr {$unreached == 0}]
  verdict "$corner core_clk insertion (ns)" [format %.3f $insertion] "<=$insertion_limit" \
    [expr {$insertion <= $insertion_limit}]
  verdict "$corner core_clk skew, all core flops (ns)" [format %.3f $skew] "<=$skew_limit" \
    [expr {$skew <= $skew_limit}]

  puts $report "\nflop early late mean (ns)"
  foreach item $by_late {
    puts $report [format "%s %.3f %.3f %.3f" {*}$item]
  }
}
close $report
