include = "signoff/bbf_lane.limits.toml"
design = "designs/bbf_lane.json"

[files]
synth = "build/synth/bbf_lane/netlist.v"
def = "build/flow/bbf_lane/final.def"
gds = "build/flow/bbf_lane/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The capture SRAM stands only in the top's RTL, which the bench of the lane runs.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bbf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbf_lane.shift.sdc"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's flops take the reset that the top has already synchronized or bypassed, so the lane reads no test mode; the port stays so that every level carries the plan's scan ports"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# PORT BUDGETS
# Every lane port joins a lane register and a top register within one core cycle. Each side takes
# half of the 6.65 ns period, but the top takes 60% (3.99 ns) on the register bus, which crosses
# the top to the far lane. In scan shift the tester's 10 ns budget applies.
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.1, 3.99]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 3.99]
load_ff = 10

[[timing.port]]
name = ["rst_n", "smp_*", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.1, 3.325]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ready", "kick_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.325]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# POWER
# Power is taken over the sustained stream of the workload run, from its first word to its last,
# and not over the register set-up and read-back around it.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# SPEED GRADE
# The locked limits hold the core clock at 7.272 ns. This release runs it at 150 MHz (6.667 ns),
# signed off at 6.65 ns ("Antares-BBF specification", section "Rates").
[[goal]]
figure = "period_ns"
max = 6.667
