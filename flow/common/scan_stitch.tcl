source $::env(FLOW_COMMON)/query.tcl

set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]]

# The clock port that a pin hangs from, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin == "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock_pin [lindex $inputs 0]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 920 "No scan port $name."
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock == ""} {
    utl::error FLW 921 "Scan flop [$inst getName] has no clock port."
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst [microns $x] [microns $y]]
}

set chains_by_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock scan_in scan_out
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 922 "No scan chain for the flops on clock $clock."
  }
}

# ORDER AND STITCH
# Each entry of SCAN_CHAINS is clock:scan-in port:scan-out port. The flops of one clock are cut into
# as many slabs, west to east, as that clock has chains, and each slab is walked in 40 um columns,
# down one and up the next, from its north-west corner.
set column_width 40.0
dict for {clock chains} $chains_by_clock {
  set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
  set count [llength $chains]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] scan_in scan_out
    set slab [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

    set left [lindex $slab 0 1]
    set keyed {}
    foreach flop $slab {
      lassign $flop inst x y
      set column [expr {int(($x - $left) / $column_width)}]
      set key [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list $inst $column $key]
    }
    set order {}
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }

    # A synchronizer's first stage may be metastable, so it never drives a scan output.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [port_net $scan_in]
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }
    set out_port [$block findBTerm $scan_out]
    if {$out_port == "NULL"} {
      utl::error FLW 923 "No scan port $scan_out."
    }
    $out_port disconnect
    $out_port connect $net
    utl::info FLW 924 "Chain $scan_in to $scan_out on $clock: [llength $order] flops."
  }
}

# BLOCK CHAINS
# A hardened block's chain k joins the top's ports at the block's base index plus k.
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  foreach item $::env(SCAN_BLOCK_CHAINS) {
    lassign [split $item :] inst_name base
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      utl::error FLW 925 "No block $inst_name for its scan chains."
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> kind index]} {
        continue
      }
      set port "scan_$kind\[[expr {$base + $index}]\]"
      if {$kind == "in"} {
        $iterm connect [port_net $port]
      } else {
        set net [$iterm getNet]
        if {$net == "NULL"} {
          set net [odb::dbNet_create $block "${inst_name}_$port"]
          $iterm connect $net
        }
        set out_port [$block findBTerm $port]
        $out_port disconnect
        $out_port connect $net
      }
    }
    utl::info FLW 926 "Block $inst_name chains join the ports from index $base."
  }
}

# The tie cells that held the scan outputs low in the netlist now drive nothing.
eliminate_dead_logic
