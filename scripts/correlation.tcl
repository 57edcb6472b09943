# Figures of one level, mode and corner for the correlation check (scripts/correlation.py): the
# worst setup and hold slack and the clock arrival at every register and macro clock pin, on the
# routed database with the parasitics of one SPEF.
#   LIB_FILES   Liberty of the corner, macros and hardened lanes included
#   LEF_FILES   technology, cell and macro LEFs
#   DEF_FILE    routed layout, the DEF that the sign-off reads
#   SDC_FILE    constraints of the mode (constraints/LEVEL.MODE.sdc)
#   SPEF_FILE   parasitics; with SPEF_NOMINAL=1 a nominal SPEF whose capacitance is scaled to the
#               corner and calibrated as the flow does (read_corner_spef of corner_rc.tcl, with
#               CORNER and EXTRACTION_CAPACITANCE set)
#   OUT_FILE    tab-separated figures
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

if {[info exists ::env(SPEF_NOMINAL)] && $::env(SPEF_NOMINAL)} {
  source $::env(FLOW_COMMON)/corner_rc.tcl
  read_corner_spef $::env(SPEF_FILE) $::env(OUT_FILE).spef
} else {
  read_spef $::env(SPEF_FILE)
}

# The mode's constraints behind the built tree, read after the parasitics as the sign-off does, so
# that the port budgets count from this extraction's mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(OUT_FILE) w]

# Nets that carry a load but no parasitics would time as ideal wires.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  set unannotated unknown
}
puts $out "unannotated\t$unannotated"

foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 6}
  if {[regexp {worst slack(?: \S+)?\s+(-?[0-9.eE+-]+|INF)} $text -> slack]} {
    puts $out "worst\t$side\t$slack"
  } else {
    puts $out "worst\t$side\tunread"
  }
}

# Arrival of the active (rising) edge at each clock pin, midway between early and late, as the
# sign-off counts its sinks; macro clock pins (SRAMs, hardened lanes) too.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  set rise [lindex [$clock waveform] 0]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    set macro [expr {$master != "NULL" && [$master isBlock]}]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      puts $out "arrival\t$name\t[get_full_name $pin]\t$macro\tunread"
      continue
    }
    puts $out [format "arrival\t%s\t%s\t%d\t%.6f" $name [get_full_name $pin] $macro [expr {($early + $late) / 2 - $rise}]]
  }
}
close $out
