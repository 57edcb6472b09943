# One corner a session (CORNER), so that every figure is that corner's.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# The written SDC names the slow library in its set_driving_cell lines, which the fast corner lacks.
set source [open $::env(SDC_FILE)]
set constraints [regsub -all -- {-library \S+ } [read $source] ""]
close $source
set copy [open $::env(REPORT_FILE).sdc w]
puts -nonewline $copy $constraints
close $copy
read_sdc $::env(REPORT_FILE).sdc
source $::env(FLOW_COMMON)/corner_rc.tcl

# PARASITICS
# Placed stages are estimated from placement, the global route from its routes, and routed stages
# are extracted. Behind the tree the clocks are propagated.
set stage [file rootname [file tail $::env(DB_FILE)]]
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage == "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {[string index $stage 0] >= 5} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_FILE).spef
  read_corner_spef $::env(REPORT_FILE).spef $::env(REPORT_FILE).spef
} else {
  estimate_parasitics -placement
}

# FIGURES
set report $::env(REPORT_FILE)
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report
report_clock_latency -digits 3 >> $report

# PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end \
  -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end \
  -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
