set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
sta::set_thread_count $::env(THREADS)

# LIBRARIES
# The kit's fast SRAM views are at -55 C, the nearest to the cells' -40 C corner.
set stdcell [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell.lib
foreach macro {RM_IHPSG13_1P_256x32 RM_IHPSG13_1P_256x48 RM_IHPSG13_2P_256x32} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_c2_bm_bist_$sram.lib
}

# NETLISTS
read_verilog $::env(LANE_RESULTS)/6_final.v
read_verilog $::env(TOP_RESULTS)/6_final.v
link_design bbf_top

# PARASITICS
# The runner's default SPEFs are the flow's corner copies, whose capacitance unit is scaled to the
# corner's RC (1.12 at slow, 0.88 at fast). The top goes first: read after the lanes, it left 587
# drivers at the lane pins partly annotated, and the boundary slacks read up to 0.27 ns too good.
read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(LANE_SPEF)
}
sta::with_output_to_variable annotation_text {report_parasitic_annotation -report_unannotated}
set annotation_file [open $report_dir/annotation_${mode}_$corner.rpt w]
puts $annotation_file $annotation_text
close $annotation_file

# Read data that no cell takes (the second read port of the two-port SRAMs) has no wire to annotate.
set unannotated 0
set partial unread
set section none
foreach line [split $annotation_text "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
    continue
  }
  if {$section eq "unannotated" && [regexp {^ +(\S+)$} $line -> driver]} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $driver]]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter {direction == input}]])} {
      incr unannotated
    }
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation_text]} {
  set unannotated unread
}

# CONSTRAINTS
# The port budgets in the SDC count from the mean clock arrival, which the helper measures only
# behind a built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FIGURES
set passed 0
set failed 0
proc verdict {name value limit pass} {
  upvar passed passed failed failed
  if {$pass} {
    incr passed
    set word PASS
  } else {
    incr failed
    set word FAIL
  }
  puts [format "CHECK %-40s %10s  limit %-8s %s" $name $value $limit $word]
}

verdict "$mode $corner unannotated drivers with loads" $unannotated 0 [expr {$unannotated eq "0"}]
verdict "$mode $corner partly annotated drivers" $partial 0 [expr {$partial eq "0"}]

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FIGURE setup_wns_ns %.3f" $setup]
puts [format "FIGURE hold_wns_ns %.3f" $hold]
puts [format "FIGURE setup_tns_ns %.3f" [total_negative_slack -max]]
puts [format "FIGURE hold_tns_ns %.3f" [total_negative_slack -min]]
verdict "$mode $corner worst setup slack (ns)" [format %.3f $setup] ">=0" [expr {$setup >= 0}]
verdict "$mode $corner worst hold slack (ns)" [format %.3f $hold] ">=0" [expr {$hold >= 0}]

# LANE BOUNDARY
# A boundary path passes a hierarchical pin of a lane, so -through the lane's pins picks exactly
# the paths that cross it, in either direction.
set boundary_report $report_dir/boundary_${mode}_$corner.rpt
file delete $boundary_report
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set pins [get_pins $lane/*]
  foreach side {max min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      puts "FIGURE ${lane}_boundary_${side}_slack_ns none"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
    puts [format "FIGURE %s_boundary_%s_slack_ns %.3f at %s" $lane $side [sta::time_sta_ui [$worst slack]] \
      [get_full_name [[$worst path] pin]]]
    report_checks -through $pins -path_delay $side -group_path_count 1 -digits 3 \
      -fields {slew cap fanout} >> $boundary_report
  }
}

# WORST PATHS
set path_report $report_dir/paths_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $path_report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $path_report
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $path_report
report_checks -path_delay min -digits 3 -fields {slew cap fanout} >> $path_report
report_check_types -max_delay -violators -digits 3 >> $path_report

if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  source [file join [file dirname [info script]] clock_tree_flat.tcl]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
