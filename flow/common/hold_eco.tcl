# HOLD REPAIR ON THE ROUTED DATABASE
# The repair after the tree and after global routing judges hold on estimated wires. Where the
# detailed route comes out much shorter than the global route's estimate, a path can lose more
# than the hold margin after its last repair. This stage finds every endpoint of the routed,
# extracted database (the layout's extraction, scaled to CORNER as its reports are) whose hold slack
# is below HOLD_ECO_MARGIN, and puts the smallest delay cell of HOLD_ECO_CELLS that brings it to the
# margin in front of the endpoint pin, if the path keeps SETUP_SLACK_MARGIN of setup slack. The
# fill and decap cells near the new cells make room, the new cells are legalized with every other
# cell locked, the gaps are filled again and only the changed nets are routed again. With no
# endpoint below the margin the database is written unchanged.
#
# Inputs (environment): DB_FILE, OUT_DB, SDC_FILE, LIB_FILES (the corner's), CORNER, RCX_RULES,
# HOLD_ECO_MARGIN, HOLD_ECO_CELLS, SETUP_SLACK_MARGIN, FILL_CELLS, REPORTS_DIR, FLOW_COMMON,
# ECO_ROUTE_TCL and the settings that corner_rc.tcl reads.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set source [open $::env(SDC_FILE)]
set constraints [regsub -all -- {-library \S+ } [read $source] ""]
close $source
set sdc_copy $::env(REPORTS_DIR)/hold_eco_$::env(CORNER).sdc
set copy [open $sdc_copy w]
puts -nonewline $copy $constraints
close $copy
read_sdc $sdc_copy
source $::env(FLOW_COMMON)/corner_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(HOLD_ECO_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set log [open $::env(REPORTS_DIR)/hold_eco_$::env(CORNER).txt w]

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(REPORTS_DIR)/$name.spef
  write_spef $nominal
  read_corner_spef $nominal $nominal
}

# ENDPOINTS BELOW THE MARGIN
extract hold_eco_$::env(CORNER)
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  lappend misses [get_full_name $pin] $slack
}
puts $log "corner $::env(CORNER): [expr {[llength $misses] / 2}] endpoints with hold slack below $margin ns"
if {[llength $misses] == 0} {
  close $log
  write_db $::env(OUT_DB)
  exit
}

# DELAY CELLS
# Each delay cell is tried in front of the pin, from the smallest, with the wires as extracted
# and the new short net left without parasitics; the first that brings hold to the margin and
# keeps setup above its margin stays.
source $::env(FLOW_COMMON)/route_layers.tcl
global_route -start_incremental
set new_insts {}
set touched {}
set index 0
foreach {pin_name slack} $misses {
  set pin [get_pins $pin_name]
  set inst_name [get_full_name [get_property $pin instance]]
  set port [get_property $pin lib_pin_name]
  set iterm [[$block findInst $inst_name] findITerm $port]
  set old_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  set kept ""
  foreach cell $::env(HOLD_ECO_CELLS) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 960 "Delay cell $cell is not in the libraries."
    }
    set name hold_eco_${index}
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $old_net
    [$inst findITerm X] connect $net
    set hold [get_property [get_pins $pin_name] slack_min]
    set setup [get_property [get_pins $pin_name] slack_max]
    if {$hold >= $margin && $setup >= $setup_margin} {
      set kept $cell
      break
    }
    $iterm disconnect
    $iterm connect $old_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  if {$kept eq ""} {
    puts $log [format "%s: hold %.3f ns, no delay cell keeps setup above %s ns; left as it is" $pin_name $slack $setup_margin]
    continue
  }
  puts $log [format "%s: hold %.3f ns, %s %s added (hold %.3f, setup %.3f ns before legalizing)" \
    $pin_name $slack $kept $name $hold $setup]
  lappend new_insts $inst
  lappend touched $old_net $net
  incr index
}

# ROOM AND PLACEMENT
# An endpoint pin may lie on a macro's edge, behind its keep-out, so the fill and decap cells within
# 30 um of each new cell go, and the new cell starts at the place of the nearest of them. The new
# cells are legalized with every other cell locked, and the gaps get fill cells again.
set reach [expr {30 * $dbu}]
set removed 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set nearest ""
  set best -1
  foreach spacer [$block getInsts] {
    if {[[$spacer getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$spacer getBBox]
    set dx [expr {abs([$box xCenter] - $x)}]
    set dy [expr {abs([$box yCenter] - $y)}]
    if {$dx > $reach || $dy > $reach} {
      continue
    }
    set distance [expr {$dx + $dy}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest [list [$box xMin] [$box yMin]]
    }
    odb::dbInst_destroy $spacer
    incr removed
  }
  if {$nearest eq ""} {
    utl::error FLW 961 "No fill or decap cell within 30 um of [$inst getName]."
  }
  $inst setLocation {*}$nearest
}
puts $log "fill and decap cells removed around the new cells: $removed"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] in {PLACED}} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $log [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTING OF THE CHANGED NETS
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
source $::env(ECO_ROUTE_TCL)

# RESULT
extract hold_eco_$::env(CORNER)_after
foreach {pin_name slack} $misses {
  puts $log [format "%s: hold %.3f ns after the change (was %.3f), setup %.3f ns" $pin_name \
    [get_property [get_pins $pin_name] slack_min] $slack [get_property [get_pins $pin_name] slack_max]]
}
close $log
write_db $::env(OUT_DB)
