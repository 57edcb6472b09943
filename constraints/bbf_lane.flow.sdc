# CLOCK
create_clock -name clk -period 7.272 [get_ports clk]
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
# The flow leaves scan_en and test_mode free, so that repair also fixes hold on shift paths.

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n smp_* cfg_req cfg_we cfg_addr* cfg_wdata* scan_en test_mode scan_in*}]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Each lane port joins a lane register to a top register within one core cycle: smp_* come from
# the transport register in the north band, cfg_* from the register bus, rst_n from the core
# reset synchronizer, and the outputs go to the south transport register and the register bus.
# Both sides hold only a flop, wire and buffers, so each gets half of the 7.272 ns period.
source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]

set_input_delay {*}$clock_edge -max 3.636 [get_ports {rst_n smp_* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$clock_edge -min 0.1 [get_ports {rst_n smp_* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$clock_edge -max 3.636 [get_ports {ready cfg_ack cfg_rdata* kick_*}]
set_output_delay {*}$clock_edge -min 0.0 [get_ports {ready cfg_ack cfg_rdata* kick_*}]

# SCAN PORTS
set_input_delay {*}$clock_edge -max 3.636 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clock_edge -min 0.1 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$clock_edge -max 3.636 [get_ports scan_out*]
set_output_delay {*}$clock_edge -min 0.0 [get_ports scan_out*]
