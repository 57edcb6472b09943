# CLOCKS
# The core period is the first clock of design.json, which the model, the benches and the own
# checks read too. Synthesis passes it in as core_period.
if {![info exists core_period]} {
  set design_file [open design.json]
  regexp {"period_ns":\s*([0-9.]+)} [read $design_file] -> core_period
  close $design_file
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period 8.006 [get_ports sample_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk sample_clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {sample_valid sample_turn sample_data*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n sample_rst_n reg_rst_n scan_en test_mode scan_in*}]
set_load 0.010 [get_ports {kick_valid kick_turn kick_data* scan_out*}]
set_load 0.020 [get_ports {reg_ack reg_rdata*}]

source /opt/signoff/sdc.tcl

# ADC RECEIVER
set sample_edge [at_mean_arrival sample_clk]
set_input_delay {*}$sample_edge -max 3.2 [get_ports {sample_valid sample_turn sample_data*}]
set_input_delay {*}$sample_edge -min 0.1 [get_ports {sample_valid sample_turn sample_data*}]

# DAC DRIVER
set_output_delay {*}$sample_edge -max 3.6 [get_ports {kick_valid kick_turn kick_data*}]
set_output_delay {*}$sample_edge -min 0.0 [get_ports {kick_valid kick_turn kick_data*}]

# REGISTER PORT
# The address and data are held by the four-phase handshake, so the housekeeping end at the far
# side of the chip gets 22 ns each way.
# The housekeeping end need not balance its tree against the block's, so in the layout the inputs
# also hold against a flop clocked at the clock pin itself. Their minimum delay counts from the edge
# at the pin, not from the mean arrival at the port registers as in the sign-off.
set register_edge [at_mean_arrival reg_clk]
set_input_delay -clock reg_clk -min 0.1 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_edge -max 22.0 -add_delay [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_edge -max 22.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# Each chain is timed against its own domain: 0 to 9 core, 10 sample, 11 register.
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core_edge -min 0.1 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$sample_edge -max 10.0 [get_ports {scan_in[10]}]
set_input_delay {*}$sample_edge -min 0.1 [get_ports {scan_in[10]}]
set_output_delay {*}$sample_edge -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$sample_edge -min 0.0 [get_ports {scan_out[10]}]
set_input_delay {*}$register_edge -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$register_edge -min 0.1 [get_ports {scan_in[11]}]
set_output_delay {*}$register_edge -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[11]}]

# Scan enable and test mode move only in shift, at 25 MHz, where their setup is timed. The flow
# repairs their hold alone.
set_false_path -setup -from [get_ports {scan_en test_mode}]
# Both reach the flops of all three clocks but are timed against the core clock. In shift every
# clock runs in phase, so their hold only counts against the core clock.
set_false_path -hold -from [get_clocks core_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks {sample_clk reg_clk}]
# Scan data moves only in shift, at 25 MHz, where its setup is timed, so the flow repairs its hold alone.
set_false_path -setup -from [get_ports scan_in*]
# Scan data leaves only in shift, where its setup is timed at 25 MHz; the flow repairs its hold alone.
set_false_path -setup -to [get_ports scan_out*]

# RESETS
# The three resets assert asynchronously and release through bbf_reset_sync, whose two flops
# absorb any phase. The bound keeps each reset within one core period of every synchronizer, less
# the setup uncertainty, at 150 MHz.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n reg_rst_n}]

# SAMPLE FIFO
# Gray write pointer into the core clock. One bit moves per write, and a bound well under the
# write period keeps the synchronized word a real pointer.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells u_sample_fifo.wr_gray*] -to [get_cells u_sample_fifo.u_wr_gray_sync.stage1*]
# The synchronizer takes the pointer at any phase of the core clock.
set_false_path -hold -from [get_cells u_sample_fifo.wr_gray*] -to [get_cells u_sample_fifo.u_wr_gray_sync.stage1*]
# Gray read pointer back into the sample clock, bounded as the write pointer.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells u_sample_fifo.rd_gray*] -to [get_cells u_sample_fifo.u_rd_gray_sync.stage1*]
# The synchronizer takes the pointer at any phase of the sample clock.
set_false_path -hold -from [get_cells u_sample_fifo.rd_gray*] -to [get_cells u_sample_fifo.u_rd_gray_sync.stage1*]
# A stored word is read only after its pointer has passed two core flops, at least two core
# periods after the write, so 7 ns leaves it settled with margin.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_sample_fifo.storage*] -to [get_cells {u_sample_fifo.out_turn* u_sample_fifo.out_data*}]
# The word is held for two core periods before the read register takes it.
set_false_path -hold -from [get_cells u_sample_fifo.storage*] -to [get_cells {u_sample_fifo.out_turn* u_sample_fifo.out_data*}]

# KICK FIFO
# Gray write pointer into the sample clock, bounded as in the sample FIFO.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells u_kick_fifo.wr_gray*] -to [get_cells u_kick_fifo.u_wr_gray_sync.stage1*]
# The synchronizer takes the pointer at any phase of the sample clock.
set_false_path -hold -from [get_cells u_kick_fifo.wr_gray*] -to [get_cells u_kick_fifo.u_wr_gray_sync.stage1*]
# Gray read pointer back into the core clock.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells u_kick_fifo.rd_gray*] -to [get_cells u_kick_fifo.u_rd_gray_sync.stage1*]
# The synchronizer takes the pointer at any phase of the core clock.
set_false_path -hold -from [get_cells u_kick_fifo.rd_gray*] -to [get_cells u_kick_fifo.u_rd_gray_sync.stage1*]
# A stored kick word is read two sample periods after its pointer moved, so 7 ns is ample.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_kick_fifo.storage*] -to [get_cells {u_kick_fifo.kick_turn* u_kick_fifo.kick_data*}]
# The word is held for two sample periods before the output register takes it.
set_false_path -hold -from [get_cells u_kick_fifo.storage*] -to [get_cells {u_kick_fifo.kick_turn* u_kick_fifo.kick_data*}]

# REGISTER PORT HANDSHAKE
# Request level into the core clock, one bit through bbf_sync.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells u_reg_port.req_level*] -to [get_cells u_reg_port.u_req_sync.stage1*]
# The synchronizer takes the level at any phase of the core clock.
set_false_path -hold -from [get_cells u_reg_port.req_level*] -to [get_cells u_reg_port.u_req_sync.stage1*]
# Acknowledge level back into the register clock.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells u_reg_port.ack_level*] -to [get_cells u_reg_port.u_ack_sync.stage1*]
# The synchronizer takes the level at any phase of the register clock.
set_false_path -hold -from [get_cells u_reg_port.ack_level*] -to [get_cells u_reg_port.u_ack_sync.stage1*]
# Access latches are loaded with the request and read by the core two core periods after the
# request has passed its synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells {u_reg_port.held_we* u_reg_port.held_addr* u_reg_port.held_wdata*}] -to [get_cells {u_reg_port.bus_we* u_reg_port.bus_addr* u_reg_port.bus_wdata*}]
# The latches hold still while the core reads them.
set_false_path -hold -from [get_cells {u_reg_port.held_we* u_reg_port.held_addr* u_reg_port.held_wdata*}] -to [get_cells {u_reg_port.bus_we* u_reg_port.bus_addr* u_reg_port.bus_wdata*}]
# Read data is loaded with the acknowledge and taken by the register clock after the
# acknowledge has passed its synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_reg_port.core_rdata*] -to [get_cells u_reg_port.reg_rdata*]
# The read data holds still while the register clock takes it.
set_false_path -hold -from [get_cells u_reg_port.core_rdata*] -to [get_cells u_reg_port.reg_rdata*]
