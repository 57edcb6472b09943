# FIXED PINS
# A revision of the base layers keeps the level's footprint, so every signal pin is placed exactly
# where the pin table of the footprint check has it, before the pin placer runs. Supply pins come
# from the power grid.
set table [open $::env(FP_PIN_TABLE)]
set placed 0
foreach line [split [read $table] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "rect"} {
    continue
  }
  lassign $fields - name layer x1 y1 x2 y2
  if {$name in {VDD VSS}} {
    continue
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
close $table

set ports 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  utl::error FLW 990 "The pin table places $placed pins, and the level has $ports signal ports."
}
utl::info FLW 991 "Placed $placed pins from the footprint of the previous release."
