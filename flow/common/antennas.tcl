# TRANSITIONS AFTER TIMING REPAIR
# Timing repair at global routing can leave a small buffer on a long wire: at the top a buf_1
# drove 600 um and read 1.004 ns at sign-off against the 1.0 ns bound (run 018). Where a level
# sets SLEW_MARGIN, the design rules are repaired once more on the routed estimates.
if {[info exists ::env(SLEW_MARGIN)]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental
}

# ANTENNAS
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
