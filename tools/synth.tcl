array set option {blackbox {} box_libs {} threads 8}
array set option $argv
set out $option(out)
file mkdir $out
source $option(setup)
set_thread_count $option(threads)

# LIBRARIES
# The cell library goes first because it sets the units. Macros and hardened blocks follow.
read_liberty $kit(lib_slow)
foreach library [concat $kit(macro_libs_slow) $option(box_libs)] {
  read_liberty $library
}
set_dont_use -quiet $kit(synth_dont_use)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# Wires come from the technology LEF, so no wire-load model is used.
read_lef -tech $kit(tech_lef)
read_lef -library [concat $kit(cell_lef) $kit(macro_lefs)]

# REGISTER RULES
# Registers keep their names and never hold the complement, so that the netlist pairs with the RTL
# register by register. Constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources [split [string trim [read [open $option(files)]]] "\n"]
set boxes {}
foreach module $option(blackbox) {
  lappend boxes -blackbox $module
}
read_rtl -top $option(top) {*}$boxes {*}$sources
link_design $option(top)

# Instantiated clock gates stay, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $kit(clock_gate)"]

# An SDC file here reads only below its own folder, so the core period of design.json is handed in.
set design_file [open design.json]
regexp {"period_ns":\s*([0-9.]+)} [read $design_file] -> core_period
close $design_file
read_sdc -read_dir /opt/signoff $option(sdc)

# Synthesis keeps a late derate 5% over the layout's, because placement and routing of the
# single-cycle multipliers lost up to 0.5 ns against the estimate.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# BUILD
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 -group_path_count 5 -format full > $out/paths.txt
report_checks -path_count 5 -group_path_count 5 -format end >> $out/paths.txt
report_wns > $out/slack.txt
report_tns >> $out/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_register_record $out/registers.tsv

write_netlist $out/netlist.v
