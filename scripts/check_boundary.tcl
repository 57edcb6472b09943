set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# INPUTS
foreach name {LIBERTY NETLIST SPEF LANE_SPEF SDC} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    error "$name is not set"
  }
  foreach path $::env($name) {
    if {![file isfile $path] || ![file readable $path]} {
      error "$name file $path is missing or unreadable"
    }
  }
}

# DESIGN
foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(NETLIST) {
  read_verilog $netlist
}
link_design bbf_top

set lanes {}
foreach lane [get_cells -quiet -filter "ref_name == bbf_lane" *] {
  lappend lanes [get_full_name $lane]
}
set lanes [lsort $lanes]
if {![llength $lanes]} {
  error "bbf_top holds no bbf_lane instance"
}

# PARASITICS
# The top goes first. Read after the lanes, it leaves the drivers at the lane pins partly annotated.
read_spef $::env(SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
set annotation $out/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no parasitic annotation summary in $annotation"
}
if {$partial > 0} {
  error "$partial drivers are partially annotated, see $annotation"
}
set unannotated {}
foreach line [split $text "\n"] {
  if {[regexp {^ +(\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}

# CONSTRAINTS
# Loads in the written constraints are in fF.
set_cmd_units -capacitance fF
read_sdc $::env(SDC)

# BUDGETS
# Both shares count from the mean late arrival of the core clock at the flops. SRAMs and clock
# gates are left out.
set arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match RM_IHPSG13_* $master] && ![string match *slgcp* $master]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {![llength $arrivals]} {
  error "no core clock register found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set period [get_property [get_clocks core_clk] period]
set top_budget [expr {$period / 2.0}]

# A trial split, never the one to sign off against.
if {[info exists ::env(BOUNDARY_TOP_SHARE)]} {
  set top_budget $::env(BOUNDARY_TOP_SHARE)
}
set lane_budget [expr {$period - $top_budget}]

# The register bus gives the top its own share of the period, as the lane's constraints do.
if {![info exists ::env(REGISTER_BUS_TOP_SHARE)]} {
  error "REGISTER_BUS_TOP_SHARE is not set"
}
set bus_top_budget [expr {$::env(REGISTER_BUS_TOP_SHARE) * $period}]
set bus_lane_budget [expr {$period - $bus_top_budget}]

# recovery endpoints
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

# GROUPS
# Every lane pin belongs to one group or is left out on purpose. Scan data is timed in the shift
# mode, and the clock is not a data path.
set groups {
  register_bus_out  input  {cfg_req cfg_we cfg_addr* cfg_wdata*}
  register_bus_back output {cfg_ack cfg_rdata*}
  transport         input  {smp_*}
  kick_return       output {kick_*}
  ready             output {ready}
  reset             input  {rst_n}
}
set left_out {clk scan_en test_mode scan_in* scan_out*}

proc group_top_budget {group} {
  return [expr {[string match register_bus_* $group] ? $::bus_top_budget : $::top_budget}]
}

# PATHS
# The wire across the pin is the top's, so an input is split at its first load inside the lane and
# an output at its driver inside the lane. Each load of the crossing net is searched alone for each
# edge, because the worst path by slack through a pin need not be the worst by share. Through one
# load and edge they are the same path, which the vertex slack and arrival confirm.
set pin_rows {}
set group_rows {}
set group_pins {}
set failing 0
foreach lane $lanes {
  set grouped {}
  foreach {group direction patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $lane/$pattern]
      if {![llength $matched]} {
        error "$lane has no pin $pattern for $group"
      }
      lappend pins {*}$matched
    }

    set worst {}
    set searched 0
    set untimed 0
    foreach pin $pins {
      set timed 0
      set name [get_full_name $pin]
      dict set grouped $name 1
      if {[get_property $pin direction] ne $direction} {
        error "$name is not an $direction"
      }

      # crossing net
      set loads {}
      set driver {}
      foreach leaf [get_fanout -from $pin -flat -pin_levels 1] {
        set inside [string match $lane/* [get_full_name $leaf]]
        if {[get_property $leaf direction] eq "input" && $inside == ($direction eq "input")} {
          lappend loads $leaf
        }
      }
      foreach leaf [get_fanin -to $pin -flat -pin_levels 1] {
        if {[get_property $leaf direction] eq "output"} {
          lappend driver [get_full_name $leaf]
        }
      }
      if {[llength $driver] != 1 || ![llength $loads]} {
        error "$name: [llength $driver] drivers and [llength $loads] loads across the pin"
      }
      if {[dict exists $unannotated $driver]} {
        error "$name: the crossing net driven by $driver has no parasitics"
      }

      foreach load $loads {
        set load_name [get_full_name $load]
        foreach edge {rise fall} {
          # Loads that reach no timing check, such as antenna diodes, have no slack.
          set vertex_slack [get_property $load slack_max_$edge]
          if {$vertex_slack eq "INF"} {
            continue
          }
          set timed 1
          set ends [find_timing_paths -${edge}_through $load -path_delay max -group_path_count 1 \
            -endpoint_path_count 1]
          if {![llength $ends]} {
            error "$load_name $edge: slack $vertex_slack but no path found"
          }
          # The layout tool's get_property fails on path points from the 1024th path end of a
          # session, so the points are read through their own methods, which give seconds.
          set least {}
          foreach end $ends {
            incr searched
            set points [get_property $end points]
            set index [lsearch -exact [lmap point $points {get_full_name [$point pin]}] $load_name]
            if {$index < 1} {
              error "$load_name is not on the path to [get_full_name [get_property $end endpoint]]"
            }
            if {$direction eq "output"} {
              incr index -1
            }
            set boundary [lindex $points $index]
            set boundary_pin [$boundary pin]
            set arrival [expr {[$boundary arrival] * 1e9}]
            set slack [get_property $end slack]
            set start_pin [get_property $end startpoint]
            set end_pin [get_property $end endpoint]
            set boundary_name [get_full_name $boundary_pin]
            if {$direction eq "output" && $boundary_name ne $driver} {
              error "$name: the path leaves the lane at $boundary_name, not at $driver"
            }

            # share split
            set used [expr {$arrival - $mean}]
            if {$direction eq "input"} {
              set top [expr {[group_top_budget $group] - $used}]
              set lane_share [expr {$slack - $top}]
            } else {
              set lane_share [expr {$period - [group_top_budget $group] - $used}]
              set top [expr {$slack - $lane_share}]
            }

            # The worst path for this load and edge sees the vertex's own late arrival and slack.
            set vertex_arrival [get_property $boundary_pin arrival_max_$edge]
            if {abs($arrival - $vertex_arrival) > 0.001} {
              error "$name $edge: path arrival $arrival at $boundary_name, vertex arrival $vertex_arrival"
            }
            if {$least eq "" || $slack < $least} {
              set least $slack
            }

            # check kind
            set end_name [get_full_name $end_pin]
            if {[dict exists $async_pins $end_name]} {
              set check recovery
            } elseif {[string match *slgcp* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
              set check gate
            } else {
              set check setup
            }
            set row [list $corner $lane $group $direction $check $name $edge [get_full_name $start_pin] \
              $end_name $boundary_name [format %.4f $slack] [format %.4f $arrival] [format %.4f $top] \
              [format %.4f $lane_share]]
            lappend pin_rows $row
            if {$worst eq "" || $top < [lindex $worst 12]} {
              set worst $row
              set worst_pins [list $start_pin $boundary_pin $end_pin]
            }
          }
          if {abs($least - $vertex_slack) > 0.001} {
            error "$load_name $edge: worst path slack $least, vertex slack $vertex_slack"
          }
        }
      }
      if {!$timed} {
        incr untimed
      }
    }

    if {$worst eq ""} {
      error "$lane $group: no timed path through [llength $pins] pins"
    }
    set verdict [expr {[lindex $worst 12] < 0 ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      incr failing
    }
    lappend group_rows [list {*}$worst $searched $untimed $verdict]
    lappend group_pins $worst_pins
  }

  # pins in no group
  foreach pin [get_pins $lane/*] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    set skipped 0
    foreach pattern $left_out {
      if {[string match $pattern $port]} {
        set skipped 1
      }
    }
    if {!$skipped && ![dict exists $grouped [get_full_name $pin]]} {
      error "[get_full_name $pin] is in no group"
    }
  }
}

# TABLES
set columns {corner lane group direction check pin edge start end boundary_pin slack_ns arrival_ns \
  top_share_ns lane_share_ns}
set channel [open $out/paths_$corner.tsv w]
puts $channel [join $columns \t]
foreach row $pin_rows {
  puts $channel [join $row \t]
}
close $channel
set channel [open $out/boundary_$corner.tsv w]
puts $channel [join [list {*}$columns paths untimed_pins verdict] \t]
foreach row $group_rows {
  puts $channel [join $row \t]
}
close $channel

# WORST PATHS IN FULL
set report $out/boundary_$corner.rpt
file delete $report
foreach row $group_rows pins $group_pins {
  lassign $row - lane group - - - edge
  lassign $pins start boundary end
  set channel [open $report a]
  puts $channel "\n== $lane $group"
  close $channel
  report_checks -from [get_cells -of_objects $start] -${edge}_through $boundary -to $end -path_delay max \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 >> $report
}

# SUMMARY
puts [format "== boundary %s: mean core clock arrival %.4f ns over %d registers, %s" $corner $mean \
  [llength $arrivals] [format "top share %.4f ns, lane share %.4f ns (register bus %.4f and %.4f ns)" \
  $top_budget $lane_budget $bus_top_budget $bus_lane_budget]]
puts [format "%-8s %-18s %-8s %-5s %8s %8s %8s %8s %5s %7s  %s" lane group check edge slack arrival top lane \
  paths untimed "start, boundary pin, end"]
foreach row $group_rows {
  lassign $row - lane group - check - edge start end boundary slack arrival top lane_share \
    searched untimed verdict
  puts [format "%-8s %-18s %-8s %-5s %8s %8s %8s %8s %5d %7d  %s, %s, %s %s" $lane $group $check $edge \
    $slack $arrival $top $lane_share $searched $untimed $start $boundary $end $verdict]
}
if {$failing} {
  puts "boundary $corner: FAIL, $failing of [llength $group_rows] groups over the top's share"
  exit 1
}
puts "boundary $corner: PASS, [llength $group_rows] groups within the top's share"
