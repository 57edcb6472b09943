# DECOUPLING
# Decap cells go into the free sites before detailed routing, where the router sees their Metal1.
# Added with the fill after routing, they broke the kit's rule M1.b against routed wires. The drop
# map of the grid only orders the sites, since the target is more than the rows can take.
analyze_power_grid -net $::env(DECAP_NET) -source_type STRAPS
insert_decap -target_cap $::env(DECAP_TARGET_CAP) -cells $::env(DECAP_CELLS) -net $::env(DECAP_NET)
global_connect

set decap_count 0
set decap_capacitance 0.0
set decap_values [dict create {*}$::env(DECAP_CELLS)]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $decap_values $name]} {
    incr decap_count
    set decap_capacitance [expr {$decap_capacitance + [dict get $decap_values $name]}]
  }
}
utl::info FLW 990 [format "Placed %d decap cells, %.1f pF in all." $decap_count $decap_capacitance]
check_placement -verbose
