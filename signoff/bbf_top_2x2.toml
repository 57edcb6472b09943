# The two-row derivative of the top for the two-plane chip (flow/bbf_top_2x2), from release 1.6. Its
# RTL, bench and netlist are the delivered top's patched copy, which the changed strip top is proved
# against; only the layout differs.
include = ["signoff/bbf_top_2x2.limits.toml", "signoff/bbf_top_2x2.feed.toml"]
design = "build/eco/grow_damp/design.json"

[files]
synth = "build/eco/grow_damp/synth/bbf_top/netlist.v"
def = "build/flow/bbf_top_2x2/final.def"
gds = "build/flow/bbf_top_2x2/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "bbf_lane"
lef = "build/flow/bbf_lane/views/bbf_lane.lef"
gds = "build/flow/bbf_lane/final.gds"
lib = { slow = "build/flow/bbf_lane/views/bbf_lane_slow.lib", typical = "build/flow/bbf_lane/views/bbf_lane_typ.lib", fast = "build/flow/bbf_lane/views/bbf_lane_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbf_top.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# DECKS
# The extra rules run on one core and take over an hour on a die of 7 mm2; a release of more than
# 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# CROSSINGS
# In scan shift, test_mode bypasses the reset synchronizers so that the tester drives every reset.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "sample_rst_n", "reg_rst_n"]
reason = "scan shift: resets bypass their synchronizers under test_mode, so the tester drives every reset directly"

# The lanes' scan inputs reach only scan multiplexers that scan_en holds at their functional
# input, which the lane's timing view cannot show at this level.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "functional mode: scan data reaches only scan multiplexers held at their functional input by scan_en = 0 inside the lanes"

[[crossing]]
scheme = "synchroniser"
from = ["u_kick_fifo.rd_gray", "u_kick_fifo.wr_gray", "u_sample_fifo.rd_gray", "u_sample_fifo.wr_gray", "u_reg_port.req_level", "u_reg_port.ack_level"]
reason = "Gray-coded FIFO pointers and the four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "sample_rst_n", "reg_rst_n"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each clock they reach"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage", "u_kick_fifo.storage"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable when read"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "request values are held by the four-phase protocol and taken only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "read data is held in the core until the request falls, and taken only after the synchronized acknowledge rises"

# POWER
# Power is taken over the sustained stream of the workload run, from its first word to its last,
# and not over the register set-up and read-back around it.
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# The changed strip top's goal: the derivative carries the same logic, and its longer wires are within the 2%
# that closure may add ("Antares-BBF specification", section "Power").
[[goal]]
figure = "power_mw"
max = 188.2

# SPEED GRADE
# The derivative's limits hold the core clock at 150 MHz (6.667 ns); like the strip, it is signed off
# at 6.65 ns ("Antares-BBF specification", section "Rates").
[[goal]]
figure = "period_core_clk_ns"
max = 6.667
