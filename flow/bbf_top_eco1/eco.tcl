# Single capture and the revision in ID, made in the metal layers on the spare cells of release 1.1.
# The nets named here are those of the routed top of release 1.1, which is frozen.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(START_DB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/corner_rc.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::touched {}
set ::lost {}
set ::used {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "No instance $name in the start database."
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 2 "No net $name in the start database."
  }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 3 "$inst_name/$pin has no net."
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rewire one pin, and mark the nets on both sides for routing. A net that loses a pin also loses its
# wires, while one that only gains a pin keeps them and gets a new branch. Spare cells and their tie
# nets are dont_touch, which is lifted where they are used.
proc attach {inst pin net} {
  $net setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::touched $old
    lappend ::lost $old
  }
  $iterm connect $net
  lappend ::touched $net
}

# The nearest spare of a kind that is still free: its output drives no net.
proc take_spare {kind output anchor} {
  lassign [center [find_inst $anchor]] x y
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_${kind}_*" [$inst getName]] || [$inst getName] in $::used} {
      continue
    }
    if {[[$inst findITerm $output] getNet] ne "NULL"} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 4 "No free spare $kind is left."
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  utl::info ECO 5 [format "%s takes %s, %.0f um from %s" $kind [$best getName] \
    [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}] $anchor]
  return $best
}

# The net of the nearest spare tie cell. Tie cells are shared, so they are not taken.
proc spare_tie {anchor} {
  lassign [center [find_inst $anchor]] x y
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "spare_tie_*" [$inst getName]]} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm L_LO] getNet]
}

# A new net on a spare's output.
proc drive {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  lappend ::touched $net
  return $net
}

# The clock leaf of core_clk nearest to a point that drives fewer sinks than the fanout limit.
proc free_leaf {anchor limit} {
  lassign [center $anchor] x y
  set best {}
  set best_distance {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} {
      continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks >= $limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# ROUTING SET-UP
foreach item $::env(ROUTING_LAYER_CUTS) {
  lassign [split $item :] layer share
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# NETS OF RELEASE 1.1
# Each was matched to its function by simulation of the routed netlist, and the equivalence check of
# the changed layout against the patched RTL covers every use below.
set enable_flop [find_inst {u_regs.capture_enable$_DFFE_PP0P_}]
set enable_hold [pin_net hold10246 X]               ;# CAPTURE_CTRL[0] after its hold delay
set completing [pin_net _07685_ X]                  ;# capture write of entry 255
set control_write [pin_net _12554_ X]               ;# register write of CAPTURE_CTRL
set offset_zero [pin_net _06894_ Y]                 ;# address bits 7:0 are 0x00
set offset_six [pin_net _06893_ Y]                  ;# address bits 7:0 are 0x06
set write_data [pin_net {u_reg_port.bus_wdata[1]$_DFFE_PP_} Q]

# SINGLE CAPTURE REGISTER
# A spare flop holds CAPTURE_CTRL[1]. Its output net takes the register's name.
set single_flop [take_spare flop Q {u_regs.capture_enable$_DFFE_PP0P_}]
set single [drive $single_flop Q u_regs.capture_single]

# ID REVISION AND READ-BACK
# The read-back takes its spares first, because its gates are driven by the small cells of the read
# multiplexer, which must see short wires. The load multiplexer of the new register comes next, in
# the cluster beside the fill-mask registers, which take the same write data. Its data comes from
# the register-port flop through a spare buffer beside the flop, because the flop also drives the
# register bus to the lanes, whose top share a long new wire there overran by 0.174 ns at lane 3,
# and because every buffered copy of that bit is wired on Metal5.
# Read data bit 0: one gate gives CAPTURE_CTRL[0] at offset 0x06 and ID bit 0 at offset 0x00. Its
# offset-0x00 input is tied low, so that ID bit 0 reads 0.
set tie_zero [spare_tie _06895_]
attach [find_inst _06895_] B1 $tie_zero

# Read data bit 1: its top-register sum is the NAND of three inverted terms. The third term is
# masked by NOR(offset 0x00, offset 0x06 AND single), so that the sum is 1 at ID and gives
# CAPTURE_CTRL[1] at its own offset. The offset decode is a small gate, so a spare buffer drives it
# to the far multiplexer.
set mask_mux [take_spare mux X _06948_]
set load_mux [take_spare mux X rebuffer4186]
set data_buffer [take_spare buf X {u_reg_port.bus_wdata[1]$_DFFE_PP_}]
set and_mux [take_spare mux X _06948_]
set nor_gate [take_spare nor Y _06948_]
set single_six [drive $and_mux X eco1_single_at_six]
set term_mask [drive $nor_gate Y eco1_rdata1_mask]
set term [pin_net _06948_ C]
set masked_term [drive $mask_mux X eco1_rdata1_term]
set six_buffer [take_spare buf X _06893_]
set offset_six_far [drive $six_buffer X eco1_offset_six]
attach $six_buffer A $offset_six
attach $and_mux S $offset_six_far
attach $and_mux A1 $single
attach $nor_gate A $single_six
attach $nor_gate B $offset_zero
attach $mask_mux S $term_mask
attach $mask_mux A1 $term
attach [find_inst _06948_] C $masked_term

# STOP AFTER ENTRY 255
# The enable flop keeps its value through the A1 input of its next-state gate, which was its
# inverted output. It becomes NAND(enable, NAND(single, completing)), so that the hold turns into a
# clear while single capture is on, and a register write still takes precedence through A2 and B1.
set clear_nand [take_spare nand Y _07685_]
set keep_nand [take_spare nand Y _12556_]
set clear_n [drive $clear_nand Y eco1_single_clear_n]
set keep_n [drive $keep_nand Y eco1_enable_keep_n]
attach $clear_nand A $single
attach $clear_nand B $completing
attach $keep_nand A $enable_hold
attach $keep_nand B $clear_n
attach [find_inst _12556_] A1 $keep_n

# LOAD AND SCAN OF THE SINGLE CAPTURE REGISTER
# The register enters the scan chain just ahead of the enable flop through a spare multiplexer on
# scan_en.
set scan_mux [take_spare mux X [$single_flop getName]]
set load_next [drive $load_mux X eco1_single_load]
set single_next [drive $scan_mux X eco1_single_next]
attach $load_mux S $control_write
attach $load_mux A0 $single
set write_data_far [drive $data_buffer X eco1_write_data]
attach $data_buffer A $write_data
attach $load_mux A1 $write_data_far
attach $scan_mux S [pin_net {u_regs.capture_enable$_DFFE_PP0P_} SCE]
attach $scan_mux A0 $load_next
attach $scan_mux A1 [pin_net {u_regs.capture_enable$_DFFE_PP0P_} SCD]
attach $enable_flop SCD $single
attach $single_flop D $single_next
attach $single_flop RESET_B [pin_net {u_regs.capture_enable$_DFFE_PP0P_} RESET_B]
set leaf [free_leaf $single_flop 8]
if {$leaf eq ""} {
  utl::error ECO 6 "No clock leaf of core_clk has room for one more flop."
}
utl::info ECO 7 "The single capture flop is clocked by [$leaf getName]."
attach $single_flop CLK $leaf

# ROUTING OF THE TOUCHED NETS
# Only the nets whose pins changed are routed again. The router's own step (ECO_ROUTE_TCL) keeps the
# new wires below Metal5, so that Metal5 stays as it was with the layers above it, and meets the
# antenna rules by layer changes, without diodes.
set touched [lsort -unique $::touched]
set rerouted {}
foreach net [lsort -unique $::lost] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
foreach net $touched {
  if {[$net getWire] eq "NULL" && [$net getName] ni $rerouted} {
    lappend rerouted [$net getName]
  }
}
utl::info ECO 8 "[llength $touched] nets touched: [lmap net $touched {$net getName}]"
utl::info ECO 9 "[llength $rerouted] nets routed anew, the others keep their wires and get a branch."
set listing [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $listing [join [lsort [lmap net $touched {$net getName}]] "\n"]
close $listing
source $::env(ECO_ROUTE_TCL)
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(OUT_DB)
