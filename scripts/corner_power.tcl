set start [clock milliseconds]
set report $::env(REPORT)

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# INPUTS
foreach name {LIBERTY LAYOUT SPEF PORTS ACTIVITY REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(LIBERTY) $::env(LAYOUT) $::env(SPEF) $::env(PORTS) $::env(ACTIVITY)] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
file delete $report $report.unannotated

# DESIGN
set_cmd_units -time ns -capacitance pF
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT)

# PARASITICS
read_spef $::env(SPEF)

# PORT DRIVERS AND LOADS
# The sign-off writes these with loads in pF, and the cell names resolve in this corner's library.
source $::env(PORTS)

# ACTIVITY
# Each entry is a pin or port name, with the hierarchy and pin divider written as a dot and no
# escapes, followed by transitions per second and the share of time high. The loop at the head of
# the file is the sign-off's own way of applying them and is skipped.
set channel [open $::env(ACTIVITY)]
set number 0
set entries 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      error "$::env(ACTIVITY):$number: unparsed values in: $line"
    }
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr entries
  } elseif {![regexp {^\s*(\}|foreach \S|set name |if \{\[info exists )} $line]} {
    error "$::env(ACTIVITY):$number: unparsed line: $line"
  }
}
close $channel
if {!$entries} {
  error "no activity entries in $::env(ACTIVITY)"
}

proc activity_key {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# Densities are given per nanosecond, the command unit of time.
set applied 0
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[info exists activity($key)]} {
    lassign $activity($key) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr applied
  }
}
foreach pin [get_pins -hierarchical *] {
  set key [activity_key $pin]
  if {[info exists activity($key)]} {
    lassign $activity($key) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr applied
  }
}

# ANNOTATION
# Every connected signal pin of a cell counts. A pin whose activity was propagated or defaulted
# is listed beside the report.
set pins 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] in {power ground} || [$pin net] eq "NULL"} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    lappend unannotated [get_full_name $pin]
  }
}
set channel [open $report.unannotated w]
if {[llength $unannotated]} {
  puts $channel [join $unannotated \n]
}
close $channel

# POWER
report_power -digits 6 > $report
report_parasitic_annotation >> $report
note "activity entries $entries applied $applied"
note "pins $pins unannotated [llength $unannotated]"
if {[info exists ::env(PARTITIONS)]} {
  foreach partition $::env(PARTITIONS) {
    note "partition $partition [llength [get_cells -quiet -filter "ref_name == $partition" *]]"
  }
}
note [format "seconds %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
