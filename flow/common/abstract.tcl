# One corner a session, or the view takes the slow corner's clock-to-output at every corner.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# The SDC has no set_driving_cell lines, which would add the clock port's driver to every arc.
read_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/corner_rc.tcl
set_propagated_clock [all_clocks]

# CORNER PARASITICS
if {[info exists ::env(SPEF_IN)]} {
  read_corner_spef $::env(SPEF_IN) $::env(SPEF_OUT)
} else {
  estimate_parasitics -placement
}

# VIEWS
# The Liberty view carries the tree inside the lane from the clock pin, so the source latency is
# taken out.
set_clock_latency -source 0 [all_clocks]
if {[info exists ::env(LIB_OUT)]} {
  write_timing_model -library_name $::env(VIEW_NAME) $::env(LIB_OUT)
}
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  # ORIENTATIONS
  # The abstract is written with no SYMMETRY statement, which allows R0 alone. A level whose copies
  # are placed mirrored names the symmetry that its layout allows (ABSTRACT_SYMMETRY), and the
  # statement follows the macro's CLASS line.
  if {[info exists ::env(ABSTRACT_SYMMETRY)] && $::env(ABSTRACT_SYMMETRY) != ""} {
    set in [open $::env(LEF_OUT)]
    set lines [split [read $in] "\n"]
    close $in
    set kept {}
    set added 0
    foreach line $lines {
      if {[regexp {^\s*SYMMETRY\s} $line]} {
        continue
      }
      lappend kept $line
      if {!$added && [regexp {^\s*CLASS\s+BLOCK\s*;} $line]} {
        lappend kept "  SYMMETRY [string trim $::env(ABSTRACT_SYMMETRY)] ;"
        set added 1
      }
    }
    set out [open $::env(LEF_OUT) w]
    puts -nonewline $out [join $kept "\n"]
    close $out
    if {!$added} {
      utl::error FLW 970 "No CLASS BLOCK line in $::env(LEF_OUT) to put the SYMMETRY statement after."
    }
    utl::info FLW 971 "Abstract allows SYMMETRY [string trim $::env(ABSTRACT_SYMMETRY)]."
  }
}
