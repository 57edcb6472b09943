set report $::env(REPORT)
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3}]

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# DESIGN
# The layout tool links from Liberty alone. OpenROAD itself needs the LEFs.
if {[info exists ::env(LEF)]} {
  foreach lef $::env(LEF) {
    read_lef $lef
  }
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(NETLIST) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# PARASITICS
# A flat run reads the lane's own extraction into every lane instance.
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
# The sign-off writes its constraints with loads in fF.
set_cmd_units -capacitance fF
read_sdc $::env(SDC)

# SUMMARY
file delete $report
note "design $::env(DESIGN), constraints $::env(SDC)"
note "parasitics $::env(SPEF)"
if {[info exists ::env(LANE_SPEF)]} {
  note "lane parasitics $::env(LANE_SPEF) in [llength $lanes] instances"
}
report_parasitic_annotation >> $report

# A net with part of its parasitics missing times optimistically, so the run stops on one.
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "no parasitic annotation summary in $report"
}
if {$partial > 0} {
  error "$partial drivers are partially annotated, see $report"
}
note [format "worst setup %.4f ns, worst hold %.4f ns" [worst_slack -max] [worst_slack -min]]

# SETUP, HOLD, RECOVERY AND REMOVAL
foreach side {max min} {
  note "\n== $side paths, $count per group, by slack"
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 4 >> $report
}
foreach side {max min} {
  note "\n== $side paths in full"
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pin slew cap fanout} -digits 4 >> $report
}

# CLOCK GATES
set gates [get_pins -quiet -hierarchical */GATE]
note "\n== clock gate enables, [llength $gates] gates"
if {[llength $gates]} {
  foreach side {max min} {
    report_checks -to $gates -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack -format end -digits 4 >> $report
  }
}

# LIMITS
note "\n== slew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -max_count $count -digits 4 >> $report

# The list above goes by slack, where the SRAM pins with their small limits come first. The cells
# nearest their limit in proportion are found in the full list.
set full $report.limits
report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4 > $full
set channel [open $full]
set kind {}
set nearest {}
while {[gets $channel line] >= 0} {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    continue
  }
  if {$kind eq "" || ![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+} $line -> name limit value]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] || ![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set fraction [expr {$value / $limit}]
  if {![dict exists $nearest $kind] || $fraction > [lindex [dict get $nearest $kind] 0]} {
    dict set nearest $kind [list $fraction $name $value $limit]
  }
}
close $channel
foreach kind {slew capacitance} {
  if {![dict exists $nearest $kind]} {
    error "no cell pin found in the $kind list of $full"
  }
  lassign [dict get $nearest $kind] fraction name value limit
  note [format "cell nearest its %s limit: %s %.4f of %.4f (%.1f%%)" $kind $name $value $limit \
    [expr {100 * $fraction}]]
}

if {![info exists ::env(LANE_SPEF)]} {
  exit 0
}

# LANE BOUNDARY
# Each side of a boundary path owns half the period (the top 60% on the register bus), counted from the mean late arrival of the
# core clock at the flops (SRAMs and clock gates left out). The net that crosses the boundary is
# charged to the top in both directions, so an input is timed at its first load inside the lane
# and an output at its driver inside it.
set arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match RM_IHPSG13_* $master] && ![string match *slgcp* $master]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set period [get_property [get_clocks core_clk] period]
set half_share [expr {$period / 2.0}]
set bus_share [expr {$::env(REGISTER_BUS_TOP_SHARE) * $period}]
note "\n== lane boundary, mean core clock arrival [format %.4f $mean] ns over [llength $arrivals] registers, share $half_share ns, register bus top share [format %.4f $bus_share] ns"
note [format "%-16s %-44s %-44s %8s %-36s %8s %8s %8s" group start end slack "boundary pin" arrival top lane]

set groups {
  bus_to_lane3 input {u_lane3/cfg_req u_lane3/cfg_we u_lane3/cfg_addr* u_lane3/cfg_wdata*}
  bus_from_lane3 output {u_lane3/cfg_ack u_lane3/cfg_rdata*}
  transport_lane0 input {u_lane0/smp_*}
  transport_lane3 input {u_lane3/smp_*}
  reset input {u_lane*/rst_n}
  kick_return output {u_lane*/kick_*}
}
foreach {group direction patterns} $groups {
  set ends [find_timing_paths -through [get_pins $patterns] -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no timed path through $patterns"
  }
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set boundary {}
    foreach point [get_property $end points] {
      if {![regexp {^u_lane\d/} [get_full_name [get_property $point pin]]]} {
        continue
      }
      set boundary $point
      if {$direction eq "input"} {
        break
      }
    }
    if {$boundary eq ""} {
      error "a path through $patterns never enters a lane"
    }

    set slack [get_property $end slack]
    set used [expr {[get_property $boundary arrival] - $mean}]
    set top_share [expr {[string match bus_* $group] ? $bus_share : $half_share}]
    if {$direction eq "input"} {
      set top [expr {$top_share - $used}]
      set lane [expr {$slack - $top}]
    } else {
      set lane [expr {$period - $top_share - $used}]
      set top [expr {$slack - $lane}]
    }
    note [format "%-16s %-44s %-44s %8.4f %-36s %8.4f %8.4f %8.4f" $group \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      $slack [get_full_name [get_property $boundary pin]] [get_property $boundary arrival] $top $lane]
  }
}

foreach {group direction patterns} $groups {
  note "\n== $group in full"
  report_checks -through [get_pins $patterns] -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack -fields {input_pin slew cap fanout} -digits 4 >> $report
}
