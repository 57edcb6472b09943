source $::env(FLOW_COMMON)/query.tcl

set halo $::env(FP_HALO)
set state_box [[find_macro $::env(FP_STATE_MEM)] getBBox]
set kparam_box [[find_macro $::env(FP_KPARAM_MEM)] getBBox]
set gain_box [[find_macro $::env(FP_GAIN_MEM)] getBBox]
set cov_box [[find_macro $::env(FP_COV_MEM)] getBBox]

# NORTH EDGE
# Between the west wall and the covariance SRAM, above the state path
set north_start [expr {[microns [$state_box xMax]] + $halo}]
set north_end [expr {[microns [$cov_box xMin]] - $halo}]
set_io_pin_constraint -pin_names [ports_matching $::env(FP_NORTH_PINS)] \
  -region [format "top:%.2f-%.2f" $north_start $north_end]

# SOUTH EDGE
# Between the kick-parameter SRAM and the east wall
set south_start [expr {[microns [$kparam_box xMax]] + $halo}]
set south_end [expr {[microns [$gain_box xMin]] - $halo}]
set_io_pin_constraint -pin_names [ports_matching $::env(FP_SOUTH_PINS)] \
  -region [format "bottom:%.2f-%.2f" $south_start $south_end]
