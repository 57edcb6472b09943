set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]

# SCAN ENABLE
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port == "NULL"} {
  utl::error FLW 910 "No scan enable port $::env(SCAN_ENABLE)."
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# SWAP
# The placer has no scan commands, so each flop is rebuilt as its scan twin under the same name, with
# its nets moved across and the scan enable on SCE. SCD stays open until the chains are stitched after
# the first global placement. This must run before the power grid is built, whose global_connect then
# reaches the new cells' supply pins.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  incr swapped
}
utl::info FLW 911 "Swapped $swapped flops for scan flops."

# Exceptions that named the old flops went with them, so the constraints are read again and bind to
# the scan flops of the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
