# Antares-BBF two-row top level (bbf_top_2x2) for the two-plane chip: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 10,000 cells of the top's own logic.
cells = 20000

[limits]
# 3% per rail in all, shared between the top and the lanes.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.0

# FUNCTIONAL MODE CLOCKS
# The two-row top runs the core clock at 150 MHz, the speed grade of release 1.4.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 8.006
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# SCAN SHIFT: every clock port at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# FUNCTIONAL MODE PORTS
[[timing.port]]
name = ["core_clk", "sample_clk", "reg_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# ADC receiver, adjacent on the north edge
[[timing.port]]
name = ["sample_data*", "sample_valid", "sample_turn"]
modes = ["func"]
input_ns = [0.1, 3.2]
driver = "sg13g2_buf_4"

# DAC driver, adjacent on the south edge
[[timing.port]]
name = ["kick_data*", "kick_valid", "kick_turn"]
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 10

# Register port, driven by the chip's SPI slave in the housekeeping block on the west
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.1, 22.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 22.0]
load_ff = 20

# Resets, scan and test ports in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN SHIFT PORTS: tester at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: all 416 bunches kicked in every turn of the sustained workload.
[[goal]]
figure = "bench_kicks_per_turn"
min = 416

# Outline: the block's slot in the two-plane chip, 3200 x 2000 um.
[[goal]]
figure = "die_width_um"
max = 3200

[[goal]]
figure = "die_height_um"
max = 2000
