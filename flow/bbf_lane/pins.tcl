source $::env(FLOW_COMMON)/query.tcl

set halo $::env(FP_HALO)
set state_box [[find_macro $::env(FP_STATE_MEM)] getBBox]
set kparam_box [[find_macro $::env(FP_KPARAM_MEM)] getBBox]
set gain_box [[find_macro $::env(FP_GAIN_MEM)] getBBox]

# NORTH EDGE
# Above the state-path region
set north_start [expr {[microns [$state_box xMax]] + $halo}]
set north_end [expr {[microns [$gain_box xMin]] - $halo}]
set_io_pin_constraint -pin_names [ports_matching $::env(FP_NORTH_PINS)] \
  -region [format "top:%.2f-%.2f" $north_start $north_end]

# SOUTH EDGE
# From the kick-parameter SRAM east across the channel under the gain SRAM
set south_start [microns [$kparam_box xMax]]
set south_end [expr {[microns [$gain_box xMax]] + $halo}]
set_io_pin_constraint -pin_names [ports_matching $::env(FP_SOUTH_PINS)] \
  -region [format "bottom:%.2f-%.2f" $south_start $south_end]
