# Shift-mode paths from scan_en in a sign-off session of the top: for every end point, the delay
# from the port and the least delay that hold asks for, with the string of cells on the longest
# path. Run after the sign-off's libraries, database, parasitics and shift constraints are read.
proc path_delay {end} {
  set points [get_property $end points]
  set first [lindex $points 0]
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq "scan_en"} {
      set first $point
      break
    }
  }
  expr {[get_property [lindex $points end] arrival] - [get_property $first arrival]}
}

set report {}
foreach side {min max} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  dict set report $side count [llength $ends]
  set worst ""
  foreach end $ends {
    set delay [path_delay $end]
    set slack [get_property $end slack]
    set clock [get_full_name [get_property $end endpoint_clock]]
    set kind [expr {[string match u_lane* [get_full_name [get_property $end endpoint]]] ? "lane" : "top"}]
    set key "$clock $kind"
    if {$side eq "min"} {
      # The least delay that hold allows is the delay less the slack.
      set need [expr {$delay - $slack}]
      if {![dict exists $report need $key] || $need > [dict get $report need $key]} {
        dict set report need $key $need
      }
      if {![dict exists $report shortest $key] || $delay < [dict get $report shortest $key]} {
        dict set report shortest $key $delay
      }
    } else {
      if {![dict exists $report longest $key] || $delay > [dict get $report longest $key]} {
        dict set report longest $key $delay
      }
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  dict set report $side worst [get_property $worst slack]
  dict set report $side at [get_full_name [get_property $worst endpoint]]
}

foreach key [lsort [dict keys [dict get $report need]]] {
  puts [format "scan_en to %-16s hold needs %7.3f ns, shortest %7.3f ns, longest %7.3f ns" $key \
    [dict get $report need $key] [dict get $report shortest $key] \
    [expr {[dict exists $report longest $key] ? [dict get $report longest $key] : "nan"}]]
}
foreach side {max min} {
  puts [format "scan_en worst %s slack %.3f ns at %s (%d end points)" $side \
    [dict get $report $side worst] [dict get $report $side at] [dict get $report $side count]]
}

# The longest path's cells, counted from the port.
set end [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -sort_by_slack] 0]
set cells 0
foreach point [get_property $end points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
    incr cells
  }
}
puts "scan_en longest path: $cells cells to [get_full_name [get_property $end endpoint]]"
