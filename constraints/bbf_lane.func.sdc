# CLOCK
# The core period is the first clock of design.json, which the model, the benches and the own
# checks read too. Synthesis passes it in as core_period.
if {![info exists core_period]} {
  set design_file [open design.json]
  regexp {"period_ns":\s*([0-9.]+)} [read $design_file] -> core_period
  close $design_file
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TRANSITION LIMITS
# No crosstalk analysis is run, so slow edges on long wires are held well under the library's
# table limit instead ("Antares-BBF specification", section "Transition limits").
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# TEST PINS
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n smp_* cfg_req cfg_we cfg_addr* cfg_wdata* scan_en test_mode scan_in*}]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Each lane port joins a lane register to a top register within one core cycle: smp_* come from
# the transport register in the north band, rst_n from the core reset synchronizer, and the kicks
# go to the south transport register. Both sides hold only a flop, wire and buffers, so each gets
# half of the period.
source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]
set half_period [expr {$core_period / 2.0}]

set_input_delay {*}$clock_edge -max $half_period [get_ports {rst_n smp_*}]
set_input_delay {*}$clock_edge -min 0.1 [get_ports {rst_n smp_*}]
set_output_delay {*}$clock_edge -max $half_period [get_ports {ready kick_*}]
set_output_delay {*}$clock_edge -min 0.0 [get_ports {ready kick_*}]

# REGISTER BUS
# The bus to the far lane crosses about 5 mm of the top, while the lane side is an input buffer and
# a flop, so the top takes 60% of the period on these pins, to 1 ps, and the lane 40%.
set bus_top_share [expr {round(600.0 * $core_period) / 1000.0}]
set_input_delay {*}$clock_edge -max $bus_top_share [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$clock_edge -min 0.1 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$clock_edge -max $bus_top_share [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$clock_edge -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# SCAN PORTS
set_input_delay {*}$clock_edge -max $half_period [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clock_edge -min 0.1 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$clock_edge -max $half_period [get_ports scan_out*]
set_output_delay {*}$clock_edge -min 0.0 [get_ports scan_out*]
