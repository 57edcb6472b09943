include = "signoff/bbf_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bbf_top/netlist.v"
def = "build/flow/bbf_top/final.def"
gds = "build/flow/bbf_top/final.gds"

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
