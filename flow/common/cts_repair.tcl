set block [ord::get_db_block]

# GATED CLOCKS
# The tree builder can leave a small gated clock without a tree, with the gate driving every flop
# behind it. Such a net is built here on its own, so that no clock cell exceeds the fanout limit.
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CLOCK_GATE_CELLS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc unbuilt_nets {} {
  set names {}
  foreach net [gated_clock_nets] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts "Gated clock [$net getName]: $loads loads on the gate"
    if {$loads > $::env(CTS_CLUSTER_SIZE)} {
      lappend names [$net getName]
    }
  }
  return $names
}

set unbuilt [unbuilt_nets]
if {[llength $unbuilt] > 0} {
  utl::warn FLW 940 "Gated clocks without a tree: $unbuilt"
  clock_tree_synthesis -clk_nets $unbuilt -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
  set unbuilt [unbuilt_nets]
  if {[llength $unbuilt] > 0} {
    utl::error FLW 941 "Gated clocks still without a tree: $unbuilt"
  }
}

# SRAM CLOCK PINS
if {[info exists ::env(SRAM_CLOCK_LEVELS)]} {
  source $::env(FLOW_COMMON)/sram_clock.tcl
}

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the mean clock arrival, which is known only now. The flow has
# dropped SDC_FILE by this stage, so the constraints come in under a name of their own.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
