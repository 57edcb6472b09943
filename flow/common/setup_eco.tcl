# SETUP REPAIR ON THE ROUTED DATABASE
# The repair after the tree and after global routing judges setup on estimated wires, with the
# lanes' budget views, so that the top keeps to its share at the lane pins. Where the detailed
# route comes out slower than the estimate, a path can end below its margin. This stage finds every
# endpoint of the routed, extracted database (the layout's extraction at the slow corner, as its
# reports take it, with the budget views) whose setup slack is below SETUP_ECO_MARGIN, and on its
# worst path gives the gates, the slowest stage first, the next drive strength of the same function
# while that raises the endpoint's slack, until it reaches the margin. The fill and decap cells near
# the changed cells make room, the changed cells are legalized with every other cell locked, the
# gaps are filled again and only the nets of the changed cells are routed again. With no endpoint
# below the margin the database is written unchanged.
#
# Inputs (environment): DB_FILE, OUT_DB, SDC_FILE, LIB_FILES (the slow corner's, budget views),
# CORNER, RCX_RULES, SETUP_ECO_MARGIN, FILL_CELLS, REPORTS_DIR, FLOW_COMMON, ECO_ROUTE_TCL and the
# settings that corner_rc.tcl reads.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set source [open $::env(SDC_FILE)]
set constraints [regsub -all -- {-library \S+ } [read $source] ""]
close $source
set sdc_copy $::env(REPORTS_DIR)/setup_eco.sdc
set copy [open $sdc_copy w]
puts -nonewline $copy $constraints
close $copy
read_sdc $sdc_copy
source $::env(FLOW_COMMON)/corner_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(SETUP_ECO_MARGIN)
set log [open $::env(REPORTS_DIR)/setup_eco.txt w]

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(REPORTS_DIR)/$name.spef
  write_spef $nominal
  read_corner_spef $nominal $nominal
}

# The next drive strengths of a cell: the masters of the same name but for a larger number after the
# last underscore, smallest first.
proc larger_masters {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> stem size]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem]_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size
          && [$other getWidth] > 0} {
        lappend found [list $other_size $other]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# ENDPOINTS BELOW THE MARGIN
extract setup_eco
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  lappend misses $path
}
puts $log "[llength $misses] endpoints with setup slack below $margin ns"
if {[llength $misses] == 0} {
  close $log
  write_db $::env(OUT_DB)
  exit
}

# SIZING ALONG THE WORST PATH
source $::env(FLOW_COMMON)/route_layers.tcl
global_route -start_incremental
set changed {}
set before {}
foreach path $misses {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict set before $endpoint $slack
  # The gates of the path by the delay of their stage, the slowest first.
  set stages {}
  set previous_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]
          && [llength [larger_masters [$inst getMaster]]] > 0} {
        lappend stages [list [expr {$arrival - $previous_arrival}] $inst]
      }
    }
    set previous_arrival $arrival
  }
  foreach item [lsort -real -decreasing -index 0 $stages] {
    if {[get_property [get_pins $endpoint] slack_max] >= $margin} {
      break
    }
    set inst [lindex $item 1]
    set original [$inst getMaster]
    foreach candidate [larger_masters $original] {
      set was [get_property [get_pins $endpoint] slack_max]
      set from [$inst getMaster]
      $inst swapMaster $candidate
      set now [get_property [get_pins $endpoint] slack_max]
      if {$now > $was + 0.001} {
        puts $log [format "%s: %s %s to %s, slack %.3f to %.3f ns" $endpoint [$inst getName] \
          [$from getName] [$candidate getName] $was $now]
        if {[lsearch -exact $changed $inst] < 0} {
          lappend changed $inst
        }
        if {$now >= $margin} {
          break
        }
      } else {
        $inst swapMaster $from
        break
      }
    }
  }
}

# ROOM AND PLACEMENT
# Fill and decap cells within 10 um of a changed cell go; the changed cells are legalized with every
# other cell locked, and the gaps get fill cells again.
set reach [expr {10 * $dbu}]
set removed 0
foreach spacer [$block getInsts] {
  if {[[$spacer getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$spacer getBBox]
  foreach inst $changed {
    set area [$inst getBBox]
    if {[$box xMax] > [$area xMin] - $reach && [$box xMin] < [$area xMax] + $reach
        && [$box yMax] > [$area yMin] - $reach && [$box yMin] < [$area yMax] + $reach} {
      odb::dbInst_destroy $spacer
      incr removed
      break
    }
  }
}
puts $log "cells resized: [llength $changed]; fill and decap cells removed around them: $removed"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] in {PLACED}} {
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

# ROUTING OF THE NETS OF THE CHANGED CELLS
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $log "nets routed again: [llength [lsort -unique $touched]]"
global_route -end_incremental
source $::env(ECO_ROUTE_TCL)

# RESULT
extract setup_eco_after
dict for {endpoint slack} $before {
  puts $log [format "%s: setup %.3f ns after the change (was %.3f)" $endpoint \
    [get_property [get_pins $endpoint] slack_max] $slack]
}
close $log
write_db $::env(OUT_DB)
