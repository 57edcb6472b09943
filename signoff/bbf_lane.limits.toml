# Antares-BBF lane partition: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 18,000 cells of one lane.
cells = 36000

[limits]
# 3% per rail in all, shared between the lane and the top.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Two RM_IHPSG13_2P_256x32 (state, gain) and two RM_IHPSG13_1P_256x48 (covariance, kick parameters).
[[goal]]
figure = "macro_area_um2"
min = 334000
max = 334500

# Outline at RTL freeze: the die that 52% starting utilization gives (1303.20 x 740.88 um,
# 965,515 um2), within 1%.
[[goal]]
figure = "die_area_um2"
min = 956000
max = 975000
