foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps and their pins would hide the cells, so this session drops them before drawing.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# USED SPARES
# A spare cell is in use once its output drives a net. These and the nets of the change are
# highlighted, and the second picture frames them.
set micron [$block getDbUnitsPerMicron]
set used {}
set box {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used [$inst getName]
      set bbox [$inst getBBox]
      if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
          [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
      }
    }
  }
}
puts "used spares: [lsort $used]"
foreach name $used {
  select -type Inst -name $name -highlight 0
}
foreach pattern $::env(ECO_NETS) {
  select -type Net -name $pattern -highlight 1
}

set width [expr {double([[$block getDieArea] dx]) / $micron}]
save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE_FILE)

lassign $box x0 y0 x1 y1
set margin [expr {150 * $micron}]
set area [list [expr {double($x0 - $margin) / $micron}] [expr {double($y0 - 2 * $margin) / $micron}] \
  [expr {double($x1 + $margin) / $micron}] [expr {double($y1 + $margin / 10) / $micron}]]
save_image -area $area -resolution 1.0 $::env(DETAIL_FILE)
