# RELEASE 1.5: THE GROW-DAMP OPEN-LOOP PHASE ON RELEASE 1.4'S ROUTED TOP
# The change adds the cells of the open-loop phase ("Antares-BBF specification", section "Open-loop
# phase") to the routed top of release 1.4. No cell of release 1.4 moves, changes or goes, apart
# from the fill and decap cells in the sites that the new cells take. Every object of release 1.4
# is found by the name of a register and the pins of its cell, never by the name that synthesis or
# the layout gave to a gate or a net. The equivalence checks of the sign-off prove the result against
# the patched RTL and its synthesized netlist.
# Both corners of the flow's repair are loaded, so that hold is repaired at the fast one. The SDC
# names the slow library in its driving cells, which the fast corner lacks, so it is read without.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set source [open $::env(SDC_FILE)]
set constraints [regsub -all -- {-library \S+ } [read $source] ""]
close $source
set copy [open $::env(REPORTS_DIR)/eco.sdc w]
puts -nonewline $copy $constraints
close $copy
read_sdc $::env(REPORTS_DIR)/eco.sdc
source $::env(FLOW_COMMON)/corner_rc.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/route_layers.tcl
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set new_insts {}
set touched {}
set log [open $::env(REPORTS_DIR)/eco_changes.txt w]

# Every cell and net of release 1.4 keeps its place, size and wires unless this script changes its
# pins. The router's repair then only works on new and changed nets. The spare cells and their ties
# are dont_touch in release 1.4 already, and stay so at the end; the others are freed again.
set kept_insts {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept_insts [$inst getName] 1
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
  $net setDoNotTouch 1
}

# QUERIES
# Names in the database hold the brackets of a register's bit escaped, as the netlist's escaped
# identifiers give them.
proc esc {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "No instance $name in release 1.4's top."
  }
  return $inst
}

# The flop of a register of release 1.4, by the register's name.
proc register {name} {
  set name [esc $name]
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[string first "${name}\$" $inst_name] == 0 && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  utl::error ECO 2 "No flop of register $name in release 1.4's top."
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 3 "[$inst getName]/$pin has no net."
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  return [expr {[llength [$net getITerms]] - ([driver $net] eq "" ? 0 : 1)}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# The copies of a signal: every net of its buffer and inverter tree that carries the same polarity,
# from the root that a flop or gate drives. A new load takes the copy whose driver is nearest.
proc copies {net} {
  set parity 0
  set root $net
  while 1 {
    set drv [driver $root]
    if {$drv eq "" || ![is_repeater [$drv getInst]]} {
      break
    }
    if {[is_inverter [$drv getInst]]} {
      set parity [expr {!$parity}]
    }
    set root [pin_net [$drv getInst] A]
  }
  set found {}
  set queue [list $root $parity]
  while {[llength $queue]} {
    set queue [lassign $queue current current_parity]
    if {$current_parity == 0} {
      lappend found $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
        continue
      }
      set next [pin_net $inst [expr {[is_inverter $inst] ? "Y" : "X"}]]
      lappend queue $next [expr {$current_parity ^ [is_inverter $inst]}]
    }
  }
  return $found
}

proc nearest_copy {net anchor {room 0}} {
  lassign [center $anchor] x y
  set best ""
  set best_distance 0
  foreach copy [copies $net] {
    if {$room && [loads $copy] >= $::fanout_limit} {
      continue
    }
    set drv [driver $copy]
    if {$drv eq ""} {
      continue
    }
    lassign [center [$drv getInst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 4 "No copy of [$net getName] near [$anchor getName] has room for one more load."
  }
  return $best
}

# EDITS
proc mark {net} {
  $net setDoNotTouch 0
  lappend ::touched $net
}

proc attach {inst pin net} {
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  mark $net
  $iterm connect $net
  $inst setDoNotTouch $frozen
}

# A new net, or the one of that name made before.
proc signal {name} {
  set name [esc $name]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::touched $net
  }
  return $net
}

# A new cell near an anchor. Arguments: name, cell, anchor, then pin and net pairs, where a net is
# an odb net or the name of a new one.
proc add_cell {name master anchor args} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error ECO 5 "No cell $master in the library."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  lassign [center $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $args {
    if {![string match *_p_odb__dbNet $net]} {
      set net [signal $net]
    }
    attach $inst $pin $net
  }
  lappend ::new_insts $inst
  puts $::log "cell $name $master"
  return $inst
}

# A cell that stays beside its anchor, on a path of release 1.4 that it joins.
set pinned {}
proc pin {inst} {
  dict set ::pinned $inst 1
  return $inst
}

# A new flop of a register, which keeps the register's name as the synthesized netlist gives it.
# Clock, reset and scan are joined later.
proc add_flop {register kind anchor d} {
  set inst [add_cell "[esc $register]\$${kind}" sg13g2_sdfrbpq_1 $anchor D $d Q [signal $register]]
  dict set ::flops $inst [list $anchor]
  return $inst
}

# RELEASE 1.4'S OBJECTS
set regs_anchor [register u_regs.capture_restart]
set merge_anchor [register u_kick_merge.capture_valid]
set capture_anchor [register u_capture.pending]

proc q_near {name anchor} {
  return [nearest_copy [pin_net [register $name] Q] $anchor]
}

set state0 [q_near u_regs.state\[0\] $regs_anchor]
set state1 [q_near u_regs.state\[1\] $regs_anchor]
set request [q_near u_reg_port.bus_req $regs_anchor]
set write_enable [q_near u_reg_port.bus_we $regs_anchor]
for {set i 0} {$i < 16} {incr i} {
  set address($i) [q_near u_reg_port.bus_addr\[$i\] $regs_anchor]
}
set wdata2_regs [q_near u_reg_port.bus_wdata\[2\] $regs_anchor]
for {set i 0} {$i < 8} {incr i} {
  set wdata_merge($i) [q_near u_reg_port.bus_wdata\[$i\] $merge_anchor]
}
set capture_enable [q_near u_regs.capture_enable $merge_anchor]
set capture_restart [q_near u_regs.capture_restart $capture_anchor]
set restart_next [pin_net $regs_anchor D]
set next_valid [q_near u_distributor.valid_line\[12\] $merge_anchor]
set next_turn [q_near u_distributor.turn_line\[12\] $merge_anchor]
set capture_valid [pin_net $capture_anchor D]

set flops {}

# REGISTER DECODER (bbf_regs)
# The decode of release 1.4 is not reused: its gates have no names to find. The new one reads the
# address, the request and the state (IDLE is 0) from their registers.
add_cell eco2_regs_idle sg13g2_nor2_1 $regs_anchor A $state0 B $state1 Y eco2_idle
add_cell eco2_regs_high_a sg13g2_nor4_1 $regs_anchor A $address(15) B $address(14) C $address(13) D $address(12) Y eco2_high_a
add_cell eco2_regs_high_b sg13g2_nor4_1 $regs_anchor A $address(11) B $address(10) C $address(9) D $address(8) Y eco2_high_b
add_cell eco2_regs_high_c sg13g2_nor4_1 $regs_anchor A $address(7) B $address(6) C $address(5) D $address(4) Y eco2_high_c
add_cell eco2_regs_top_idle sg13g2_and4_1 $regs_anchor A eco2_high_a B eco2_high_b C eco2_high_c D eco2_idle X eco2_top_idle
add_cell eco2_regs_low_321 sg13g2_nor3_1 $regs_anchor A $address(3) B $address(2) C $address(1) Y eco2_low_321
add_cell eco2_regs_low_00 sg13g2_nor2b_1 $regs_anchor A $address(0) B_N eco2_low_321 Y eco2_low_00
add_cell eco2_regs_low_01 sg13g2_and2_1 $regs_anchor A $address(0) B eco2_low_321 X eco2_low_01
add_cell eco2_regs_low_30 sg13g2_nor2_1 $regs_anchor A $address(3) B $address(0) Y eco2_low_30
add_cell eco2_regs_low_06 sg13g2_and3_1 $regs_anchor A eco2_low_30 B $address(2) C $address(1) X eco2_low_06
add_cell eco2_regs_low_210 sg13g2_nor3_1 $regs_anchor A $address(2) B $address(1) C $address(0) Y eco2_low_210
add_cell eco2_regs_low_08 sg13g2_and2_1 $regs_anchor A eco2_low_210 B $address(3) X eco2_low_08

# Registers: CAPTURE_CTRL[2], the grow-damp start pulse and the GROW_TURNS write pulse.
add_cell eco2_regs_write sg13g2_and3_1 $regs_anchor A eco2_top_idle B $request C $write_enable X eco2_top_write
add_cell eco2_regs_write_06 sg13g2_and2_1 $regs_anchor A eco2_top_write B eco2_low_06 X eco2_write_06
add_cell eco2_regs_write_08 sg13g2_and2_1 $regs_anchor A eco2_top_write B eco2_low_08 X eco2_grow_we_next
add_cell eco2_regs_grow_next sg13g2_mux2_1 $regs_anchor A0 u_regs.capture_grow A1 $wdata2_regs S eco2_write_06 X eco2_capture_grow_next
add_cell eco2_regs_start_next sg13g2_and2_1 $regs_anchor A $restart_next B $wdata2_regs X eco2_grow_start_next
add_flop u_regs.capture_grow _DFFE_PP0P_ $regs_anchor eco2_capture_grow_next
add_flop u_regs.grow_start _DFF_PP0_ $regs_anchor eco2_grow_start_next
add_flop u_regs.grow_we _DFF_PP0_ $regs_anchor eco2_grow_we_next

# Read data: ID bit 0 at 0x00, STATUS[3] at 0x01, CAPTURE_CTRL[2] at 0x06 and GROW_TURNS at 0x08,
# ORed into the next state of the read register in the IDLE state, where release 1.4 gives 0 for
# each of these bits.
add_cell eco2_regs_read_00 sg13g2_and2_1 $regs_anchor A eco2_top_idle B eco2_low_00 X eco2_read_00
add_cell eco2_regs_read_01 sg13g2_and3_1 $regs_anchor A eco2_top_idle B eco2_low_01 C u_kick_merge.grow_active X eco2_read_01
add_cell eco2_regs_read_06 sg13g2_and3_1 $regs_anchor A eco2_top_idle B eco2_low_06 C u_regs.capture_grow X eco2_read_06
add_cell eco2_regs_read_08 sg13g2_and2_1 $regs_anchor A eco2_top_idle B eco2_low_08 X eco2_read_08
# Release 1.4's next state passes one OR gate beside the register, since its read path is long.
set extra {0 eco2_read_00 2 eco2_read_06 3 eco2_read_01}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [register u_regs.bus_rdata\[$bit\]]
  if {[dict exists $extra $bit]} {
    add_cell eco2_regs_rdata_term$bit sg13g2_a21o_1 $flop A1 eco2_read_08 A2 u_kick_merge.grow_turns\[$bit\] \
      B1 [dict get $extra $bit] X eco2_rdata_term$bit
  } else {
    add_cell eco2_regs_rdata_term$bit sg13g2_and2_1 $flop A eco2_read_08 B u_kick_merge.grow_turns\[$bit\] \
      X eco2_rdata_term$bit
  }
  pin [add_cell eco2_regs_rdata$bit sg13g2_or2_2 $flop A [pin_net $flop D] B eco2_rdata_term$bit X eco2_rdata_next$bit]
  attach $flop D [signal eco2_rdata_next$bit]
}

# KICK MERGE (bbf_kick_merge)
# GROW_TURNS, loaded from the register bus like the fill-mask words, behind one new clock gate
# enabled by the write pulse, whose test enable is the scan enable of the fill-mask words' gates.
set mask_gate [find_inst u_kick_merge.g_mask\[0\].u_gate.u_cell]
set turns_gate [add_cell eco2_merge_turns_gate sg13g2_slgcp_1 $merge_anchor GATE u_regs.grow_we \
  SCE [nearest_copy [pin_net $mask_gate SCE] $mask_gate 1] GCLK eco2_grow_turns_gated]
# The gate's output is weak, so a clock buffer beside it drives the eight flops.
set turns_buffer [add_cell eco2_merge_turns_clock sg13g2_buf_4 $merge_anchor A eco2_grow_turns_gated X eco2_grow_turns_clock]
[signal eco2_grow_turns_gated] setSigType CLOCK
[signal eco2_grow_turns_clock] setSigType CLOCK
for {set bit 0} {$bit < 8} {incr bit} {
  add_flop u_kick_merge.grow_turns\[$bit\] _DFFE_PP0P_ $merge_anchor $wdata_merge($bit)
}

# The marker of the word that enters the mask stage, from the distributor's side-band one stage
# ahead of the merge.
add_cell eco2_merge_marker sg13g2_and2_1 $merge_anchor A $next_valid B $next_turn X eco2_marker
set marker eco2_marker
add_cell eco2_merge_armed_now sg13g2_or2_1 $merge_anchor A u_kick_merge.armed B u_regs.grow_start X eco2_armed_now
add_cell eco2_merge_start sg13g2_and2_1 $merge_anchor A eco2_armed_now B $marker X eco2_phase_start
add_flop u_kick_merge.start_stage _DFF_PP0_ $merge_anchor eco2_phase_start
add_flop u_kick_merge.capture_start _DFF_PP0_ $merge_anchor u_kick_merge.start_stage

# Counts that are not zero, and the last open-loop turn.
set r {}
set n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend r u_kick_merge.remaining\[$bit\]
  lappend n u_kick_merge.grow_turns\[$bit\]
}
add_cell eco2_merge_turns_low sg13g2_nor4_1 $merge_anchor A [lindex $n 0] B [lindex $n 1] C [lindex $n 2] D [lindex $n 3] Y eco2_turns_low_zero
add_cell eco2_merge_turns_high sg13g2_nor4_1 $merge_anchor A [lindex $n 4] B [lindex $n 5] C [lindex $n 6] D [lindex $n 7] Y eco2_turns_high_zero
add_cell eco2_merge_turns_any sg13g2_nand2_1 $merge_anchor A eco2_turns_low_zero B eco2_turns_high_zero Y eco2_turns_any
add_cell eco2_merge_left_low sg13g2_nor4_1 $merge_anchor A [lindex $r 0] B [lindex $r 1] C [lindex $r 2] D [lindex $r 3] Y eco2_left_low_zero
add_cell eco2_merge_left_high sg13g2_nor4_1 $merge_anchor A [lindex $r 4] B [lindex $r 5] C [lindex $r 6] D [lindex $r 7] Y eco2_left_high_zero
add_cell eco2_merge_left_any sg13g2_nand2_1 $merge_anchor A eco2_left_low_zero B eco2_left_high_zero Y eco2_left_any
add_cell eco2_merge_left_123 sg13g2_nor3_1 $merge_anchor A [lindex $r 1] B [lindex $r 2] C [lindex $r 3] Y eco2_left_123_zero
add_cell eco2_merge_left_one sg13g2_and3_1 $merge_anchor A [lindex $r 0] B eco2_left_123_zero C eco2_left_high_zero X eco2_left_one

# The open-loop gate of the word at the mask stage.
add_cell eco2_merge_not_last sg13g2_nand2_1 $merge_anchor A $marker B eco2_left_one Y eco2_not_last
add_cell eco2_merge_running sg13g2_and2_1 $merge_anchor A eco2_left_any B eco2_not_last X eco2_running
add_cell eco2_merge_open_select sg13g2_mux2_1 $merge_anchor A0 eco2_running A1 eco2_turns_any S eco2_phase_start X eco2_open_select
add_cell eco2_merge_open sg13g2_and2_1 $merge_anchor A $capture_enable B eco2_open_select X eco2_open_next
add_flop u_kick_merge.open_loop _DFF_PP0_ $merge_anchor eco2_open_next
add_cell eco2_merge_active sg13g2_or2_1 $merge_anchor A u_kick_merge.armed B eco2_left_any X u_kick_merge.grow_active

# The phase's state.
add_cell eco2_merge_armed_keep sg13g2_nor2b_1 $merge_anchor A $marker B_N eco2_armed_now Y eco2_armed_keep
add_cell eco2_merge_armed_next sg13g2_and2_1 $merge_anchor A eco2_armed_keep B $capture_enable X eco2_armed_next
add_flop u_kick_merge.armed _DFF_PP0_ $merge_anchor eco2_armed_next

# remaining - 1: bit i flips where the bits below it are all 0.
add_cell eco2_merge_zero_1 sg13g2_inv_1 $merge_anchor A [lindex $r 0] Y eco2_below_1
add_cell eco2_merge_zero_2 sg13g2_nor2_1 $merge_anchor A [lindex $r 0] B [lindex $r 1] Y eco2_below_2
add_cell eco2_merge_zero_3 sg13g2_nor3_1 $merge_anchor A [lindex $r 0] B [lindex $r 1] C [lindex $r 2] Y eco2_below_3
add_cell eco2_merge_zero_5 sg13g2_nor2b_1 $merge_anchor A [lindex $r 4] B_N eco2_left_low_zero Y eco2_below_5
add_cell eco2_merge_zero_45 sg13g2_nor2_1 $merge_anchor A [lindex $r 4] B [lindex $r 5] Y eco2_zero_45
add_cell eco2_merge_zero_6 sg13g2_and2_1 $merge_anchor A eco2_left_low_zero B eco2_zero_45 X eco2_below_6
add_cell eco2_merge_zero_456 sg13g2_nor3_1 $merge_anchor A [lindex $r 4] B [lindex $r 5] C [lindex $r 6] Y eco2_zero_456
add_cell eco2_merge_zero_7 sg13g2_and2_1 $merge_anchor A eco2_left_low_zero B eco2_zero_456 X eco2_below_7
set below {1 eco2_below_1 2 eco2_below_2 3 eco2_below_3 4 eco2_left_low_zero 5 eco2_below_5 6 eco2_below_6 7 eco2_below_7}
add_cell eco2_merge_count sg13g2_and2_1 $merge_anchor A $marker B eco2_left_any X eco2_count
for {set bit 0} {$bit < 8} {incr bit} {
  if {$bit == 0} {
    set less eco2_below_1
  } else {
    add_cell eco2_merge_less$bit sg13g2_xor2_1 $merge_anchor A [lindex $r $bit] B [dict get $below $bit] X eco2_less$bit
    set less eco2_less$bit
  }
  add_cell eco2_merge_step$bit sg13g2_mux2_1 $merge_anchor A0 [lindex $r $bit] A1 $less S eco2_count X eco2_step$bit
  add_cell eco2_merge_load$bit sg13g2_mux2_1 $merge_anchor A0 eco2_step$bit A1 [lindex $n $bit] S eco2_phase_start X eco2_load$bit
  add_cell eco2_merge_left_next$bit sg13g2_and2_1 $merge_anchor A eco2_load$bit B $capture_enable X eco2_left_next$bit
  add_flop u_kick_merge.remaining\[$bit\] _DFFE_PP0P_ $merge_anchor eco2_left_next$bit
}

# The gate after the mask stage's registers: each lane's keep bit goes to its kick multiplexers
# through a gate that the open-loop phase closes. The scan chain keeps the register's own output.
for {set lane 0} {$lane < 4} {incr lane} {
  set keep [register u_kick_merge.lane_keep\[$lane\]]
  set raw [pin_net $keep Q]
  set gated [signal eco2_lane_keep_gated$lane]
  foreach iterm [$raw getITerms] {
    if {![$iterm isOutputSignal]} {
      attach [$iterm getInst] [[$iterm getMTerm] getName] $gated
    }
  }
  pin [add_cell eco2_merge_keep$lane sg13g2_nor2b_2 $keep A u_kick_merge.open_loop B_N $raw Y $gated]
  # Scan data pins that the tree behind the gate reaches with the register's polarity go back to
  # the register.
  foreach copy [copies $gated] {
    foreach iterm [$copy getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        attach [$iterm getInst] SCD $raw
        puts $::log "scan data [[$iterm getInst] getName] back on [$raw getName]"
      }
    }
  }
}

# CAPTURE (bbf_capture)
add_cell eco2_capture_quiet sg13g2_nor2_1 $capture_anchor A u_capture.waiting B u_regs.grow_start Y eco2_quiet
add_cell eco2_capture_take sg13g2_or2_1 $capture_anchor A u_kick_merge.capture_start B eco2_quiet X eco2_take
pin [add_cell eco2_capture_pending sg13g2_and2_1 $capture_anchor A $capture_valid B eco2_take X eco2_pending_next]
attach $capture_anchor D [signal eco2_pending_next]
add_cell eco2_capture_wait_keep sg13g2_nor2b_1 $capture_anchor A u_kick_merge.capture_start B_N u_capture.waiting Y eco2_wait_keep
add_cell eco2_capture_wait_next sg13g2_mux2_1 $capture_anchor A0 eco2_wait_keep A1 u_regs.grow_start S $capture_restart X eco2_wait_next
add_flop u_capture.waiting _DFFE_PP0P_ $capture_anchor eco2_wait_next

puts $log "new logic cells: [llength $new_insts]"

# PLACEMENT TARGETS
# Each new cell starts at the mean of the cells it connects to, found in a few rounds: on a net that
# it drives, every load; on a net of release 1.4 that it reads, the net's driver, which is the copy
# nearest to its anchor.
proc pins_mean {inst} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    } else {
      set others [driver $net]
    }
    foreach other $others {
      lassign [center [$other getInst]] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {$count == 0} {
    return [center $inst]
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $pinned $inst]} {
      continue
    }
    lassign [pins_mean $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  }
}

# CLOCK, RESET AND SCAN OF THE NEW FLOPS
# Clock: a leaf of the core clock's tree with fewer sinks than the fanout limit, whose sinks are all
# flops, so that no clock gate behind it is delayed, and whose nearest sink is nearest to the new
# flop. The flop then moves beside that sink, so that the leaf's wire grows little, and the new
# gates are placed again around the flops.
proc free_leaf {inst} {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]] || [loads $net] >= $::fanout_limit} {
      continue
    }
    set near ""
    set near_distance 0
    set plain 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[lsearch -exact $::new_insts $sink] >= 0} {
        continue
      }
      if {![string match sg13g2_*dfrbp* [[$sink getMaster] getName]]} {
        set plain 0
        break
      }
      lassign [center $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$near eq "" || $distance < $near_distance} {
        set near $sink
        set near_distance $distance
      }
    }
    if {!$plain || $near eq ""} {
      continue
    }
    if {$best eq "" || $near_distance < $best_distance} {
      set best $net
      set best_distance $near_distance
      set ::leaf_sink $near
    }
  }
  if {$best eq ""} {
    utl::error ECO 6 "No leaf of the core clock has room for [$inst getName]."
  }
  return $best
}

# The flops on the fastest paths take their leaves first: the open-loop gate, which drives the
# kick multiplexers, the start flag and the capture's wait, then the phase's state, the registers,
# and GROW_TURNS, which changes only by a register write, last.
set order {open_loop capture_start waiting start_stage armed remaining grow_start grow_we capture_grow grow_turns}
set ranked [lsort -command {apply {{a b} {
  set rank {}
  foreach inst [list $a $b] {
    regexp {\.([a-z_]+)[^.]*$} [$inst getName] -> base
    lappend rank [lsearch -exact $::order $base]
  }
  expr {[lindex $rank 0] - [lindex $rank 1]}
}}} [dict keys $flops]]
lappend ranked $turns_gate
foreach inst $ranked {
  if {[string match u_kick_merge.grow_turns* [$inst getName]]} {
    attach $inst CLK [signal eco2_grow_turns_clock]
    continue
  }
  set leaf [free_leaf $inst]
  attach $inst CLK $leaf
  $leaf setDoNotTouch 1
  lassign [$::leaf_sink getLocation] x y
  $inst setLocation $x $y
  puts $log "flop [$inst getName] clock [$leaf getName] beside [$::leaf_sink getName]"
}
lassign [$turns_gate getLocation] x y
$turns_buffer setLocation $x $y
foreach inst [dict keys $flops] {
  if {[string match u_kick_merge.grow_turns* [$inst getName]]} {
    $inst setLocation $x $y
  }
}
set gates {}
foreach inst $new_insts {
  if {![dict exists $flops $inst] && $inst ni [list $turns_gate $turns_buffer] && ![dict exists $pinned $inst]} {
    lappend gates $inst
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $gates {
    lassign [pins_mean $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
}

# Reset: core_rst_n's synchronized reset for the registers, the flush reset for the phase's state
# and its start flag, as the RTL gives them. The reset net is a copy from the tree of a register of
# release 1.4 with the same reset.
set reset_of {
  u_regs.capture_grow u_regs.capture_restart
  u_regs.grow_start u_regs.capture_restart
  u_regs.grow_we u_regs.capture_restart
  u_kick_merge.grow_turns u_kick_merge.g_mask\[0\].word\[0\]
  u_kick_merge.open_loop u_kick_merge.capture_valid
  u_kick_merge.start_stage u_kick_merge.capture_valid
  u_kick_merge.armed u_kick_merge.capture_valid
  u_kick_merge.remaining u_kick_merge.capture_valid
  u_kick_merge.capture_start u_kick_merge.capture_valid
  u_capture.waiting u_capture.pending
}
foreach inst [dict keys $flops] {
  regexp {^([^\\\[$]+)} [$inst getName] -> base
  set reference [register [dict get $reset_of $base]]
  attach $inst RESET_B [nearest_copy [pin_net $reference RESET_B] $inst 1]
  puts $log "flop [$inst getName] reset [[[$inst findITerm RESET_B] getNet] getName]"
}

# Scan: each group of new flops enters the chain just ahead of its anchor flop, in the order of
# a walk from the anchor's scan data source to the nearest flop not yet taken.
set groups {}
foreach inst [dict keys $flops] {
  dict lappend groups [lindex [dict get $flops $inst] 0] $inst
}
dict for {anchor members} $groups {
  set source [pin_net $anchor SCD]
  set enable [nearest_copy [pin_net $anchor SCE] $anchor 1]
  set at [[driver $source] getInst]
  set chain {}
  while {[llength $members]} {
    lassign [center $at] x y
    set best ""
    foreach member $members {
      lassign [center $member] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    lappend chain $best
    set members [lsearch -all -inline -not -exact $members $best]
    set at $best
  }
  foreach member $chain {
    attach $member SCD $source
    attach $member SCE $enable
    set source [pin_net $member Q]
  }
  attach $anchor SCD $source
  puts $log "scan ahead of [$anchor getName]: [lmap member $chain {$member getName}]"
}

# POWER
global_connect

# REPAIR OF THE NEW AND CHANGED NETS
# Every other net and cell is dont_touch, so the repair can only buffer and size what is new.
foreach net [lsort -unique $touched] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3 > $::env(REPORTS_DIR)/eco_repair_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 3 > $::env(REPORTS_DIR)/eco_repair_hold.rpt
set added [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? "" : $inst}}] ""]
puts $log "cells after repair: [llength $added]"

# ROOM FOR THE NEW CELLS
# The new cells, those of the repair included, are the ones that are not dont_touch. The fill and
# decap cells within 20 um of them go, the new cells are legalized into the sites freed with every
# cell of release 1.4 locked, and each fill or decap cell that no new cell overlaps comes back under
# its own name and place. The gaps that remain get new fill cells.
set fresh {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    lappend fresh $inst
  }
}
set bin [expr {20 * $dbu}]
set near {}
foreach inst $fresh {
  lassign [center $inst] x y
  dict set near [expr {$x / $bin}],[expr {$y / $bin}] 1
}
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [center $inst] x y
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set hit 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $near [expr {$bx + $dx}],[expr {$by + $dy}]]} {
        set hit 1
      }
    }
  }
  if {$hit} {
    lassign [$inst getLocation] lx ly
    lappend removed [list [$inst getName] [[$inst getMaster] getName] $lx $ly [$inst getOrient] [$inst getPlacementStatus]]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts $log "fill and decap cells cleared around the new cells: [llength $removed]"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# Boxes of the placed new cells by bin, to find the fill and decap cells that may come back.
set boxes {}
foreach inst $fresh {
  set box [$inst getBBox]
  dict lappend boxes [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gone {}
foreach item $removed {
  lassign $item name master x y orient status
  set cell [$db findMaster $master]
  set x1 [expr {$x + [$cell getWidth]}]
  set y1 [expr {$y + [$cell getHeight]}]
  set overlap 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
      if {![dict exists $boxes $key]} {
        continue
      }
      foreach box [dict get $boxes $key] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x < $bx1 && $by0 < $y1 && $y < $by1} {
          set overlap 1
        }
      }
    }
  }
  if {$overlap} {
    lappend gone $item
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set listing [open $::env(REPORTS_DIR)/eco_fill_removed.txt w]
foreach item $gone {
  puts $listing [join [lrange $item 0 1] " "]
}
close $listing
puts $log "fill and decap cells removed: [llength $gone]"
filler_placement -prefix eco2_fill_ $::env(FILL_CELLS)
global_connect

set listing [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst $fresh {
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing

# ROUTING OF THE NEW AND CHANGED NETS
# Every net with a pin that changed loses its wires and is routed again; the other nets keep theirs.
set rerouted {}
foreach inst $fresh {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
set listing [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $listing [join [lsort $rerouted] "\n"]
close $listing
puts $log "nets routed again: [llength $rerouted]"
close $log
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $kept_insts [$inst getName]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 0
  }
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}
global_route -end_incremental
source $::env(ECO_ROUTE_TCL)
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(OUT_DB)
