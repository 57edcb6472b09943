set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM's read data arrives late in the cycle, while its address, data and write enable have
# time to spare, so its clock pins are taken off their leaf and fed by a buffer of their own from a
# tree net SRAM_CLOCK_LEVELS stages above the leaf buffer ("Antares-BBF specification", section
# "SRAM clock advance"). A tree net whose driver would pass the fanout limit is left for the one
# below it.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ne "POWER" \
        && [[$iterm getNet] getSigType] ne "GROUND"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc tree_ancestor {net levels} {
  set chain [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq "" || [string match RM_IHPSG13_* [[$driver getMaster] getName]] \
        || [[$driver getMaster] getName] in $::env(CLOCK_GATE_CELLS)} {
      break
    }
    set above [clock_input $driver]
    if {$above eq ""} {
      break
    }
    set net $above
    lappend chain $net
  }
  # Walk back down until the driver has room for one more load.
  while {[llength $chain] > 1} {
    set net [lindex $chain end]
    if {[llength [$net getITerms]] - 1 < $::env(CTS_CLUSTER_SIZE)} {
      return $net
    }
    set chain [lrange $chain 0 end-1]
  }
  return ""
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set moved 0
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] != "NULL"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  set leaf [[lindex $pins 0] getNet]
  set leaf_name [$leaf getName]
  set ancestor [tree_ancestor $leaf $::env(SRAM_CLOCK_LEVELS)]
  if {$ancestor eq ""} {
    utl::warn FLW 950 "[$inst getName]: no tree net above $leaf_name with room for a load"
    continue
  }

  set name [string map {. _ / _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$name]
  set net [odb::dbNet_create $block sram_clk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $ancestor
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }

  # A leaf buffer left with no load goes.
  if {[llength [$leaf getITerms]] == 1} {
    set orphan [clock_driver $leaf]
    puts "SRAM clock: [$orphan getName] drives nothing and is removed"
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $leaf
  }

  # The buffer goes beside the first clock pin, and detailed placement legalizes it.
  set box [[lindex $pins 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "SRAM clock: [$inst getName] [llength $pins] pins from $leaf_name to [$ancestor getName]"
  incr moved
}
puts "SRAM clock: $moved SRAMs fed from higher in the tree"
