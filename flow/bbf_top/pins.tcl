source $::env(FLOW_COMMON)/query.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# The middle of the row of lanes, which is the middle channel
set west [$die xMax]
set east [$die xMin]
foreach inst [$block getInsts] {
  if {[string match $::env(FP_LANES) [$inst getName]]} {
    set west [expr {min($west, [[$inst getBBox] xMin])}]
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
}
set middle [microns [expr {($west + $east) / 2}]]
set spread $::env(FP_MIDDLE_PIN_SPAN)

# NORTH AND SOUTH EDGES
# The sample and kick buses sit above and below the middle channel.
set_io_pin_constraint -pin_names [ports_matching $::env(FP_NORTH_PINS)] \
  -region [format "top:%.2f-%.2f" [expr {$middle - $spread / 2}] [expr {$middle + $spread / 2}]]
set_io_pin_constraint -pin_names [ports_matching $::env(FP_SOUTH_PINS)] \
  -region [format "bottom:%.2f-%.2f" [expr {$middle - $spread / 2}] [expr {$middle + $spread / 2}]]

# WEST EDGE
# Clock, reset, register and scan pins sit between the capture SRAMs.
set middle_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set lowest [microns [$die yMin]]
set highest [microns [$die yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(FP_CAPTURE_MEM) [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box yMax]] < $middle_y} {
    set lowest [expr {max($lowest, [microns [$box yMax]] + $::env(FP_HALO))}]
  } else {
    set highest [expr {min($highest, [microns [$box yMin]] - $::env(FP_HALO))}]
  }
}
set_io_pin_constraint -pin_names [ports_matching $::env(FP_WEST_PINS)] \
  -region [format "left:%.2f-%.2f" $lowest $highest]
