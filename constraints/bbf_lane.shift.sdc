# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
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
# Shift mode holds test mode on, and scan_en stays free so that both shift and capture paths are
# timed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n smp_* cfg_req cfg_we cfg_addr* cfg_wdata* scan_en test_mode scan_in*}]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# In shift every clock runs at 25 MHz, and the lane ports take the tester budget of the top ports,
# a quarter of the period on each side.
source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]

set_input_delay {*}$clock_edge -max 10.0 [get_ports {rst_n smp_* cfg_req cfg_we cfg_addr* cfg_wdata* scan_en test_mode scan_in*}]
set_input_delay {*}$clock_edge -min 0.1 [get_ports {rst_n smp_* cfg_req cfg_we cfg_addr* cfg_wdata* scan_en test_mode scan_in*}]
set_output_delay {*}$clock_edge -max 10.0 [all_outputs]
set_output_delay {*}$clock_edge -min 0.0 [all_outputs]
