source $::env(FLOW_COMMON)/route_layers.tcl

# LANE ANTENNAS
# The router takes the lane's abstract at its word, and wires that join a lane pin on Metal4 can
# still break the antenna rule inside the lane or at the gate that a lane output drives. Each lane
# input and each such gate therefore gets a diode of its own before global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(DIODE_CELL)]
set count 0

proc add_diode {master name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] != $::env(FP_LANE_MASTER)} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $diode lane_diode_[incr count] $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        add_diode $diode lane_diode_[incr count] $net $x $y
      }
    }
  }
}
utl::info FLW 960 "Placed $count diodes at the lane pins and the gates that the lanes drive."

global_connect
detailed_placement
check_placement -verbose
